Release run r5: `make signoff` from a clean checkout
====================================================

Run ``r5`` is ``make signoff`` on a clean clone of commit 42101b3 with an
empty ``build/``, started at 03:09:33 UTC on 2026-12-22 at the script's
pinned thread counts (layout at 8 threads, sign-off at ``-j 6``, checks at
4). No file of the checkout was changed while it ran; a hand-run ``make
-B pictures`` rewrote intermediate databases in its build folder after the
steps had read them (section "The build folder after the steps had read it"). Its slice repeats the
slice of ``r4`` stage for stage up to the ECO (the same commit content for
those stages at the same thread count, and the same figures), and differs
from it only by the vt stage's clock-gate swap of commit a681d0b.

Steps
-----

.. code-block:: text

   start slice_layout 03:09:33
   PASS  slice_layout (4426 s)
   start slice_signoff 04:23:19
   start top_layout 04:23:19
   PASS  slice_signoff (799 s)
   PASS  top_layout (2791 s)
   start top_signoff 05:09:50
   start views 05:09:50
   FAIL  views (142 s)
   start flat_timing 05:12:12

The slice
---------

Synthesis gave 27,766 cells (9,468.6 um2), placement 54.66% of the core,
and the clock tree +29.7 ps at SS. Global route +28.8 ps at SS (03:17 to
03:25), detailed route 03:25 to 03:53 with 0 markers, the ECO 03:53 to
04:18:

.. code-block:: text

   keep-outs: 12 routing blockages at the top of the SRAMs' pin edges
   route: 0 DRC markers
   eco_before: ss WNS -17.3 ps, TNS -17.3 ps, worst hold slack 16.7 ps
   eco_before: ff WNS 207.3 ps, TNS 0.0 ps, worst hold slack -1.5 ps
   eco_before: 317 slew, 0 capacitance, 0 fanout violations
   eco: after repair_design ss WNS -17.3 ps, 8 slew violations by the repair's parasitics
   eco: 322 instances changed or added, 587 nets touched
   eco: 0 DRC markers
   eco_after: ss WNS 3.3 ps, TNS 0.0 ps, worst hold slack 19.6 ps
   eco_after: ff WNS 211.9 ps, TNS 0.0 ps, worst hold slack 0.2 ps
   eco_after: 0 slew, 0 capacitance, 0 fanout violations
   vt: slew, 0 pins over the limit, 0 drivers to SLVT
   vt: clock slew, 18 register clock pins over 65 ps at SS, 2 clock drivers to SLVT
   final: ss insertion at 5314 registers min 214.8 max 249.8 mean 230.4 ps, spread 35.0 ps
   final: ff insertion at 5314 registers min 141.7 max 170.0 mean 156.4 ps, spread 28.3 ps
   final: worst clock slew at a register 68.5 ps (u_issue.u_updates.g_entry[3].word_q[0]$_DFF_P_/CLK)
   final: ss WNS 3.3 ps, TNS 0.0 ps, worst hold slack 18.7 ps
   final: ff WNS 210.1 ps, TNS 0.0 ps, worst hold slack 0.2 ps
   final: 32476 cells without taps or fill, cell area 4913.4 um2

The slice's sign-off
--------------------

``signoff run signoff/lamar_sf_slice.toml -j 6`` (799 s):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS lamar_sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Items: clock slew at TT 57.577 ps (at most 60, r4: 60.895); setup at SS
+3.309 ps (``u_decide.s2_payload[0]`` to ``u_decide.s3_response``); hold at
FF +0.202 ps (``u_half_high.g_word[0].u_buffer.g_slot[0].word_q[35]`` to
the SRAM's ``wd_in[35]``, on the SRAM's typical-only view); drop 0.355% on
VDD and 0.332% on VSS; power 28.16 mW; 0 router and 0 deck markers.

The slice's sign-off was run a second time with ``--record`` into its own
folder (``build/signoff_record/lamar_sf_slice``, 04:38 to 04:53), which
wrote the slice's rows of ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lamar_sf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top
-------

The top's layout (``make top-gds THREADS=8`` on the routed slice's views)
took 2,791 s:

