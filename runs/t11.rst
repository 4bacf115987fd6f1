Runs t11 and t12: the top's slew and hold after its ECO
=======================================================

Release run ``r7`` failed the top's sign-off on hold (-2.8 ps at FF, a
scan shift path) and slew (7 pins, up to 323.8 ps at SS, on one
scan-enable net), both left by the second round of the top's ECO
(runs/r7.rst). These runs change the top's stages from global route on,
on ``r7``'s slice. Neither is a clean ``make signoff``.

Run t11: repair margin at global route, ECO rounds until clean
---------------------------------------------------------------

Commit c66707f, two changes:

- The global-route stage's ``repair_design`` aims 20% under the slew and
  capacitance limits, as the ECO's does, since the detailed route
  lengthens nets over their global route.
- The ECO goes on for up to four rounds until a route's extraction meets
  setup, hold, slew and capacitance. From the second round on its hold
  repair aims 10 ps over the limit (5 ps in the first), since ``r7``'s
  second route moved hold by 7.8 ps against its estimate.

A clone of c66707f with ``r7``'s ``build/`` copied in, ``make top-gds
THREADS=8 SLICE_ABSTRACT=build/lamar_sf_slice/abstract_final``, started
18:01:08 UTC. The synthesis sums name the clone's own path, so the top
was built again from synthesis; its clock-tree stage gave ``r7``'s
figures exactly (setup +23.0 ps at SS, hold +8.4 ps at FF). From each
stage's log:

.. code-block:: text

   grt: ss WNS 14.8 ps, TNS 0.0 ps, worst hold slack 22.3 ps          (r7: 18.8, 21.3)
   route: 0 DRC markers
   eco_before: ss WNS 10.6 ps, worst hold slack -37.7 ps; ff hold -49.6 ps; 26 slew   (r7: 230 slew)
   eco_after:  ss WNS 7.5 ps, hold -4.2 ps; ff hold -6.5 ps; 2 slew
   eco_after2: ss WNS 6.2 ps, hold 13.0 ps; ff hold 9.1 ps; 14 slew

The margin at global route took the slew pins before the ECO from 230 to
26. The second round, at 10 ps of hold margin, met hold at both corners
(+9.1 ps at FF). The 14 slew pins after it were the scan-enable pins of
the same response queue's flops as in ``r7``, on ``net2574``, now at up to
326.2 ps. So the net is not a random result of one route. The
third round was stopped at 18:58 UTC, since nothing in the rounds mends
that net.

Why the rounds do not mend it: the net's driver gives 27 to 44 ps at its
own pin, and the slew is lost in the net's wire (about 20 um, 10.8 fF, 173
resistor segments of 5.2 kOhm together in ``r7``'s extraction).
``repair_design`` left it in every round, and a flavour swap of the
driver does not reach it.

Run t12: splitting nets whose slew is lost in the wire
------------------------------------------------------

Commit 57a4c61 adds one step to each ECO round, ahead of
``repair_design``. Each net with at least 32 loads, a load over 256 ps at
SS (20% under the limit) and a driver whose own slew is under half of
that load's has its loads split by location into groups of at most 16,
each behind a BUFx4 at the group's centre. On ``t11``'s second-round
database with its extraction, in an OpenROAD session, the step split
exactly one net: ``net2574``, 63 loads up to 326.2 ps with its driver at
43.9 ps, by 4 buffers. Slew pins went from 14 to 0, the new nets judged by
placement estimates.

Run ``t12`` is ``make top-gds`` in the same clone at 57a4c61, so the ECO
and what follows run again on ``t11``'s route, at 8 threads. The ECO ran
from 19:05 to 20:10 UTC (65 minutes, four rounds), and the GDS was written
at 20:15:37. From the ECO's log:

