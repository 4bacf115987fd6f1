Runs t16 and t17: the top with the register port's reset of 13e2253
=====================================================================

Commit 13e2253 changes the spine's RTL (issue 32): a reset of ``rst_n``
alone clears the register port's done level (``access_finished``) while
the engine is in reset, a reset synchroniser of ``rst_n`` on ``clk_reg``
clears the done level's synchroniser (``u_finished_sync``) at once, and
the read-hold word loads only outside the engine's reset. The slice's RTL
and flow inputs do not change. Both runs built the top anew in the clone
of run ``r11``, on ``r11``'s slice (``make top-gds THREADS=8
SLICE_ABSTRACT=build/lamar_sf_slice/abstract_final``), on 2026-12-24 and
25 (UTC).

The testbench and the RTL
-------------------------

The locked testbench reads a slice's PROBES_DONE across ``rst_n`` as well
(64 accesses in place of 48). On the RTL before 13e2253 (ec03267),
``signoff run --only bench`` failed ``test=reset_reg`` with 4 errors, the
first "slice 6 PROBES_DONE read with rst_n 21.3 ns into it, acknowledged
after the engine left reset, returned 00000001 from before the reset".
On 13e2253: lock, design, bench (16 of 16; 17.7 s of simulation),
coverage and mutants pass at the top, the slice's lock, design, bench,
coverage and mutants pass, and ``make four-state`` passes. On ``t16``'s
synthesis netlist, ``signoff run --only structure,crossings`` passed
(crossings 5 of 5).

How 13e2253 makes the read data's crossing entry true. The sign-off
configuration's entry for ``u_reg_port.read_hold`` says that it is "held
for the whole handshake and read only after the synchronised request or
done level". Before 13e2253 the done level from before a reset of
``rst_n`` alone stayed high through the reset, and the engine's second
access loaded the word while the done level and its synchroniser were
high, so the ``clk_reg`` capture could meet a changing word. Now:

- while the engine is in reset, ``access_finished`` is held low and the
  word does not load (its load is gated by the engine's reset);
- ``u_finished_sync`` is cleared at once when ``rst_n`` asserts and stays
  clear until two ``clk_reg`` edges after ``rst_n`` releases, by when
  ``access_finished`` has been low for at least one ``clk`` edge, so
  ``finished_seen`` cannot rise on a done level from before the reset;
- after the reset the word loads at the same ``clk`` edge at which
  ``access_finished`` rises, and ``finished_seen`` rises two ``clk_reg``
  edges later at the earliest, and stays high until the request falls,
  during which the engine starts no access.

So the word changes only while ``finished_seen`` is low and the capture
(``request_end``, which needs ``finished_seen``) cannot take it. This is
reasoning on the RTL; no check judges it. The bench's ``reset_reg`` run
checks the values at the ports.

Run t16: the top at 13e2253
---------------------------

Started 22:40 UTC on 2026-12-24, flow inputs of 13e2253. Synthesis to
the route took 32 minutes; the route was clean (0 markers), and its
extraction gave:

.. code-block:: text

   eco_before: ss WNS -8.1 ps, TNS -14.4 ps, worst hold slack 22.2 ps
   eco_before: ff WNS 158.1 ps, TNS 0.0 ps, worst hold slack -6.0 ps
   eco_before: 22 slew, 0 capacitance, 0 fanout violations

The 22 slew pins reached up to 393.5 ps against 320 ps; 20 of them lay
on wires driven by AO21x1 cells at x 186 to 198 um, y 330 to 338 um, in
the spine's column, such as ``_38708_`` at (194.2, 334.0) um, whose
single load ``_38709_`` stands at (183.8, 419.3) um. The
global route's repair, 20% under the limit on its own estimate, had left
them. The ECO's ``repair_design`` resized 27 cells and put 44 buffers,
twelve of them BUFx6f within about 7 by 20 um, into that column. Its
route on kept wires stopped on DRT-1231 (``u_response.gen_slice[6]...
value[11]`` SE, a pin without access point, on a net the round had not
touched), and the whole re-lay that followed stuck at 386 markers from
its fourth pass on (172 shorts, 102 end-of-line keep-outs), all at x 179
to 203 um, y 200 to 410 um. The second round's route on kept wires left
the same 386, and its whole re-lay was stopped at 00:13; the release run
``r12`` (a clean clone of 37c4d31, started at 22:40) was stopped in its
top's route at the same time, since its top had the same inputs. ``r12``'s
slice layout had finished (4,156 s) with a DEF equal to ``r11``'s and
``SIGNOFF PASS lamar_sf_slice``.

Trials X1 to X3
---------------

One ECO round each on ``t16``'s routed database, in folders of their
own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in the ECO
     - Result
   * - X1
     - one site of padding beside new and resized cells; after DRT-1231
       the wires of every net of the named pin's instance go, and the
       route runs again; markers' nets lose their wires, up to four tries
     - DRT-1231 on the same pin, then the retry ran; stuck at 354 markers
       in the same column (first pass 1,179)
   * - X2
     - X1, and drivers of nets with a load over 290 ps first take the next
       drive of their family
     - 19 drivers sized, ``repair_design`` still added 28 buffers in 19
       nets; stuck at 365
   * - X3
     - as X2 at 250 ps
     - 51 drivers sized, 7 buffers in 4 nets; stuck at 398

The route without any change, on ``t16``'s routed database reloaded (one
pass), ended its first pass with 1,756 violations as well, while the
route stage itself had ended clean, so a first pass's count says little
on its own; the passes after it did not clear the column in any trial.
The column is the limit once an ECO adds work there, so the fix went
before the detailed route.

