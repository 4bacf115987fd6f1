Run r11: both levels with the register engine's change, to sign-off
====================================================================

Run ``r11`` built both levels on a new machine with an empty ``build/``
and signed each off, to lay out the register engine's change of commit
5c073d7 (the bench's ``test=reset_reg`` run failed with 19 errors without
it). It started as ``make signoff`` on a clean clone of commit c251d96 at
16:34:38 UTC on 2026-12-24, at the script's pinned thread counts (layout
at 8 threads). It is not a release run:

- The clone was fast-forwarded while the slice was being laid out, first
  to 5c073d7 (the change) and then to the commits of documents after it.
  No input of the slice changed; the top had not started.
- At 16:54:42 the orchestrator (``scripts/signoff_steps.sh``) was stopped
  and the slice's layout, its child, left running. The steps after it ran
  by hand in the script's order, with one difference: the top's sign-off
  ran with ``--record``, since the top's rows in runs/signoff.csv were
  still release 1.1's. So the ``record`` check of the top wrote its
  figures and compared none.
- The top's first sign-off failed one item of ``clocks`` (below). Commit
  11ce836 changed the top's vt stage, and at 19:32 the top was built again
  from that stage (``make top-gds``; the stages before it were up to date)
  and signed off again, with ``-j 10`` in place of 6, and the project's
  checks that read the top ran again.

Each stage's inputs at the end equal those of commit 11ce836, so the
databases are the ones that ``make signoff`` at 11ce836 builds on this
machine, if the flow repeats (issue 20's runs ``d1`` and ``d2`` showed it
repeating through the clock tree stage).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice layout (``make slice-gds slice-abstract-final``)
     - PASS
     - 4,146 s
   * - slice sign-off
     - ``SIGNOFF PASS lamar_sf_slice`` (28 checks, ``record`` included)
     - 970 s
   * - top layout, first
     - PASS
     - 2,989 s
   * - top sign-off, first (``--record``, ``-j 6``)
     - stopped in ``drc`` after ``clocks`` had failed
     - 
   * - top layout from the vt stage (11ce836)
     - PASS
     - 404 s
   * - top sign-off (``--record``, ``-j 10``)
     - ``SIGNOFF PASS lamar_sf`` (28 checks; ``record`` wrote 17 figures)
     - 2,161 s
   * - views, flat timing, scan shift, four-state, vt share, both
       floorplans, socket insertion, netlist bench
     - all PASS (flat timing 1,076 s)
     - 
   * - ``make landing-check`` (outside ``make signoff``)
     - fails: the 55 ps target is missed, as in ``r9``
     - 

``lock`` was N/A in both sign-offs, because the clone lies where the
locked files cannot be found; the working checkout's CI runs it.

Slice
-----

Its inputs are the same as in ``r9`` and ``r10``, and up to the route
its figures were too (27,762 cells from synthesis, 1,986 chain cells).
From the route on they differ slightly on this machine (``r9`` in
brackets):

.. code-block:: text

   eco_before: ss WNS 18.1 ps, TNS 0.0 ps, worst hold slack 24.7 ps     (19.0, 26.2)
   eco_before: ff WNS 296.9 ps, TNS 0.0 ps, worst hold slack -3.7 ps    (282.5, -4.3)
   final: ss insertion at 5314 registers min 180.4 max 223.4 mean 202.4 ps, spread 43.0 ps   (mean 199.7)
   final: ff insertion at 5314 registers min 132.1 max 155.5 mean 143.3 ps, spread 23.4 ps   (mean 141.4)
   final: ss WNS 45.8 ps, TNS 0.0 ps, worst hold slack 23.4 ps          (31.5)
   final: 31697 cells without taps or fill, cell area 4806.3 um2        (31812, 4814.6)

The sign-off's ``record`` check found every figure within 2% of those
recorded from ``r9`` (setup 45.8 ps against 31.5 ps lies inside 2% of
the period, 22.2 ps). Sign-off figures: setup +45.8 ps at SS, hold
+23.4 ps at SS and +3.9 ps at FF (``spn_prb_data[19]`` into a probe-queue
flop), clock slew 56.1 ps at TT, slew worst 299.9 ps at SS, static drop
0.353% on VDD and 0.329% on VSS, 28.15 mW with the workload.

Top
---

The top's layout took 50 minutes to its GDS, against about 80 minutes to
the route alone in ``r10``. The ECO met every limit in one round, with 60
instances changed or added and 117 nets routed again on kept wires:

.. code-block:: text

   eco_before: ss WNS 3.3 ps, TNS 0.0 ps, worst hold slack 29.2 ps
   eco_before: ff WNS 156.0 ps, TNS 0.0 ps, worst hold slack -4.9 ps
   eco_before: 12 slew, 0 capacitance, 0 fanout violations
   eco: 60 instances changed or added, 117 nets rerouted, the other nets keep their wires
   eco: 0 DRC markers
   eco_after: ss WNS 13.2 ps, TNS 0.0 ps, worst hold slack 32.5 ps
   eco_after: ff WNS 158.0 ps, TNS 0.0 ps, worst hold slack 5.0 ps
   eco_after: 0 slew, 0 capacitance, 0 fanout violations