.. code-block:: text

   eco_before: ss WNS 10.6 ps, hold -37.7 ps; ff hold -49.6 ps; 26 slew
   round 1: wire slew, net2574 (63 loads up to 324.7 ps, driver 46.0 ps) split by 4 buffers;
            78 instances changed or added; 0 DRC markers
   eco_after:  ss WNS 7.9 ps, hold -4.7 ps;  ff hold -6.0 ps; 2 slew
   round 2: 93 instances;  eco_after2: ss WNS 8.2 ps, hold 4.0 ps;   ff hold -6.0 ps; 0 slew
   round 3: 26 instances;  eco_after3: ss WNS 9.0 ps, hold -18.1 ps; ff hold -6.5 ps; 0 slew
   round 4: 18 instances;  eco_after4: ss WNS 8.8 ps, hold 13.6 ps;  ff hold 9.3 ps;  0 slew
   vt stage: 0 swaps; final: ss WNS 8.6 ps, hold 13.0 ps; ff WNS 159.2 ps, hold 8.0 ps

The split ended the slew misses: 0 pins from the second round on. Hold
met only in the fourth and last round the script allows. After the second round
it was -6.0 ps at FF from ``scan_in[50]`` into ``u_slice5``: its
input buffer, a BUFx2, drives 31.4 fF to the slice's pin with 300.9 ps of
slew there and 90.3 ps of wire delay. After the third it was -18.1 ps at
SS. Every round routes every net again, so
the hold of such inputs, which reach the slices over long wires from weak
port buffers, moves by more than the rounds' margin of 10 ps. The rounds
did not converge steadily: four rounds sufficed here, and that is no bound.
A steadier cure is for a later session: stronger port buffers on the
inputs that reach the slices, so that less of their delay is wire, or an
ECO route that keeps the untouched nets' wires.

Sign-off of ``t12``, run by hand on its final database in the clone (20:16
to 20:23 UTC), limited to the checks at issue, with its own ``--out``:

.. code-block:: text

   signoff run signoff/lamar_sf.toml -j 6 -D slice_views=build/lamar_sf_slice/abstract_final \
       --only slack,electrical,clocks,routing --out build/signoff/t12_quick

   PASS  slack        33 of 33 items passed, 153 s
   FAIL  electrical   13 of 14 items passed, 153 s
           fail pending/*: nothing fails under the pending row lamar_sf:electrical: remove the row
   PASS  routing      5 of 5 items passed, 297 s
   PASS  clocks       16 of 16 items passed, 391 s
   figures: wire_length_um=4.0027e+05 period_ns=1.111 setup_slack_ns=0.00901 hold_slack_ns=0.008352

Every electrical item passed; the one failure is the rule that a pending
row under which nothing fails must go (the clone's pending list still held
``r6``'s row). Setup +9.0 ps and hold +8.4 ps at the top by sign-off. The
other checks (drc, lvs, ir, levels and the rest) were not run on ``t12``,
and ``t12`` is not a clean ``make signoff``: the rows of ``r7`` stay in
``signoff/pending`` until one has run with these commits.

``make flat-timing THREADS=4`` on ``t12``'s final databases with ``r7``'s
slice (20:16 to 20:32 UTC) failed by 0.4 ps:

.. code-block:: text

   ss func  setup_wns   3.3 hold_wns  23.5 boundary_setup   39.6 boundary_hold  36.4 MET
   ss shift setup_wns 479.4 hold_wns  23.5 boundary_setup 5039.6 boundary_hold  36.4 MET
   ff func  setup_wns 158.8 hold_wns  -0.4 boundary_setup  307.5 boundary_hold  -0.4 MISS
   ff shift setup_wns 781.0 hold_wns  -0.4 boundary_setup 5307.6 boundary_hold  -0.4 MISS

The two failing endpoints are the cluster inputs ``clu6_upd_data[45]`` and
``clu7_upd_data[45]`` into ``u_issue.u_updates.g_entry[1].word_q[40]`` of
slices 6 and 7, the southern row, whose registers clock past the
budgets' 150 ps window at FF (152.8 ps in ``r5``; plan, "Budgets"). The
slice's views allow for 150 ps and no more, so the top's timing on the
views cannot see this miss; flat timing does. It is the open budgets
item, now failing rather than passing by a margin.