Run t17: global route's repair at 40% (commit 4ccf0bb)
------------------------------------------------------

Commit 4ccf0bb sets the global route stage's ``repair_design`` to
``-slew_margin 40`` (20 before) and keeps X1's and X2's changes in the
ECO. ``t17`` rebuilt the top from that stage at 01:25 UTC on 2026-12-25
(the stages before it unchanged), in the same clone, whose flow inputs
then equalled 4ccf0bb's. The global route's repair fixed 265 slew pins
(144 resized, 218 buffers in 124 nets). The route was clean, and:

.. code-block:: text

   grt: ss WNS 21.8 ps, TNS 0.0 ps, worst hold slack 35.2 ps
   grt: 25930 cells without slices, taps or fill, cell area 3791.8 um2
   route: 0 DRC markers
   eco_before: ss WNS 10.6 ps, TNS 0.0 ps, worst hold slack 21.5 ps
   eco_before: ff WNS 161.8 ps, TNS 0.0 ps, worst hold slack -6.6 ps
   eco_before: 0 slew, 0 capacitance, 0 fanout violations
   eco: slew sizing, 0 drivers stronger
   eco: 17 instances changed or added, 35 nets rerouted, the other nets keep their wires
   eco: 0 DRC markers
   eco_after: ss WNS 13.0 ps, TNS 0.0 ps, worst hold slack 21.5 ps
   eco_after: ff WNS 164.7 ps, TNS 0.0 ps, worst hold slack -6.6 ps
   eco: round 2 for what the last route left
   eco: 52 instances changed or added, 104 nets rerouted, the other nets keep their wires
   eco: 0 DRC markers
   eco_after2: ss WNS 13.0 ps, TNS 0.0 ps, worst hold slack 34.5 ps
   eco_after2: ff WNS 164.7 ps, TNS 0.0 ps, worst hold slack 8.5 ps
   vt: 10 clock buffers slower for early registers
   final: ss spine registers 4285, insertion min 328.7 max 379.6 mean 366.4 ps
   final: ss socket port registers 78, insertion min 330.6 max 340.2 mean 337.8 ps
   final: ss slice registers by their views min 498.8 max 505.6 ps
   final: ff spine registers 4285, insertion min 241.8 max 276.6 mean 265.8 ps
   final: ss WNS 13.0 ps, TNS 0.0 ps, worst hold slack 34.5 ps
   final: ff WNS 164.7 ps, TNS 0.0 ps, worst hold slack 8.5 ps
   final: 25997 cells without slices, taps or fill, cell area 3801.3 um2

The layout took 56 minutes from the global route to the GDS. The first
round's hold repair reported its worst endpoint (the scan input
``u_response.gen_slice[2].u_queue.gen_entry[3].value[7]`` SI, -6.0 ps by
its parasitics) mended, but the extraction after its route gave the same
path at -6.6 ps; the second round, aiming 10 ps over, mended it. Why the
first round's buffer did not land on that path was not looked into. The
spine's latest registers are 13.2 ps after its mean (52 ps in ``r11``);
the band driver's slow net of ``r11`` does not recur.

Sign-off and the project's checks on t17
----------------------------------------

The steps after the layout ran by hand in ``scripts/signoff_steps.sh``'s
order, from 02:21 UTC. The views, flat timing, scan shift, four-state,
vt share, both floorplans, socket insertion and the netlist bench all
passed:

