Flat timing on s9 and t7, run f5
================================

Run ``f5`` is ``make flat-timing FLAT_OUT=build/flat_f5 THREADS=4`` on the
same final netlists and SPEFs as ``f4`` (the slice of ``s9``, the top of
``t7``), with the boundary section of ``scripts/flat_timing.tcl`` rewritten.
The four sessions took 258 to 303 s each and held at most 4.3 GB.

Cause of the f4 stop
--------------------

In ``f4`` the script took each slice side's worst pin slack and searched
the path through that pin again, and the two disagreed by 44.8 ps at
``u_slice2`` (``_35642_/A2``, pin 266.0 ps, path 221.2 ps). We traced it in
OpenSTA at SS. The path search was not limited (every option returned the
same path, from ``u_slice2/u_regs.spn_reg_rdata[27]`` to
``u_row1.reg_rdata[27]``), and rise and fall were both off by 44.77 ps. With
CRPR, OpenSTA keeps at ``_35642_/Y`` only the arrival of the capture flop's
own Q to D loop and drops the slice's launch. The pins upstream then take
their required time from that loop, whose CRPR credit is 51.0 ps against
6.3 ps for the slice path. With ``sta_crpr_enabled 0`` the pin and the path
agree to 0.0005 ps on all 32 slice, side and check combinations. The old
figures were wrong even where the check passed: ``u_slice0`` out hold read
236.8 ps, where the worst path through its 133 output pins has 233.5 ps.

Now every side's figure comes from one path search through all its pins,
with CRPR. The check is done afterwards with CRPR off. The worst pin slack
must then equal the worst path, and the figure with CRPR may not lie below
the path without it. A copy of the script without the switch stopped on
the check at SS (``u_slice0 out hold``, 233.5 against 236.8 ps).

Results
-------

.. code-block:: text

   ss func  setup_wns     -44.7 setup_tns     -1097.0 hold_wns     -15.9 hold_tns       -15.9 boundary_setup      74.1 boundary_hold     -15.9 MISS
   ss shift setup_wns     373.2 setup_tns         0.0 hold_wns     -15.9 hold_tns       -15.9 boundary_setup    5074.1 boundary_hold     -15.9 MISS
   ff func  setup_wns     116.4 setup_tns         0.0 hold_wns     -24.3 hold_tns      -130.5 boundary_setup     327.9 boundary_hold     -24.3 MISS
   ff shift setup_wns     747.4 setup_tns         0.0 hold_wns     -24.3 hold_tns      -130.5 boundary_setup    5331.3 boundary_hold     -24.3 MISS

The setup miss at SS is the slice's own S3 decision loop
(``u_decide.s3_chosen_select[1]`` to ``u_decide.s3_response``) in
``u_slice0`` and ``u_slice1``, the same -44.7 ps that the slice's sign-off
reads. Every boundary crossing meets setup, the closest being 74.1 ps from
``u_slice6`` to ``scan_out[54]``. The hold miss is one boundary path at both
corners: ``scan_in[42]`` into ``u_slice4/u_decide.s3_blocker[1]`` (the SI
pin), -15.9 ps at SS and -24.3 ps at FF, which the top's sign-off reads as
-34.6 ps at FF through the slice's timing model. At FF a hold miss of
-3.5 ps inside ``u_slice0`` also stands, as in the slice's own sign-off.

.. list-table:: Out hold of each slice, f4 reading against f5 (ps)
   :header-rows: 1

   * - Slice
     - SS, f4
     - SS, f5
     - FF, f4
     - FF, f5
   * - ``u_slice0``
     - 236.8
     - 233.5
     - 101.6
     - 99.7
   * - ``u_slice2``
     - stopped
     - 221.2
     - 139.9
     - 108.2
   * - ``u_slice3``
     - not reached
     - 273.2
     - 167.7
     - 139.0

Flat timing is therefore not closed on ``s9`` and ``t7``. The SI pins are
timed in the functional mode too, since the scan flop's hold check on SI
holds whatever the scan enable is, so the scan input's miss shows in both
modes.
