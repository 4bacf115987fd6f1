Release run r3: `make signoff` from a clean checkout
=====================================================

Run ``r3`` is ``make signoff`` on a clean clone of commit 7aed70a with an
empty ``build/``, started at 19:42:55 UTC on 2026-12-21 at the script's
pinned thread counts (layout at 8 threads, sign-off at ``-j 6``, checks at
4). Run ``r2``, the same on commit 3a9949d, had been started at 18:57 and
was stopped by hand at 19:13 in the slice's global route, when the causes
of the top's drop and slew (run ``t10``) had been found; nothing of it is
used.

One change was made to the running clone, and it is stated here in full:
at 20:30:25, while the slice's detailed route was running and before any
stage of the top had started, the clone was fast-forwarded from 7aed70a to
aa331f7. The two commits differ in the top's ECO script
(``flow/scripts/top_eco.tcl``), the log filter of its make rule
(``flow/top.mk``) and documents. No stage that had run or was running
reads those files, and the slice's stages read none of them, so every
stage ran as a clean run of aa331f7 would run it. The file
``build/signoff_steps/commit`` names 7aed70a, since the script wrote it at
the start. The reason: the second try of run ``t10`` showed that the top
ECO of 7aed70a (hold margin 25 ps) took setup at SS to -141.8 ps, and a
restart would have cost the hour that the slice had run.

Steps
-----

.. code-block:: text

   start slice_layout 19:42:55
   PASS  slice_layout (7043 s)
   start slice_signoff 21:40:18
   start top_layout 21:40:18

The slice
---------

Synthesis gave 27,766 cells (9,468.6 um2 before placement), as in ``r1``,
and the stages up to the detailed route repeat ``r1``: global route +41.6
ps at SS, and 0 markers after the route.

.. code-block:: text

   eco_before: ss WNS 17.4 ps, TNS 0.0 ps, worst hold slack 7.7 ps
   eco_before: ff WNS 198.8 ps, TNS 0.0 ps, worst hold slack -2.9 ps
   eco_before: 250 slew, 0 capacitance, 0 fanout violations
   eco: 136 instances changed or added, 273 nets touched
   eco: 32641 untouched nets keep the guides of the global route stage
   eco: 3 DRC markers
   eco: marker round 1, 95 nets routed again on their guides, 8 DRC markers
   eco: marker round 1 left more markers than it started with (3)
   eco: 8 DRC markers at the end
   eco_after: ss WNS 10.7 ps, TNS 0.0 ps, worst hold slack 25.8 ps
   eco_after: ff WNS 198.7 ps, TNS 0.0 ps, worst hold slack 3.1 ps
   eco_after: 93 slew, 0 capacitance, 0 fanout violations
   vt: 0 cells to SLVT for setup, 0 cells slower for hold
   final: ss insertion at 5314 registers min 208.9 max 258.5 mean 233.1 ps, spread 49.6 ps
   final: ff insertion at 5314 registers min 143.9 max 177.1 mean 158.7 ps, spread 33.3 ps
   final: worst clock slew at a register 65.7 ps
   final: ss WNS 10.7 ps, TNS 0.0 ps, worst hold slack 25.8 ps
   final: ff WNS 196.5 ps, TNS 0.0 ps, worst hold slack 3.1 ps
   final: 32333 cells without taps or fill, cell area 4878.5 um2

The ECO's repair on placement estimates took the slew pins from 250 to 93
(``s10``: 162). The route of all nets on kept guides ended at 3 markers
at the north-east corner of SRAM ``u_half_high.g_word[0]``, and the
marker round made it 8; the round is taken out of the stage after this
run. The ECO took about an hour of the slice's 117 minutes.

The slice's sign-off
--------------------

