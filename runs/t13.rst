Run t13: the slice's views with derated checks
==============================================

Run ``t12`` met the top's own timing (hold +8.0 ps at FF) while flat
timing missed hold by 0.4 ps at FF on ``clu6_upd_data[45]`` and
``clu7_upd_data[45]`` into slices 6 and 7 (runs/t11.rst). This record
gives the cause, the fix (commit 922f891) and a top built on the fixed
views. It is not a clean ``make signoff``.

Cause: the views' checks carry no derates
-----------------------------------------

An OpenSTA session on ``t12``'s final database with the routed slice's
views at FF, reading the top's constraints and extraction, timed the path
into ``u_slice6/clu_upd_data[45]``:

.. code-block:: text

   data arrival at u_slice6/clu_upd_data[45]     240.6 ps
   u_slice6/clk                                  253.9 ps
   clock uncertainty                             +10.0 ps
   library hold time (the view's hold_rising)    -42.3 ps
   slack                                         +19.0 ps (MET)

Flat timing gives -0.4 ps on the same path. A session on the slice alone
at FF with its extraction and constraints, as the view is written, times
the path inside: 195.4 ps from the pin through the input buffer and 19
hold-chain cells to ``u_issue.u_updates.g_entry[1].word_q[40]``, whose
clock comes through a clock gate 167.5 ps after the slice's pin, with a
library hold time of 3.9 ps; both figures carry the SDC's derates (0.95
on the data, 1.05 on the capture clock). Without the derates that is
159.5 + 3.9 - 205.7 = -42.3 ps, the view's value; with them -24.0 ps.
OpenSTA's ``write_timing_model`` moves the SDC's derating factors aside
while it times the model (its source, ``MakeTimingModel::saveSdc``), and
the top's derates apply to its own cells and to the model's delay arcs,
not to a check value inside the block. So the views hid 18.3 ps of hold
at this pin, more than the 0.4 ps that flat timing missed by.

This is also why earlier flat timing met the budgets' hold with a margin
the plan could not explain while slices 6 and 7 clocked 2.8 ps past the
FF window: the top's hold repair worked on views that were optimistic by
up to this amount.

Fix: commit 922f891
-------------------

