Run r13: release 1.2, both levels to sign-off
=============================================

Run ``r13`` is ``make signoff`` on a clean clone of main into an empty
``build/``, on the machine of 2026-12-25, at the script's pinned thread
counts (layout at 8 threads, sign-off ``-j 6``). It ran in three passes in
one work tree; each pass was a whole ``make signoff``, and each stage ran
again only where the content of its inputs had changed:

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - UTC
     - What ran, and how it ended
   * - 1
     - 6419202
     - 04:53 to 07:09
     - Everything from an empty ``build/``. Slice layout PASS (3,781 s),
       slice sign-off PASS (811 s). The top's ECO ended its four rounds
       with hold at FF at -0.3 ps (below); the pass was stopped in the
       top's vt stage, since the top's sign-off would fail on it.
   * - 2
     - 762245b
     - 07:10 to 07:40
     - The top from its ECO stage, one round a session. The repair in a
       fresh session saw the miss and still left it (below); stopped in
       the third round.
   * - 3
     - ac6e989
     - 07:41 to 08:47
     - The top from its ECO stage, with a delay cell on each hold miss
       that the repair leaves untouched; then every later step. ``make``
       exited 0.

Every stage before the top's ECO, both levels, ran once, in pass 1, at
6419202; their inputs did not change after it (762245b and ac6e989 change
only ``flow/scripts/top_eco.tcl`` and ``flow/top.mk``'s ECO rule). The
slice's sign-off ran in every pass, since the script runs it each time,
and passed each time (811, 786 and 751 s).
The databases at the end are therefore those that ``make signoff`` at
ac6e989 builds on this machine, if the flow repeats.

Results of pass 3
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice layout
     - PASS (up to date from pass 1)
     - 1 s
   * - slice sign-off (``-j 6``)
     - ``SIGNOFF PASS lamar_sf_slice: 28 passed`` (``record`` included)
     - 751 s
   * - top layout (ECO to GDS)
     - PASS
     - 1,074 s
   * - top sign-off (``-j 6``)
     - ``SIGNOFF PASS lamar_sf: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults`` (``levels`` and ``record`` among them)
     - 2,880 s
   * - views, flat timing, scan shift, four-state, vt share, both
       floorplans, socket insertion, netlist bench
     - all PASS (13 of 13 steps; flat timing 835 s)
     - 
   * - ``make landing-check`` (outside ``make signoff``, run after it)
     - fails: the 55 ps target is missed
     - 

``lock`` was N/A, because the clone lies where the locked files cannot be
found; CI runs it (``.ci/run`` with an empty HOME on clean clones: 13 of
13 at 6419202, 04:54 to 05:05 UTC, and at 0f4dcf2, which records this
run, 08:51 to 09:03 UTC). ``record`` compared the top's figures with the rows
that ``t17`` wrote and the slice's with ``r11``'s, and passed both
(19 and 18 items); runs/signoff.csv was not written again.

The slice
---------

The slice's inputs are those of ``r9`` to ``r12``. Up to the global route
its stages repeated ``r11``'s (equal ``6_dpl.def``, equal reports at the
tree stage and before global route's repair). From the repair at global
route on it parted from ``r11`` and gave ``r9``'s figures (``r11`` in
brackets):

.. code-block:: text

   grt: ss WNS 57.2 ps, worst hold slack 27.5 ps; 31586 cells        (61.6, 26.0; 31477)
   eco_before: ss WNS 19.0 ps / ff worst hold slack -4.3 ps          (18.1 / -3.7)
   final: ss insertion mean 199.7 ps (176.2 to 221.3)                (202.4)
   final: ss WNS 31.5 ps, ff worst hold slack 4.1 ps; 31812 cells     (45.8, 5.1; 31697)

Sign-off: setup +31.5 ps at SS, hold +3.3 ps at FF (``clu_upd_data[42]``
into an update-queue word flop), worst slew 303.3 ps at SS, clock slew
48.4 ps at TT, static drop 0.335% on VDD and 0.332% on VSS, 28.15 mW,
297,190 um of wire. The hold-chain cells are ``r11``'s (1,986 at 130
inputs), since the tree stage repeated.

The top's ECO
-------------

Pass 1, rounds in one session (6419202):

.. code-block:: text

   eco_before: ss WNS 6.3 ps, ff worst hold slack -0.4 ps
   eco_after:  ss WNS 10.6 ps, ff worst hold slack -0.3 ps   (round 1: 16 instances, 0 markers)
   eco_after2: ss WNS 10.6 ps, ff worst hold slack -0.3 ps   (round 2: 46 instances, 0 markers)
   eco_after3: ss WNS 10.6 ps, ff worst hold slack -0.3 ps   (round 3: 11 instances)
   eco_after4: ss WNS 10.6 ps, ff worst hold slack -0.3 ps   (round 4: 8 instances)

