Repeater spacing at the top's placement, run p1
===============================================

Release run r8's top ECO went back and forth on hold at the scan inputs of
slices 4 and 5. Their input buffers sat at the top's pins on the north edge
and drove up to 372 um of wire to the southern slices, which routed with 90
to 106 ps of wire delay and 300 to 364 ps of slew at the slice pins.

This run repeated the top's placement stage of 1e7ab37 on one globally
placed top (on the placement-level slice views of runs ``d1`` and ``d2``)
twice, once as built and once with ``repair_design -max_wire_length 100``,
at 2 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - As built
     - At most 100 um
   * - slice input nets over 100 um
     - 52, up to 372 um (``scan_in`` nets)
     - 0
   * - buffers added by the limit
     - 
     - 385
   * - WNS at SS, placement estimates
     - 22.3 ps
     - 21.8 ps

The limit went into ``top_place.tcl`` for the release 1.2 candidate. The
run stopped at placement, so its effect on the ECO is not measured here.
