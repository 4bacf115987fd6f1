Flat timing on t9, runs f6 and f7
=================================

Both runs are ``make flat-timing`` (``scripts/flat_timing.tcl`` of commit
2fd7366) in the clone of release run ``r1``, on the final netlist and SPEF
of the top of run ``t9``, with all eight slices in place.

- ``f6`` took the slice of ``r1`` (the ECO with new guides for every net,
  -47.5 ps inside the slice at SS), the slice that ``t9`` was built on. It
  ran one session after another at 4 threads, 25 minutes in all.
- ``f7`` took the slice of ``s10`` (the committed ECO, which keeps the
  guides), with ``FLAT_SLICE_NETLIST`` and ``FLAT_SLICE_SPEF`` pointed at
  that build and ``make -j4 ... THREADS=2``. ``t9`` was balanced against the
  views of the ``r1`` slice, whose mean insertion is 235.1 ps at SS against
  233.5 ps for ``s10``; no flow run builds this pair.

Results
-------

.. code-block:: text

   f6:
   ss func  setup_wns     -47.5 setup_tns      -931.9 hold_wns      24.2 hold_tns         0.0 boundary_setup      61.2 boundary_hold      52.0 MISS
   ss shift setup_wns     420.5 setup_tns         0.0 hold_wns      24.2 hold_tns         0.0 boundary_setup    5061.2 boundary_hold      52.0 MET
   ff func  setup_wns     159.2 setup_tns         0.0 hold_wns       1.3 hold_tns         0.0 boundary_setup     228.7 boundary_hold       4.8 MET
   ff shift setup_wns     759.4 setup_tns         0.0 hold_wns       1.3 hold_tns         0.0 boundary_setup    5228.7 boundary_hold       4.8 MET

   f7:
   ss func  setup_wns      10.1 setup_tns         0.0 hold_wns      26.3 hold_tns         0.0 boundary_setup      39.7 boundary_hold      59.5 MET
   ss shift setup_wns     420.5 setup_tns         0.0 hold_wns      26.3 hold_tns         0.0 boundary_setup    5039.7 boundary_hold      59.5 MET
   ff func  setup_wns     159.2 setup_tns         0.0 hold_wns       2.3 hold_tns         0.0 boundary_setup     234.4 boundary_hold       5.5 MET
   ff shift setup_wns     759.4 setup_tns         0.0 hold_wns       2.3 hold_tns         0.0 boundary_setup    5234.4 boundary_hold       5.5 MET

In ``f6`` the only miss is the ``r1`` slice's own S3 decision loop, the
-47.5 ps of its sign-off. In ``f7`` every corner and mode is met, with
extracted parasitics of both levels. The closest boundary paths are
``u_slice6`` out to ``scan_out[54]`` at SS (39.7 ps of setup) and inputs
into the slices at FF (5.5 ps of hold, ``scan_in[26]`` into ``u_slice2``;
5.6 ps, ``clu6_upd_valid`` into ``u_slice6``). The hold miss on
``scan_in[42]`` of ``f5`` is gone; at SS the worst boundary hold is 59.5 ps
(``scan_in[24]`` into ``u_slice2``). Every session annotated every net (0
unannotated).

The partition budgets were not set again from these runs; ``f7`` pairs a
slice and a top that no single flow run built.
