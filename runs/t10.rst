Top run t10: M6 straps across each slice's middle, and the ECO's parasitics
===========================================================================

Run ``t10`` is a set of experiments on the databases of run ``t9`` (the
release folder of ``r1``), made to find the cause of the top's drop and of
the slew pins that the ECO left, and to judge the fixes before the release
run. None of it is a whole run of the flow.

Drop: where the 18.7 mV come from
---------------------------------

Sign-off's drop analysis of ``top_t9`` (2.68% on VDD) was run again in the
same way, from the script that sign-off wrote for it, with one layer's
resistance set near zero at a time. The worst node is always a slice
instance, at the slice's middle; the spine's own cells reach 0.91% at most.

.. code-block:: text

   variant                              slice node   spine min   drop
   as sign-off ran it                    0.68125 V    0.69364 V  2.68%
   V5 (M5 to M6 cuts) near zero          0.68229 V    0.69381 V  2.53%
   M6, V6, M7, V7 near zero              0.68659 V    0.69437 V  1.92%
   M8, V8, M9 near zero                  0.68584 V    0.69452 V  2.02%
   M5 near zero                          0.69733 V    0.69367 V  0.90%
   M5 to M9 and cuts near zero           0.69893 V    0.69480 V  0.74%

The analysis takes each slice's current out of every one of its M5 straps
at the strap's middle, which is the slice's middle height (the currents in
the M5 segments of ``u_slice2`` all meet at y = 303.21 um). The nearest M6
straps of the mesh cross the slice's VDD straps 4.6 um below and 5.5 um
above that line, and its VSS straps 2.3 um above and 7.8 um below. An M5
strap is 0.12 um wide (3.9 ohm/um) and carries about 0.7 mA from each
side, so most of the 18.7 mV lies in the M5 straps between the mesh and the
slice's middle.

Fix: a pair of M6 straps across the middle of each slice row
--------------------------------------------------------------

``flow/scripts/top_pdn.tcl`` adds one stripe set on M6 with the slice row
pitch (120.96 um): a VDD strap 0.6 um below each slice's middle and a VSS
strap 0.6 um above it, 0.544 um wide, joined to the slice's M5 straps by
the slice grid's connection and to the M7 straps by the top grid's, with
the same cut pitch as the rest of the mesh. The stage checks that each
slice row has both straps where they are meant to be and stops otherwise;
its first try put the pair 0.93 um off (pdngen takes the offset to the
first strap's centre line and began with VSS), and the check stopped the
stage, as it should.

The grid stage was run alone on the floorplan of ``t9`` with this script,
and sign-off's drop analysis was run on the grid stages of ``t9`` and of
this one with the slices' power alone (8 x 28.14 mW), the spine's cells
being unplaced there:

.. code-block:: text

   grid stage of t9:               VDD 2.67%, VSS 2.22%
   grid stage with the middle pair: VDD 1.67%, VSS 1.46%

With the spine's power on top (at most 0.91% in the spine in ``top_t9``,
most of it far from the slices' middles) the drop is expected under the
top's 2%; the release run measures it. The supply feed points of the
slice's own sign-off configuration come from the same grid stage
(``scripts/power_sources.tcl``): each slice M5 strap gains a feed point at
56.37 um, the new VDD strap, and its VSS straps one at 57.57 um. The bumps
of the top's configuration are unchanged.

The top's ECO on the route of t9
--------------------------------

The ECO stage of commit 7aed70a but with a hold margin of 5 ps (first try),
with the repair on placement
estimates for the nets it changes and a 20% margin under the slew and
capacitance limits (as in the slice's ``s11``), was run alone (openroad at 6 threads) on the routed database of
``t9``, with the views that ``t9`` used:

.. code-block:: text

   eco_before: ss WNS 13.4 ps, TNS 0.0 ps, worst hold slack -31.6 ps
   eco_before: ff WNS 161.7 ps, TNS 0.0 ps, worst hold slack -50.0 ps
   eco_before: 240 slew, 0 capacitance, 0 fanout violations
   repair_design: 130 slew and 1 capacitance violations found (with the
                  margin), 93 cells resized, 136 buffers in 99 nets
                  (t9: 69 found, 34 resized, 84 buffers)
   hold repair: from -50.0 ps to +5.7 ps by its own view, 11 buffers
   eco: 240 instances changed or added, 461 nets with new guides
   eco: 0 DRC markers
   eco_after: ss WNS 11.9 ps, TNS 0.0 ps, worst hold slack -16.1 ps
   eco_after: ff WNS 161.5 ps, TNS 0.0 ps, worst hold slack -2.4 ps
   eco_after: 1 slew, 0 capacitance, 0 fanout violations

Slew fell from 13 pins after the ECO of ``t9`` to one (``_38682_/A1`` at
327 ps). Hold broke instead: OpenSTA on the stage's database and
extraction gives -10.8 ps at SS on ``scan_in[39]`` into ``u_slice4``,
whose input buffer ``input675`` (BUFx3, 29.1 fF, 297 ps at the slice pin)
the repair had changed, against the slice view's hold time of 130 ps. The
hold repair had judged that net by its placement estimate, which was
21.8 ps kinder than the new route's extraction.

Second try: commit 7aed70a as committed, with a hold margin of 25 ps for
that gap. It was a mistake:

.. code-block:: text

   hold repair: 3,773 endpoints with hold violations by the margin, most
                of them scan inputs (SI pins) of the spine
   eco: 3983 instances changed or added, 7911 nets with new guides
   eco: 0 DRC markers
   eco_after: ss WNS -141.8 ps, TNS -388.2 ps, worst hold slack 6.9 ps
   eco_after: ff WNS 107.3 ps, TNS 0.0 ps, worst hold slack 10.9 ps
   eco_after: 15 slew, 0 capacitance, 0 fanout violations

The margin put most of the spine's scan inputs under repair, the new
cells and routes took setup at SS to -141.8 ps, and 15 scan-enable pins of
``u_response.gen_slice[3]`` ended over the slew limit (at most 328.8 ps).

Third try, the stage as committed after 7aed70a: the hold margin is 5 ps
again, and a second round runs when the first round's extraction shows a
hold, slew or capacitance violation. It repairs on that extraction, where
every net that the first round made is extracted, legalises, and routes
again (openroad at 6 threads, same database and views):

.. code-block:: text

   round 1: as the first try, ending at eco_after: ss +11.9 ps setup,
            -16.1 ps hold; ff -2.4 ps hold; 1 slew pin; 0 markers
   eco: a second round for what the first left
   eco: 24 instances changed or added, 44 nets with new guides
   eco: 0 DRC markers
   eco_after2: ss WNS 8.1 ps, TNS 0.0 ps, worst hold slack 6.7 ps
   eco_after2: ff WNS 158.5 ps, TNS 0.0 ps, worst hold slack -0.3 ps
   eco_after2: 0 slew, 0 capacitance, 0 fanout violations

Slew and capacitance are clean and setup holds; hold at FF ends at
-0.3 ps by the stage's own report. A separate OpenSTA session on the
stage's database and the second extraction gives +2.0 ps at FF for the
worst path (``scan_in[47]`` through ``hold3044`` and ``input683`` into
``u_slice5``, against the slice view's hold time of 86.2 ps), so the two
reports differ by 2.3 ps and neither is sign-off's. The stage took about
an hour at 6 threads beside the release run. This is the ECO that the
release run ``r3`` carries.