The step ``slice_signoff`` (``signoff run signoff/lamar_sf_slice.toml
-j 6``, 751 s) ended ``SIGNOFF FAIL lamar_sf_slice``: 25 checks passed,
among them slack, rtl, drc, ir, equiv, gatesim, bench, coverage and
power; routing and electrical were open on their pending rows, and lvs
failed only because its pending row (the short of ``s10``) found nothing
to cover: this route has no short between nets.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row lamar_sf_slice:lvs: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 93 pins over; worst _29583_/A2 0.4234 ns (at most 0.32)
           fail slew/func/TT: 73 pins over; worst _29583_/A2 0.4211 ns (at most 0.32)
           fail slew/func/FF: 62 pins over; worst _29583_/A2 0.4332 ns (at most 0.32)
   OPEN  routing      5 of 9 items passed
           fail rules/Lef58SpacingEndOfLine/M4: 1 ...: inst:u_half_high.g_word[0].u_sram.u_macro and net5055 at 101.834 85.788 um
           fail rules/Metal_Spacing/M2: 1 ...: inst:u_half_high.g_word[0].u_sram.u_macro and net5011 at 101.832 86.085 um
           fail rules/Metal_Spacing/M4: 2 ...: _19247_ and inst:u_half_high.g_word[0].u_sram.u_macro at 101.858 85.404 um, ...
           fail rules/Short/M4: 1 ...: _18992_ and inst:u_half_high.g_word[0].u_sram.u_macro at 101.786 86.160 um
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   figures: synth_cells=27762 die_area_um2=19393 core_area_um2=18421 cell_area_um2=4878.5
            wire_length_um=3.0826e+05 power_mw=28.15 period_ns=1.111 setup_slack_ns=0.010712
            hold_slack_ns=0.003085 timed_endpoints=22930

With the slice's pending rows rewritten for this run (commit 637375f: the
lvs row out, routing and electrical with this run's figures), the clone
was fast-forwarded to 637375f at 21:53:17 (pending rows and documents
only) and the slice's sign-off ran again into the same folder with
``--record``, before the top's sign-off step, which reads that folder for
its levels check:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  routing      5 of 9 items passed
   SIGNOFF OPEN lamar_sf_slice (not signed off): 25 passed; open: routing, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are the slice's rows of ``runs/signoff.csv``.

The top
-------

The top's layout (``make top-gds THREADS=8`` on the routed slice's views)
took 43 minutes, with the M6 pair across each slice's middle in the grid
stage and the ECO of aa331f7, whose second round did not run, since the
first left no violation.

.. code-block:: text

   slice middle straps: in place on all 4 slice rows
   cts_tree: ss socket port registers 78, insertion min 282.3 max 291.5 mean 289.2 ps
   cts: ss WNS 23.0 ps, TNS 0.0 ps, worst hold slack 27.9 ps
   grt: ss WNS 18.8 ps, TNS 0.0 ps, worst hold slack 24.3 ps
   route: 0 DRC markers
   eco_before: ss WNS 9.9 ps, TNS 0.0 ps, worst hold slack -27.5 ps
   eco_before: ff WNS 155.1 ps, TNS 0.0 ps, worst hold slack -23.4 ps
   eco_before: 229 slew, 0 capacitance, 0 fanout violations
   eco: 249 instances changed or added, 481 nets with new guides
   eco: 0 DRC markers
   eco_after: ss WNS 5.6 ps, TNS 0.0 ps, worst hold slack 19.7 ps
   eco_after: ff WNS 153.7 ps, TNS 0.0 ps, worst hold slack 4.8 ps
   eco_after: 0 slew, 0 capacitance, 0 fanout violations
   final: ss spine registers 4285, insertion min 289.1 max 378.5 mean 337.8 ps
   final: ss socket port registers 78, insertion min 289.1 max 300.8 mean 297.8 ps
   final: ss slice registers by their views min 536.0 max 562.4 ps
   final: ff slice registers by their views min 355.0 max 414.1 ps
   final: worst clock slew at a register 46.7 ps
   final: ss WNS 4.5 ps, TNS 0.0 ps, worst hold slack 20.5 ps
   final: ff WNS 152.5 ps, TNS 0.0 ps, worst hold slack 4.8 ps
   final: 25677 cells without slices, taps or fill, cell area 3730.5 um2