.. code-block:: text

   slice middle straps: in place on all 4 slice rows
   cts_tree: ss socket port registers 78, insertion min 282.3 max 291.5 mean 289.2 ps
   cts: ss WNS 23.0 ps, TNS 0.0 ps, worst hold slack 14.3 ps
   grt: ss WNS 15.0 ps, TNS 0.0 ps, worst hold slack 10.1 ps
   route: 0 DRC markers
   eco_before: ss WNS 6.2 ps, TNS 0.0 ps, worst hold slack -24.9 ps
   eco_before: ff WNS 158.1 ps, TNS 0.0 ps, worst hold slack -23.3 ps
   eco_before: 229 slew, 0 capacitance, 0 fanout violations
   eco: 230 instances changed or added, 439 nets with new guides
   eco: 0 DRC markers
   eco_after: ss WNS 3.7 ps, TNS 0.0 ps, worst hold slack 18.5 ps
   eco_after: ff WNS 155.7 ps, TNS 0.0 ps, worst hold slack 3.3 ps
   eco_after: 0 slew, 0 capacitance, 0 fanout violations
   final: ss spine registers 4285, insertion min 286.9 max 350.9 mean 333.2 ps
   final: ss socket port registers 78, insertion min 286.9 max 298.1 mean 295.2 ps
   final: ss slice registers by their views min 518.8 max 539.9 ps
   final: ff slice registers by their views min 343.2 max 397.9 ps
   final: worst clock slew at a register 50.6 ps
   final: ss WNS 5.1 ps, TNS 0.0 ps, worst hold slack 17.5 ps
   final: ff WNS 157.4 ps, TNS 0.0 ps, worst hold slack 3.3 ps
   final: 25580 cells without slices, taps or fill, cell area 3722.8 um2

The slices' registers land 185.6 to 206.7 ps after the spine's mean at SS
and 98.1 to 152.8 ps after it at FF, the southern rows latest.

The views
---------

``make views`` built every view (both GDS, the slice's abstract LEF, its
Liberty at SS, TT and FF, netlists with and without supplies, SPEF at each
corner, the SDC of each mode) and the step failed on its own read-back of
the slice's Liberty against the extracted slice at SS:

.. code-block:: text

   views lef: 330 DEF pins, 330 LEF pins, 64 supply shapes, obstructions on 11 layers
   views lef: PASS
   views liberty: input setup: worst difference -16.7 ps at spn_prb_valid (bound 15 ps)
   views liberty: input hold: worst difference +15.3 ps at spn_prb_valid (bound 15 ps)
   views liberty: output clock-to-output, latest: worst difference +1.1 ps at spn_reg_rdata[12] (bound 15 ps)
   views liberty: 266 of 327 ports timed, model minus netlist slack, positive where the model is optimistic
   views liberty: FAIL

At ``spn_prb_valid`` the model has 16.7 ps less setup slack and 15.3 ps
more hold slack than the netlist, the same shift of the input's arrival in
both directions. The check's comment gives one cause of such a shift: the
model's input constraints already hold the SDC driving cell's delay into
the port net, and the comparison puts the same driver in front of the model
again (10.5 ps at most in run ``s8``; ``r3``: -15.0 and +13.8 ps). That
this input's driver delay is about 16 ps was not measured, so the miss
stays open (``signoff/pending``, ``views_liberty_readback``); the bound was
not changed.

Flat timing and the project's own checks
----------------------------------------

.. code-block:: text

   PASS  flat_timing (992 s)
   ss func  setup_wns     3.3 hold_wns  23.5 boundary_setup   10.7 boundary_hold 34.6 MET
   ss shift setup_wns   395.2 hold_wns  23.5 boundary_setup 5010.7 boundary_hold 34.6 MET
   ff func  setup_wns   156.9 hold_wns   0.2 boundary_setup  160.7 boundary_hold  7.5 MET
   ff shift setup_wns   751.4 hold_wns   0.2 boundary_setup 5160.7 boundary_hold  7.5 MET
   PASS  scan_shift (100 s)          SCAN SHIFT PASS
   PASS  four_state (2 s)            no X or Z on 27 control outputs in reset or in 400 cycles after it
   PASS  vt_share (3 s)              slice 18.9%, top 13.7%, all levels 18.5% SLVT
   PASS  slice_floorplan (1 s)       utilization 54.66% (target 54% +- 2)
   PASS  top_floorplan (2 s)         channels 7.02 um
   PASS  socket_insertion (29 s)
   PASS  bench_netlist (293 s)       miss_latency_cycles 11, probe_rate_pct 100; workload, reset_core and reset_reg pass

