Release run r6: `make signoff` from a clean checkout
====================================================

Run ``r6`` is ``make signoff`` on a clean clone of commit cf18d02 with an
empty ``build/``, started at 09:51:34 UTC on 2026-12-22 at the script's
pinned thread counts (layout at 8 threads, sign-off at ``-j 6``, checks at
4). No file of the checkout was changed while it ran. A first start of the
same command at 07:18:46 UTC reached the slice's global route (clock tree
+29.7 ps and global route +28.8 ps at SS, as in ``r5``) and was ended when
its machine was shut down; nothing of it was kept, and the run began again
on a new machine from a new clone. It differs from
``r5`` (commit 42101b3) only in how the slice's timing views are written
and read back.

Why: the views' Liberty read-back
---------------------------------

``r5`` failed one of the project's own checks: the read-back of the
slice's SS Liberty against its extracted netlist was 16.7 ps off in setup
and 15.3 ps in hold at ``spn_prb_valid``, against a bound of 15 ps. The
guidance of ``signoff help closing`` (1.6d) for this kit says that
``write_timing_model`` counts a port's driving cell into the arcs that it
writes, and that views should be written from an SDC without
``set_driving_cell``. The slice's SDC had left out only the clock's
driver in the session that writes the model; every data input kept its
BUFx4 driver, whose delay into the port's net went into that input's setup
and hold values, and the top (and the read-back) then drive the pin again.

Commit cf18d02 gives the slice's SDCs a variable ``sdc_session``:

- ``flow`` (the default; the flow's stages and sign-off): every input
  driven, the clock too, as before;
- ``model`` (``write_abstract.tcl``): no driving cell on any port;
- ``readback`` (``views_timing.tcl``, both sides of the check): the data
  inputs driven, the clock ideal, as the model is written.

The slice's own stages and sign-off read the same constraints as before.

Before the run, the read-back was run by hand on ``r5``'s routed slice
(``final.odb`` and ``final.spef`` of the ``r5`` clone), with the SS model
written again by ``slice_abstract_final.tcl`` at cf18d02. A first attempt
gave +15 ps at every output and was traced to the clone's
``flow_vars.tcl``, which names the clone's own SDC as ``SLICE_SDC``: that
model had been written from ``r5``'s SDC with the clock's driver, and so
serves as a bad input below. With ``flow_vars.tcl`` pointed at the new
SDC, three models against the same netlist and the new bound of 10 ps:

.. code-block:: text

   written at cf18d02 (no driving cell):
   views liberty: input setup: worst difference +6.2 ps at clu_upd_data[8] (bound 10 ps)
   views liberty: input hold: worst difference -5.9 ps at clu_upd_data[8] (bound 10 ps)
   views liberty: output clock-to-output, latest: worst difference +1.1 ps at spn_reg_rdata[12] (bound 10 ps)
   views liberty: PASS

   r5's model (data inputs' drivers, no clock driver):
   views liberty: input setup: worst difference -16.7 ps at spn_prb_valid (bound 10 ps)
   views liberty: input hold: worst difference +15.3 ps at spn_prb_valid (bound 10 ps)
   views liberty: output clock-to-output, latest: worst difference +1.1 ps at spn_reg_rdata[12] (bound 10 ps)
   views liberty: FAIL

   written with the clock's driver as well:
   views liberty: input setup: worst difference +21.0 ps at clu_upd_data[8] (bound 10 ps)
   views liberty: input hold: worst difference -21.5 ps at clu_upd_data[8] (bound 10 ps)
   views liberty: output clock-to-output, latest: worst difference -15.1 ps at clu_prb_data[9] (bound 10 ps)
   views liberty: FAIL

At ``spn_prb_valid`` the new model differs from the netlist by +3.5 ps in
setup and -5.2 ps in hold, where ``r5``'s differed by -16.7 and +15.3:
the driver's delay that ``r5``'s model carried at that input was about
20 ps. What remains at an input (6.2 ps at most) is the driver's delay
into the model's pin capacitance against its delay into the port's real
net. The bound of ``views_check.py`` went from 15 to 10 ps, which both bad
models fail, and ``make views-check-rejects`` gained a model with 15 ps
more setup at ``spn_prb_valid``.

Because the slice's Liberty views changed, the top is built again on them:
its inputs into the slices now carry no driver's delay in the views, which
makes the top's hold into the slices up to about 20 ps harder than in
``r5`` and its setup as much easier. Flat timing, which reads both
netlists with their parasitics, does not use the views.

Result
------

The run ended at 12:42:03 UTC (2 h 50 min) with ``make`` exiting in
error. The lines of ``scripts/signoff_steps.sh`` as it printed them:

