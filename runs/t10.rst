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
