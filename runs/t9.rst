Top run t9: the top on the routed slice of r1, as the fixed release builds it
============================================================================

Run ``t9`` builds the top from synthesis to GDS in the clone of release run
``r1`` (commit 2fd7366), after the stopped ``r1`` top had been removed:
``make top-gds THREADS=8 SLICE_ABSTRACT=build/lamar_sf_slice/abstract_final``
from a shell that does not carry make's exported variables, which is what
``scripts/signoff_steps.sh`` does since commit c2d3ea7. Every stage read
the routed slice's views of ``r1`` (its clock from the pin through the
slice's tree: 246.8 ps at SS and 174.6 ps at FF) and ran at 8 threads. The
layout took 67 minutes and at most 12.2 GB. Its sign-off and the project's
checks ran afterwards by hand in the same folder, in the order of the
script (below).

Layout
------

.. code-block:: text

   balance: delay stages band1 1 band0 1, slice rows 182220 2 303180 4 424140 7
   cts: ss spine registers 4285, insertion min 280.8 max 336.9 mean 312.8 ps
   cts: ss socket port registers 78, insertion min 280.8 max 289.4 mean 287.5 ps
   cts: ss WNS 22.7 ps, TNS 0.0 ps, worst hold slack 32.4 ps
   cts: ff WNS 172.1 ps, TNS 0.0 ps, worst hold slack 8.8 ps
   grt: ss WNS 14.4 ps, TNS 0.0 ps, worst hold slack 25.5 ps
   grt: ff WNS 166.0 ps, TNS 0.0 ps, worst hold slack 10.1 ps
   route: 0 DRC markers
   eco_before: ss WNS 13.4 ps, TNS 0.0 ps, worst hold slack -31.6 ps
   eco_before: ff WNS 161.7 ps, TNS 0.0 ps, worst hold slack -50.0 ps
   eco: 132 instances changed or added, 249 nets with new guides
   eco: 0 DRC markers
   eco_after: ss WNS 9.3 ps, TNS 0.0 ps, worst hold slack 19.7 ps
   eco_after: ff WNS 159.1 ps, TNS 0.0 ps, worst hold slack 4.9 ps
   final: ss spine registers 4285, insertion min 294.3 max 353.8 mean 336.2 ps
   final: ss socket port registers 78, insertion min 294.3 max 305.1 mean 302.4 ps
   final: ss slice registers by their views min 527.6 max 551.3 ps
   final: ff spine registers 4285, insertion min 222.0 max 265.5 mean 247.6 ps
   final: ff socket port registers 78, insertion min 222.0 max 230.4 mean 227.9 ps
   final: ff slice registers by their views min 351.2 max 409.3 ps
   final: ss WNS 9.4 ps, TNS 0.0 ps, worst hold slack 19.6 ps
   final: ff WNS 159.3 ps, TNS 0.0 ps, worst hold slack 4.9 ps
   final: 25520 cells without slices, taps or fill, cell area 3707.7 um2

The top's ECO, whose incremental global route keeps the guides of every
untouched net, mended hold of -31.6 ps at SS and -50.0 ps at FF with 132
cells and lost 4.1 ps of setup at SS. The socket port registers, hung on
the spine's node since commit d7f7360, came at 302.4 ps mean and 305.1 ps
at most at SS, 33.8 ps before the spine's mean, and 19.7 ps before it at
FF.