The slices' registers land 198.2 to 224.6 ps after the spine's mean at SS
and 105.1 to 164.2 ps after it at FF, the southern rows latest.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``) on the final netlists
and SPEF of both levels of this run, all eight slices in place, 873 s at
4 threads; every net annotated (0 unannotated in each session):

.. code-block:: text

   ss func  setup_wns       4.0 setup_tns  0.0 hold_wns  25.3 hold_tns 0.0 boundary_setup   32.6 boundary_hold 43.4 MET
   ss shift setup_wns     405.6 setup_tns  0.0 hold_wns  25.3 hold_tns 0.0 boundary_setup 5032.6 boundary_hold 43.4 MET
   ff func  setup_wns     153.0 setup_tns  0.0 hold_wns   3.1 hold_tns 0.0 boundary_setup  300.9 boundary_hold  5.6 MET
   ff shift setup_wns     754.1 setup_tns  0.0 hold_wns   3.1 hold_tns 0.0 boundary_setup 5303.6 boundary_hold  5.6 MET

The closest boundary paths: at SS, ``u_slice6`` out to ``scan_out[54]``
(32.6 ps of setup); at FF, ``scan_in[43]`` into ``u_slice4`` (5.6 ps of
hold) and ``clu6_upd_data[15]`` into ``u_slice6`` (6.0 ps). This is the
first flat run on a slice and a top that one flow run built together.

The top's sign-off and the end of the run
-----------------------------------------

The step ``top_signoff`` (``signoff run signoff/lamar_sf.toml -j 6 -D
slice_views=build/lamar_sf_slice/abstract_final``, 2842 s, drc 2839 s of
it) read the slice's second run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
           fail lamar_sf_slice: build/signoff/lamar_sf_slice/report.json says OPEN
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN lamar_sf (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: synth_cells=22346 die_area_um2=1.9388e+05 cell_area_um2=3730.5 wire_length_um=4.0012e+05
            power_mw=234.96 setup_slack_ns=0.004013 hold_slack_ns=0.00478 timed_endpoints=20890

The drop is 1.68% on VDD and 1.47% on VSS (``top_t9``: 2.68% and 2.23%),
with the slices counted at the power of their own run. The project's own
checks, after the views:

.. code-block:: text

   PASS  views (107 s)            lef: 330 DEF pins, 330 LEF pins; liberty: worst input setup
                                  -15.0 ps, hold +13.8 ps, output +1.1 ps against the netlist
   PASS  flat_timing (873 s)
   PASS  scan_shift (89 s)        every chain of both levels, 0 errors
   PASS  four_state (3 s)
   PASS  vt_share (4 s)           slice 19.4%, top 13.6%, all levels 18.9% SLVT
   PASS  slice_floorplan (2 s)    starting utilization 54.66% by the check (target 54 +- 2)
   PASS  top_floorplan (1 s)      channels 7.02 um
   PASS  socket_insertion (26 s)  78 registers, 289.1 to 300.8 ps, mean 297.8 ps at SS
   PASS  bench_netlist (264 s)    miss latency 11 cycles, 100 probes per 100, both resets
   slice_signoff: SIGNOFF FAIL lamar_sf_slice (the first run, before its rows were rewritten)
   top_signoff: SIGNOFF OPEN lamar_sf
   signoff: 12 passed, 1 failed

The script counts the first slice sign-off as its one failed step, since
that run ended FAIL on the stale lvs row; ``make signoff`` therefore exited
with an error. The run ended at 23:10:26, 3 hours 28 minutes after its
start.

The top's sign-off with ``--record``
------------------------------------

After the run, the top's sign-off ran once more in the clone with
``--record`` (``signoff run signoff/lamar_sf.toml -j 8 -D
slice_views=build/lamar_sf_slice/abstract_final --record``, from 23:16 UTC,
drc 2119 s of it), so that the top's rows of ``runs/signoff.csv`` come from
this run:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lamar_sf (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
