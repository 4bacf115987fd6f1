Clock structure trials for release 1.2, runs s21 and t14
========================================================

These runs weigh ways to land the slices' registers within 55 ps of the
spine's mean (the job of release 1.2). All figures are clock tree stage
figures on placement estimates. Nothing here has been routed, and the
changes tried are not on main.

Slice tree, run s21
-------------------

On this machine's placed slice of 1e7ab37 (``6_dpl.odb``), the tree of
``slice_cts.tcl`` was built again with changes, driven at the pin first by
the SDC's BUFx4 and then by a BUFx24 in SLVT, the top's tap cell:

.. code-block:: text

   variant                                   mean insertion SS / FF (BUFx24 at the pin)
   as built (pin at edge middle, BUFx12)     235.5 / 157.5 ps
   pin at the strip's height                 227.7 / 150.9 ps
   pin at the strip, no port buffer          201.2 / 136.5 ps
   the same, mids of 8 and branches of 4     213.7 / 150.5 ps, spread 45 ps
   the same, BUFx24 mids                     204.1 / 139.5 ps

The pin at the strip without the port buffer is the best. Built through
the clock tree stage with the pin in the spine column (y = 102.9 um) it
gave 201.9 / 137.0 ps mean and 214.8 / 143.9 ps at the latest register;
after global route 210.1 / 149.0 ps mean, 228.4 ps latest at SS. The
hold chains did not change (2,684 cells), since the budgets were left as
they are.

Top trunk, run t14
------------------

The top of 1e7ab37's flow on that slice's views from global route, at the
clock tree stage:

.. code-block:: text

   trunk                                   slice pins SS / FF            spine mean SS / FF
   chain, rows by delay stages (as built)  105.8 to 275.6 / 73.4 to 209.6 unbalanced
   H tree, rows by tap position, M5 RC     249.3 / 189.4, all four rows   316.8 / 233.3
   the same, M7 RC in the estimate         213.8 / 157.5

With the H tree on M5 the slices' latest registers, by the pin arrival
plus the view's latest-register latency (263.5 ps at SS, with the late
derate), land at 512.8 ps at SS and 388.5 ps at FF: 196 ps and 155 ps
after the spine's mean. By the slice's own global-route report (228.4 ps
at its latest register, with the driver) they would be about 160 ps
after it at SS. The views of global route and ``r8``'s final views are
not alike, so these offsets are not compared with ``r8``'s 187 to 214 ps.
The socket port registers limit how late the spine may go (at most 350 ps,
and inside 55 ps of the spine's mean), which puts the spine's mean at about
370 ps at SS at best. None of the options tried meets the 55 ps target.

Spine target, run t14d
----------------------

The H trunk with the spine brought toward the slices: the target was the
slices' latest registers less 45 ps, capped at 370 ps at SS. Its log does
not record the clock wire layer of the estimate; the slice pins came at
223.0 ps at SS and 163.6 ps at FF, between the M5 and M7 figures above.

.. code-block:: text

   cts_tree: ss spine registers 4285, insertion min 307.8 max 380.0 mean 362.6 ps
   cts_tree: ss socket port registers 78, insertion min 307.8 max 316.8 mean 310.8 ps
   cts_tree: ss slice registers by their views min 485.9 max 487.0 ps
   cts_tree: ff spine registers 4285, insertion min 213.3 max 264.8 mean 247.2 ps
   cts_tree: ff socket port registers 78, insertion min 213.3 max 220.5 mean 215.7 ps
   cts_tree: ff slice registers by their views min 362.2 max 363.3 ps

The slices then land 124 ps after the spine's mean at SS and 116 ps at
FF by the views. The earliest socket port register is 54.8 ps before the
spine's mean, 0.2 ps inside its window, and release run r5's routing
moved that gap by about 20 ps, so a 370 ps target leaves no room. The
target of the release 1.2 candidate is therefore the socket port
registers' aim of 325 ps plus 20 ps.

The view's latest-register latency (263.5 ps at SS, 199.1 ps at FF) is
35 ps and 38 ps above the slice's own global-route report for its latest
register (228.4 and 161.1 ps), so the landing figures by the views above
are high by about that much. Flat timing gives the real figure.

Not done
--------

The budgets, the hold chains, the ECO items, the
review and release 1.2 were not reached in this session.