The miss is one endpoint, ``u_response.gen_slice[2].u_queue.gen_entry[3].value[7]``
SI, fed straight from ``u_dispatch.probe_data[253]`` QN. Round 1's hold
repair started from it (-0.378 ps) and ended with its worst endpoint at
+5.5 ps; rounds 2 to 4 started from +5.2, +9.6 and better, so they did not
list it, while the extraction read in the same session gave -0.3 ps.
Trial ``h1``, a fresh session on round 3's database and extraction,
reported -0.3 ps on that endpoint, kept it through an estimate, the
incremental route's start, repair_design and the setup repair, and its
hold repair took it to +13.6 ps with 7 buffers. Commit 762245b runs each
round in a session of its own.

Pass 2 (762245b): round 1 repeated pass 1's exactly; round 2, in its own
session, listed the endpoint at -0.319 ps, inserted 30 hold buffers and
reported every endpoint at +10.1 ps or better, yet put none on that
path: the route's extraction gave -0.3 ps again, and round 3's repair
listed it and inserted nothing. Trial ``h2`` on round 2's database found
the pin's net (``_02310_``) and driver unchanged. With one HB4xp67
inserted ahead of the pin, that trial gave +70.8 ps of hold at FF, and
the cell added 139.1 ps at SS against 924 ps of setup slack. The cause
inside the repair was not traced. Commit ac6e989 gives each pin that
misses hold before the repair, and whose net and driver the repair left
as they were, one HB4xp67 where its setup slack at SS is 200 ps or more.

Pass 3 (ac6e989):

.. code-block:: text

   eco: hold, u_response.gen_slice[2].u_queue.gen_entry[3].value[7]$_DFFE_PP_/SI left by the repair: one HB4xp67 ahead of it
   eco: 17 instances changed or added, 46 nets rerouted, the other nets keep their wires
   eco: 0 DRC markers
   eco_after: ss WNS 10.6 ps, TNS 0.0 ps, worst hold slack 32.7 ps
   eco_after: ff WNS 161.4 ps, TNS 0.0 ps, worst hold slack 5.5 ps
   eco: round 2 not needed, the last route's extraction meets the limits
   final: ss WNS 10.5 ps, ff worst hold slack 5.5 ps; 25938 cells without slices, taps or fill

The top
-------

Its stages up to the route repeat ``t16``/``t17``'s placement (routed
wire 462,694 um after the ECO, against 462,726 um in ``t17``); its
clock tree and later stages differ, since the slice's views changed.
Sign-off:

- setup +10.0 ps at SS (``sock_rsp_ready`` into
  ``u_response.sock_rsp_data[10]``), hold +5.5 ps at FF (a scan path into
  ``u_response.gen_slice[3].u_queue.gen_entry[4].value[16]``);
- worst slew 255.7 ps at SS, clock slew 40.4 ps at TT;
- port skew 38.9 ps at SS against 55.6 ps; socket port registers 335.6 ps
  mean, 338.2 ps max at SS; spine registers 366.0 ps mean (327.2 to
  377.5) at SS, 265.5 ps at FF;
- static drop 1.681% on VDD and 1.466% on VSS; 235.0 mW; 462,620 um of
  wire in the sign-off's count;
- SLVT share: slice 17.5%, top 15.1%, all levels 17.3% (vt share step).

Flat timing
-----------

Both netlists with the extracted parasitics of each level, all eight
placements, both modes:

.. code-block:: text

   ss func  setup_wns  10.0  hold_wns 25.4  boundary_setup 115.3  boundary_hold 56.7
   ff func  setup_wns 161.3  hold_wns  4.2  boundary_setup 341.5  boundary_hold 15.0

The worst hold at FF (+4.2 ps) is inside ``u_slice2``, into an SRAM; the
closest boundary setup at SS is ``clu7_upd_valid`` into ``u_slice7``
(+115.3 ps), the closest boundary hold at FF ``scan_in`` into
``u_slice1`` (+15.0 ps).

The slices' registers after the spine's mean (366.0 ps at SS, 265.5 ps
at FF): latest 130.6 to 131.4 ps at SS and 98.8 to 99.5 ps at FF, means
109.0 to 109.7 ps and 85.8 to 86.5 ps, inside the budgets' window (60 to
150 ps at SS, at most 110 ps at FF). ``make landing-check`` fails on the
55 ps target in all 32 slice and mode pairs (earliest +73.2 ps).
