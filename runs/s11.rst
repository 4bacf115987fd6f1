Slice run s11: the ECO's repair on placement estimates, all wires laid again
============================================================================

Run ``s11`` ran the slice's ECO stage of commit 7aed70a alone (openroad at
6 threads) on the routed database of release run ``r1`` (the copy that
``s10`` used). It was stopped during the detailed route, so it has no
figures after the route.

The repair now reads placement estimates before the extraction, so that
the nets it makes or changes are judged by their estimated wires and the
rest by their extraction, and it aims 20% under the slew and capacitance
limits. In ``s10`` it judged new nets by wire-load models (EST-0027).

.. code-block:: text

   eco_before: ss WNS 17.4 ps, TNS 0.0 ps, worst hold slack 7.7 ps
   eco_before: ff WNS 198.8 ps, TNS 0.0 ps, worst hold slack -2.9 ps
   eco_before: 250 slew, 0 capacitance, 0 fanout violations
   repair_design: 179 slew violations found (with the margin), 13 cells
                  resized, 107 buffers in 177 nets (s10: 43, 2, 23)
   eco: after repair_design ss WNS 17.4 ps
   eco: 136 instances changed or added, 273 nets touched

The first lines match ``s10``, so the extraction still times every
untouched net. The route, with every wire laid again on kept guides as in
``s10``, went from 15,428 markers after the first iteration to 34 after the
ninth, 4 to 9 minutes an iteration, all of them in a box of about 9 by 6
um at the north-east corner of SRAM ``u_half_high.g_word[0]`` (x 101 to
110 um, y 86 to 92 um), where ``s10`` ended stuck on four. It was stopped
there, since the same stage with the untouched nets' wires kept (run
``s12``) was the better try.

Run s12: the untouched nets' wires kept
---------------------------------------

Run ``s12`` was the same stage on the same database with one change: only
the touched and new nets lost their wires, and every other net kept its
wires and its guides. The repair gave the same figures as ``s11``. The
router's first pass did not take the kept wires as routed: it laid the nets
again over them and counted 628,563 markers at 30% of the pass and
1,402,823 at 80%, as the stage's comment had recorded for the top of
``t4``. It was stopped there, and the change was not committed.

The markers of ``s11`` name the ECO's own new nets (``net5005``,
``net5042``, ``net5054``, ``net5056``, ``net5068``, ``net5070``) beside
older ones: the repair put buffers into the crowded corner, where the
router of ``s10`` had already been stuck without them. This is the third
and fourth try at that corner after the two of ``s10``, and the release
run on commit 7aed70a (``r3``) carries the ECO of ``s11`` with up to two
rounds of the nets near any leftover marker.

Run s13: a second repair round on the first round's extraction
--------------------------------------------------------------

Run ``s13`` was the stage of commit 7aed70a without the marker round and
with a second round, as the top's ECO has it, on the same database at 6
threads (not committed). Its first round repeated ``r3``'s before the
marker round, which shows what the stage gives without it:

.. code-block:: text

   eco: 3 DRC markers
   eco_after: ss WNS 11.0 ps, TNS 0.0 ps, worst hold slack 25.7 ps
   eco_after: ff WNS 198.8 ps, TNS 0.0 ps, worst hold slack 3.2 ps
   eco_after: 93 slew, 0 capacitance, 0 fanout violations
   eco: a second round for what the first left
   repair_design: 93 slew violations found, 4 buffers inserted in 93 nets, 0 resized
   eco: after repair_design ss WNS 11.0 ps, 93 slew violations by the repair's parasitics
   eco: 13 instances changed or added, 26 nets touched

On the first round's extraction the repair found the 93 pins and left
them: repair_design chooses its buffers by the nets' Steiner estimates,
and these nets are routed much longer than their Steiner trees (for
example ``net2296``, a BUFx5 driving 24 loads, whose pin ``_29583_/A2`` is
the worst at 423 ps). The run was stopped in the second round's route,
which could not change the figure. The marker round is out of the stage
since; the second round was not committed. Not yet tried: a repair whose
wire estimate is scaled to the strip's routed lengths, or a scripted
upsizing of the drivers of the nets that the extraction shows over the
limit.

Run s14: the repair's wire estimate scaled to the routed lengths
----------------------------------------------------------------

On the routed database, the nets that carry the worst slew pins have 1.5
to 2.4 times the capacitance by extraction that the placement estimate
gives them (OpenSTA, SS: ``net2296`` 43.6 against 27.9 fF, ``net1905``
50.1 against 23.1 fF, ``net2127`` 38.5 against 16.3 fF; ``net1460``, a
net without detour, 54.6 against 51.9 fF). Run ``s14`` is the stage of
24aca79 (one round, no marker round) with one change, not committed: the
signal wire estimate is 1.8 times the platform's while repair_design
chooses its buffers, and the platform's again for the timing repair. Same
database, 6 threads, started 23:18 UTC:

.. code-block:: text

   eco_before: 250 slew, 0 capacitance, 0 fanout violations
   eco: after repair_design ss WNS 17.4 ps, 7 slew violations by the repair's parasitics
   eco: 277 instances changed or added, 483 nets touched (r3: 136 and 273)

By its own view the repair now leaves 7 pins over the limit, where it
left 69 with the platform's estimate. The stage ended at 00:38 UTC:

.. code-block:: text

   eco: 10 DRC markers
   eco_after: ss WNS -27.6 ps, TNS -33.5 ps, worst hold slack 25.5 ps
   eco_after: ff WNS 199.6 ps, TNS 0.0 ps, worst hold slack 0.3 ps
   eco_after: 22 slew, 0 capacitance, 0 fanout violations

Slew fell from 93 pins to 22 (worst ``wire5041/A`` at 343.9 ps), but the
longer buffer trees and the larger route cost setup at SS (-27.6 ps, from
+11.0 ps in ``s13``'s first round), and the router left 10 markers, all
within 0.7 um of the same SRAM corner (x 101.5 to 101.9 um, y 84.96 to
86.38 um, where the SRAM ends at 101.824 and 86.16 um). The change was not
committed. Every try so far leaves its markers at that corner, whatever
the repair did elsewhere, so the corner itself is the cause to fix next:
a routing keep-out just outside the SRAM's north-east corner on M2 to M4,
or a wider channel mouth, judged at the route stage.