The closest boundary setup at SS is ``scan_in[54]`` into the ``SI`` pin of
``u_slice6/u_ptt.clu_prb_data[38]`` in functional mode (10.7 ps), and the
closest boundary hold at FF ``scan_in[23]`` into ``u_slice2`` (7.5 ps).
The flat hold at FF (+0.2 ps) is the slice's own, as in its sign-off.

The build folder after the steps had read it
--------------------------------------------

At 05:31, while the top's sign-off ran and after the floorplan checks had
read the placed databases, ``make -B pictures`` was run by hand in the
clone to draw the README's pictures. ``-B`` remakes every prerequisite:
it ran the slice's stages from synthesis to detailed placement again at
4 threads (05:32 to 05:37) and the top's from synthesis to the clock tree
(05:31 to 05:43), and stopped when the top's global route aborted. So the
clone's ``1_synth.v`` to ``6_dpl.odb`` of the slice and ``1_synth.v`` to
``7_cts.odb`` of the top are not ``r5``'s own. No step of ``r5`` read them
after 05:31: the remaining steps read the final databases, netlists,
GDS and SPEF, which were not touched (``final.*`` of both levels keep
their times of 04:21 and 05:07 to 05:09). Both ``1_synth.v`` files were
written again from the same inputs; the slice's is byte for byte that of
``r4``, and the top's equals ``r4``'s but for the clone's path in its
``src`` attributes. Synthesis repeated its netlist across clones from the
same inputs, so a sign-off check that read a ``1_synth.v`` after 05:31 read,
as far as these comparisons show, the netlist that ``r5`` had made. The README's routed pictures were drawn from the
final databases by ``flow/scripts/layout_image.tcl`` directly, and the
placed pictures were left at their earlier runs.

The top's sign-off and the totals
---------------------------------

``signoff run signoff/lamar_sf.toml -j 6 -D slice_views=build/lamar_sf_slice/abstract_final``
(3,144 s, 05:09:50 to 06:02:14), beside the views and the checks:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 135 s
   PASS  electrical   13 of 13 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 487 s
   PASS  routing      5 of 5 items passed, 538 s
   PASS  lvs          7 of 7 items passed, 563 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  drc          3 of 3 items passed, 3139 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=22346 die_area_um2=1.9388e+05 core_area_um2=1.9293e+05 cell_area_um2=3722.8
            wire_length_um=3.9998e+05 power_mw=234.99 period_ns=1.111 setup_slack_ns=0.00575 ...
   SIGNOFF PASS lamar_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Items: drop 1.6814% on VDD (at ``u_slice3``) and 1.4669% on VSS (at
``u_slice0``) against 2%; power 235 mW on the workload at TT with 100% of
pins annotated; the deck's 258 rules with no marker; levels reads the
slice's run of this release (``build/signoff/lamar_sf_slice/report.json
says PASS``); clock slew 45.5 ps at TT; setup +5.754 ps, hold +3.301 ps.

The script's totals:

.. code-block:: text

   slice_signoff: SIGNOFF PASS lamar_sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   top_signoff: SIGNOFF PASS lamar_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 12 passed, 1 failed
   make: *** [flow/signoff.mk:7: signoff] Error 1

The one failed step is ``views``, on the Liberty read-back above. Both
levels are signed off by the tool in this run, from a clean checkout, at
2 hours 53 minutes (03:09:33 to 06:02:14 UTC).

The rows of ``runs/signoff.csv``
--------------------------------

The slice's rows come from the slice's second sign-off run with
``--record`` above. The top's come from a second run of the top's
sign-off with ``--record`` into ``build/signoff_record/lamar_sf``, started
at 05:10 at ``-j 4`` beside the first and ended at about 06:35:

.. code-block:: text

   SIGNOFF PASS lamar_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Before it, ``r5``'s own top sign-off had compared its figures with ``r3``'s
rows and passed its record check (19 of 19 items).