.. code-block:: text

   PASS  slice_layout (3748 s)
   PASS  slice_signoff (749 s)
   PASS  top_layout (3686 s)
   FAIL  top_signoff (2795 s)
   PASS  views (118 s)
   PASS  flat_timing (918 s)
   PASS  scan_shift (86 s)
   PASS  four_state (2 s)
   PASS  vt_share (2 s)
   PASS  slice_floorplan (1 s)
   PASS  top_floorplan (2 s)
   PASS  socket_insertion (22 s)
   PASS  bench_netlist (265 s)
   slice_signoff: SIGNOFF PASS lamar_sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   top_signoff: SIGNOFF FAIL lamar_sf (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 12 passed, 1 failed

The views' Liberty read-back passed, with the figures of the hand test
above (input setup +6.2 ps and hold -5.9 ps at ``clu_upd_data[8]``,
outputs +1.1 ps, bound 10 ps; 266 of 327 ports timed). The top's
sign-off failed on one pin:

.. code-block:: text

   electrical slew/func/SS: 1 pins over; worst input679/Y 0.3538 ns (at most 0.32)
   electrical slew/shift/SS: 1 pins over; worst input679/Y 0.3538 ns (at most 0.32)

Every other item of the electrical check passed (slew at TT and FF,
capacitance at every corner, port buffers).

Cause, as read from the top's ECO log and final netlist (not traced
further). The slice's new views carry no driver's delay at its inputs, so
the top's hold into the slices is harder, as expected above. The top
ECO's first round left hold at -26.9 ps (SS) and -20.9 ps (FF); ``r5``'s
first round had been enough. Its second round, on the first round's
extraction, met hold (+19.9 ps at SS, +3.5 ps at FF) and left one slew
violation by its own report (``eco_after2: 1 slew, 0 capacitance``).
That pin is the output of ``input679``, a ``BUFx2_ASAP7_75t_L`` fed by
the hold buffer ``hold3055`` on ``scan_in[43]``. The ECO has no third
round, and nothing after it repairs slew. The fix for the next run is in
the top ECO (a slew repair after the second round's hold repair, or an
SLVT or larger drive on what that round leaves); it was not written or
tried in this session.

Other figures of ``r6``:

- Slice: setup +3.3 ps at SS and hold +0.2 ps at FF after the ECO (as in
  ``r5``); before the ECO -17.3 ps and -1.5 ps; 0 slew pins after it;
  2,617 SLVT ``BUFx2`` hold-chain cells at 130 inputs (the flow's
  clock-tree log).
- Top: setup +9.9 ps at SS and hold +3.5 ps at FF by the ECO's second
  round; sign-off's slack check passes (closest setup 10.5 ps,
  ``sock_rsp_ready`` into ``u_response.sock_rsp_data[7]``); routing 0
  violations, 0 shorts; drc passes (258 rules); drop 1.68% on VDD, 1.47%
  on VSS; clocks pass (socket port registers within 44.1 ps of the spine's
  mean against a window of 55.6 ps).
- Flat timing met at SS and FF in both modes: setup +3.3 ps at SS, hold
  +0.2 ps at FF, closest boundary setup 17.8 ps at SS and hold 8.0 ps at
  FF.
- Every own check passed (the list above).

Not done: the sign-off runs of ``r6`` were not run again with
``--record``, so ``runs/signoff.csv`` keeps ``r5``'s rows;
``make views-check-rejects`` was not run on ``r6``'s views; the routed
pictures were not made again. Release 1.0 stays commit 42101b3 (``r5``).

Experiment x4 (run s18): a 165 ps FF window
-------------------------------------------

``r5`` put the FF offset of slices 6 and 7 at 152.8 ps against the
budgets' 150 ps window. Run ``s18`` built the slice alone (``make
slice-gds THREADS=4``, clone of cf18d02 with ``offset_ff`` set to 165 in
the slice's functional SDC, started 09:51:56 UTC) to see whether the slice
closes with a 165 ps window. Hold chains grew from 2,617 to 2,845 SLVT
``BUFx2`` at 130 inputs (509 loads with negative hold slack at FF). The
clock tree gave +23.6 ps at SS (``r6``: +29.7). Before the ECO: setup
-19.7 ps at SS, hold -15.6 ps at FF, 211 slew pins (``r6``: -17.3, -1.5
and 317). The ECO repaired slew and setup (+7.4 ps)
and then stopped at 10:54:35 in its hold repair with a tool error:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input2613/Y'.
   Error: slice_eco.tcl, 117 RSZ-3009

The error was not traced. The window stays at 150 ps and the budgets item
stays open.