.. code-block:: text

   ss func  setup_wns 13.7  hold_wns 23.4  boundary_setup 122.7  boundary_hold 57.2  landing +85.9/+136.0
   ss shift setup_wns 412.8 hold_wns 23.4  boundary_setup 5178.3 boundary_hold 57.2  landing +85.9/+136.0
   ff func  setup_wns 164.3 hold_wns 5.1   boundary_setup 353.2  boundary_hold 16.4  landing +73.1/+102.7
   ff shift setup_wns 743.5 hold_wns 5.1   boundary_setup 5435.4 boundary_hold 16.4  landing +73.1/+102.7
   socket insertion: PASS, 78 socket port registers, insertion min 330.6 max 340.2 mean 337.8 ps at SS
   vt_share: lamar_sf 25821 cells, SLVT 3897 (15.1%); all levels 278749 cells, SLVT 48169 (17.3%)
   scan_shift: SCAN SHIFT PASS
   bench_netlist: all 3 runs passed on the netlists (workload, reset_core, reset_reg)

Flat timing took 1,160 s. Its worst hold at FF (+5.1 ps) is inside
``u_slice0``, into an SRAM; its worst setup (+13.7 ps) is in the top. The
slices' latest registers land 129.0 to 136.0 ps after the spine's mean at
SS and 96.6 to 102.7 ps at FF, so the 55 ps landing target stays missed.

The top's first sign-off (``-j 10``, 02:21 to 03:01) passed 27 checks and
failed two:

.. code-block:: text

   FAIL  levels   lamar_sf_slice: build/signoff/lamar_sf_slice/report.json says PASS, but changed since:
                  rtl/lamar_sf.v, rtl/lamar_spine_reg_engine.v, rtl/lamar_spine_reg_port.v
   FAIL  record   excepted_endpoints: 636, recorded as 632
                  wire_length_um: 4.6273e+05, recorded as 4.1607e+05

The slice's sign-off report was ``r11``'s, from before 13e2253; the
slice's configuration reads the spine's files for its bench through the
top, so the report no longer stood. The two figures moved with the RTL
change: four more excepted endpoints (as many as the new flops whose
resets come from ``rst_n``; the endpoints were not listed) and 11% more routed wire, which the router also
reported in ``t16``'s ECO before 4ccf0bb. The slice's sign-off then ran
again on ``r11``'s slice (``-j 5``, 03:03 to 03:25):
``SIGNOFF PASS lamar_sf_slice`` (28 checks, ``record`` included, its
figures equal to ``r11``'s). The top's sign-off ran again beside it with
``--record`` (``-j 10``), since the change moved its recorded figures.

That second top sign-off (03:03 to 03:38) passed 27 checks and failed
``levels`` once more: "no run of its own has judged this GDS". The
slice's run had emptied its folder when it began, and the top's run found
no slice report there; for the same reason its ``record`` check wrote a
power of 9.80 mW, the top's cells without the slices, into
runs/signoff.csv. The slice's GDS is the one the slice's new report names
(SHA-256 equal). A third top sign-off, with ``--record`` so that the
power row is written again with the slices, started at 03:40 on the same
databases, after the slice's report was complete.

The third top sign-off (``-j 14``, 03:40 to 04:08) gave ``SIGNOFF PASS lamar_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``. ``record`` wrote the top's figures into runs/signoff.csv (setup 13.7 ps at SS, hold 8.5 ps at FF, 235.0 mW, 462,727 um of wire), against which the next run of the top is compared.

``lock`` was N/A in every sign-off here, because the clone lies where the
locked files cannot be found; CI runs it (``.ci/run`` with an empty HOME
on clean clones: 13 of 13 at 4ccf0bb, 02:17 to 02:30 UTC, and at
5a1a11e, 03:40 to 03:54 UTC).

Wire length
-----------

Read afterwards from the top's logs of ``r11`` (its sign-off steps' top
layout log) and of ``t16``/``t17`` (whose stages up to the tree are
``t16``'s); nothing was run for it. The difference is there before any
repair or route:

.. list-table::
   :header-rows: 1

   * - Figure (um)
     - ``r11``
     - ``t16``/``t17``
   * - HPWL at the first legalisation after global placement
     - 365,629
     - 407,226
   * - HPWL at global placement's iteration 260
     - 418,198
     - 372,693
   * - HPWL where global placement stopped
     - 358,650 (iteration 263)
     - 400,759 (iteration 262)
   * - Global route's total
     - 472,453
     - 520,384
   * - Routed, after the last ECO round
     - 416,067
     - 462,726

The movable cells of the top's own logic cover 3,993 um2 in ``r11`` and
4,001 um2 here. Global placement stops on its overflow target while its
wire length still swings by about 10% from one report to the next, so a
small change of the netlist, such as 13e2253's, moves where it stops. The
repairs that follow added about as many buffers in both (1,411 and 1,354
at placement). What the placement's end does to the spine's column was
not compared.