The first sign-off failed one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.065131 ns (at most 0.05555),
         g_cluster_gate[7].u_sync.stage2$_DFF_PN0_/CLK at 0.3012, mean 0.3663;
         2 of 93 port registers over

The cluster gate synchronisers of slices 6 and 7, which gate the ready and
valid outputs, came to 301.2 and 301.7 ps at SS on the final extraction,
65 ps before the mean of the top's registers. At the clock tree stage,
on placement estimates, the gate groups had been balanced to about
335 ps: their leaves hang on a driver at the spine's edge and a long M6
and M7 wire across the slice, which the estimate made about 35 ps slower
than the extraction did. The mean rose besides: one band driver's net
(``clk_band_net3110``, 33 leaves) took 68 ps from its driver to its
leaves, where another band's took 7 ps, and put about 350 registers at
400 to 419 ps (a scratch session on the final database, 4 threads).

Commit 11ce836 makes the top's vt stage slow down, one flavour a round,
every clock buffer whose registers all arrive more than 40 ps before the
mean at SS. On ``r11``'s ECO database it took 14 buffers from SLVT to LVT
and then the four of gates 6 and 7 to RVT; the wires stay:

.. code-block:: text

   vt: clock lead round 0, 14 buffers early, 14 slower
   vt: clock lead round 1, 4 buffers early, 4 slower
   vt: clock lead round 2, 0 buffers early, 0 slower
   vt_after: ss WNS 13.0 ps, TNS 0.0 ps, worst hold slack 32.5 ps
   vt_after: ff WNS 157.7 ps, TNS 0.0 ps, worst hold slack 5.0 ps
   final: ss spine registers 4286, insertion min 329.2 max 418.8 mean 366.3 ps
   final: ss socket port registers 78, insertion min 331.1 max 342.4 mean 336.4 ps
   final: ff spine registers 4286, insertion min 242.4 max 321.5 mean 267.5 ps
   final: ff socket port registers 78, insertion min 242.4 max 252.3 mean 247.1 ps

The second sign-off gave ``SIGNOFF PASS lamar_sf`` (28 checks, levels
among them):

.. code-block:: text

   setup/func/SS   0.01237 ns, sock_rsp_ready to u_response.sock_rsp_data[11]$_DFFE_PP_/D
   hold/func/FF    0.005004 ns, u_ingress.gen_queue[4]...value[24] to u_row3.east_spn_reg_valid/SI
   port_skew/func/SS/clk 0.037092 ns (at most 0.05555), g_cluster_gate[5].u_sync.stage2 at 0.3292, mean 0.3663
   slew/func/TT (clock) 44.072 ps (at most 60)
   slew/func/SS    0 pins over; worst 0.252 ns (at most 0.32)
   drop/VDD 1.681 %, drop/VSS 1.467 % (at most 2)
   total power     235.1 mW on the run test=workload, each slice at 28.15 mW

The band driver's slow net was not mended. It sets the spine's latest
registers 52 ps after the mean, which no check limits, and it raises the
mean by about 5 ps.

Flat timing and the project's checks
------------------------------------

Flat timing on the second build (both levels' extracted parasitics, all
eight placements) is met at SS and FF in both modes:

.. code-block:: text

   ss func  setup_wns 12.4  hold_wns 23.4  boundary_setup 115.3  boundary_hold 60.5  landing +78.6/+131.9
   ss shift setup_wns 419.3 hold_wns 23.4  boundary_setup 5161.2 boundary_hold 60.5  landing +78.6/+131.9
   ff func  setup_wns 158.3 hold_wns 5.0   boundary_setup 359.5  boundary_hold 21.1  landing +64.7/+97.0
   ff shift setup_wns 762.9 hold_wns 5.0   boundary_setup 5409.2 boundary_hold 21.1  landing +64.7/+97.0

The slices' latest registers land 121.7 to 131.9 ps after the spine's
mean at SS and 88.2 to 97.0 ps at FF (``r9``: 117.1 to 120.2 and 87.7 to
90.2 ps), so ``make landing-check`` fails against the 55 ps target, which
stays in signoff/pending. Socket insertion: 78 registers, mean 336.4 ps,
max 342.4 ps at SS against 350 ps. SLVT share: slice 17.5%, top 14.0%,
all levels 17.2%. The netlist bench passed ``workload``, ``reset_core``
and ``reset_reg`` on the final netlists (first build; the second build's
netlists changed only clock buffer flavours, and the bench found its
inputs unchanged and reused its build).

Run d3: the top built twice
---------------------------

Run ``d3`` built the top once more in a clean clone of commit 0a77381
(whose flow inputs equal 11ce836's), on a copy of ``r11``'s slice folder,
with ``make top-gds THREADS=8
SLICE_ABSTRACT=build/lamar_sf_slice/abstract_final`` (20:39 to 21:26
UTC, beside CI). Every database from the floorplan to ``final.odb``
(``2_floorplan`` to ``9_route``, ``9_eco``, ``9_vt``, ``final``) has the
same SHA-1 as ``r11``'s; ``final.spef`` differs only in its ``*DATE``
line, and KLayout's layout comparison finds the two GDS files equal. So
on this machine the top's stages after the clock tree repeat too, which
issue 20's runs had not yet shown, and a release run at that commit on
this machine should reproduce ``r11``'s top. The slice was not built
twice here.