``flow/scripts/view_derate.tcl``, run by ``write_abstract.tcl`` after
``write_timing_model`` for every view (placement-level, global-route and
routed, each corner in its own session), times every data input once
more as the model does: launched at 0 ps on the clock's edge, the
capture clock's own latency (``target_clk_delay``) against the data's
arrival, plus the check's library margin, the worst over every endpoint,
rise and fall apart. It does so first without the derates, where every
value must come back within 0.5 ps, and then with them, and writes the
derated values in place of the model's. On ``r7``'s routed slice (the
same as ``t11``'s), by its own log:

.. code-block:: text

   view_derate: 564 constraints reproduced within 0.5 ps without derates;
                the derates tighten them by up to 39.8 ps (clu_upd_valid setup fall)    ss
                ... up to 26.4 ps (clu_upd_valid setup fall)                             tt
                ... up to 20.7 ps (clu_upd_data[8] setup fall)                           ff

``clu_upd_data[45]``'s hold at FF went from -42.3 to -24.0 ps. At the top
on ``t12``'s final database, the corrected views give hold +0.75 ps at FF
on that pin, against flat timing's -0.4 ps, and show four scan inputs and
the same two cluster inputs at -2.1 to +0.8 ps; setup at SS was unchanged
(+8.6 ps, inside the spine).

The check's failure on a bad input: a copy of the FF model with the hold
value of ``clu_upd_data[45]`` moved by 5 ps (-37.27 in place of
-42.27 ps) stopped the script with an error::

   view_derate: clu_upd_data[45] hold fall: model -37.269 ps, timing without derates -42.269 ps

The views' read-back (``flow/scripts/views_check.py``) now bounds the
inputs with derates on both sides, since the model carries them, and the
outputs without, as before. On the new views of ``r7``'s slice in the
``t11`` clone (``make views-check THREADS=8``):

.. code-block:: text

   views liberty: input setup with derates: worst difference +6.5 ps at clu_upd_data[8] (bound 10 ps)
   views liberty: input hold with derates: worst difference -5.6 ps at clu_upd_data[8] (bound 10 ps)
   views liberty: output clock-to-output, latest: worst difference +1.1 ps at spn_reg_rdata[12] (bound 10 ps)
   views liberty: output clock-to-output, earliest: worst difference +22.9 ps at scan_out[1] (for the record)
   views liberty: input setup without derates: worst difference -34.1 ps at clu_upd_valid (for the record)
   views liberty: input hold without derates: worst difference -38.2 ps at clu_upd_data[8] (for the record)
   views liberty: PASS

``make views-check-rejects THREADS=8`` in the same clone rejected all six
faulty copies (LEF without clk, LEF without VDD, Liberty without
``spn_rst_n``, Liberty cut short, 50 ps more setup on ``spn_rst_n``, 15 ps
more setup on ``spn_prb_valid``) with status 1.

What the fix leaves: the model's clock-to-output tables hold the slowest
path without derate for both checks. For hold at a receiver of a slice
output the model is optimistic, by up to 22.9 ps at SS in the read-back;
flat timing covers those paths (boundary hold out of the slices 92 ps or
more in this run).

The top on the new views
------------------------

In the ``t11`` clone, fast-forwarded to 922f891: ``make slice-abstract
slice-abstract-final THREADS=8`` rewrote the views (5 min 45 s), then
``make top-gds THREADS=6 SLICE_ABSTRACT=build/lamar_sf_slice/abstract_final``
built the top again from synthesis (21:27 to 23:06 UTC). Six threads, so
the top is not the one that a release run at eight would build. From the
stages' logs:

.. code-block:: text

   cts:        ss WNS 23.0 ps, hold 28.2 ps;  ff hold 7.7 ps
   grt:        ss WNS 15.0 ps, hold 17.2 ps;  ff hold 10.1 ps
   route:      0 DRC markers
   eco_before: ss WNS 8.0 ps, hold -49.1 ps;  ff hold -46.7 ps; 25 slew
   round 1:    net2573 (63 loads up to 306.0 ps, driver 50.2 ps) split; 85 instances
   eco_after:  ss WNS 10.8 ps, hold 20.2 ps;  ff hold -13.5 ps; 0 slew
   round 2:    net2580 (63 loads up to 276.6 ps) split; 107 instances
   eco_after2: ss WNS 10.3 ps, hold 27.3 ps;  ff hold 5.8 ps;   2 slew
   round 3:    29 instances
   eco_after3: ss WNS 6.5 ps,  hold 28.9 ps;  ff hold 9.4 ps;   0 slew
   vt stage:   0 swaps
   final:      ss WNS 6.8 ps, hold 28.6 ps;   ff hold 9.3 ps; socket port registers 301.6 ps mean, 304.5 ps max at SS

The ECO met everything in its third round. ``make flat-timing THREADS=4``
on ``t13``'s final databases with ``r7``'s slice (23:07 to 23:21 UTC):

.. code-block:: text

   ss func  setup_wns   3.3 hold_wns 23.5 boundary_setup   66.6 boundary_hold 86.3 MET
   ss shift setup_wns 479.1 hold_wns 23.5 boundary_setup 5066.6 boundary_hold 86.3 MET
   ff func  setup_wns 157.3 hold_wns  0.2 boundary_setup  311.1 boundary_hold 11.7 MET
   ff shift setup_wns 779.9 hold_wns  0.2 boundary_setup 5338.1 boundary_hold 11.7 MET

The closest hold across a boundary is now 11.7 ps at FF, on
``clu6_upd_data[6]`` and ``clu7_upd_data[6]`` into slices 6 and 7 (``t12``:
-0.4 ps); slices 4 and 5 have 15.0 and 15.2 ps on their cluster inputs. The
hold of +0.2 ps at FF is inside a slice, as in the slice's own sign-off.
No sign-off was run on ``t13``; release run ``r8`` builds the same commit
from a clean clone.
