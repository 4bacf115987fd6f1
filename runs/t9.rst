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

Sign-off and the project's checks
---------------------------------

``signoff run signoff/lamar_sf.toml -j 6 -D slice_views=build/lamar_sf_slice/abstract_final``
with the pending rows of top_t7 (run ``top_t9``, 78 minutes of it in drc):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 13 pins over; worst scan_out_buffer_3/Y 0.379 ns (at most 0.32), _36473_/A1 0.3581 ns (at most 0.32)
   FAIL  slack        33 of 34 items passed
           fail pending/*: nothing fails under the pending row lamar_sf:slack: remove the row
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.6784 % (at most 2), 18.7 mV at u_slice2 (89.592, 303.21)
           fail drop/VSS: 2.2274 % (at most 2), 15.6 mV at u_slice0 (89.4, 424.173)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row lamar_sf:clocks: remove the row
   PASS  drc          3 of 3 items passed
           note: the deck ran on 392 of the die's 1960 windows; --seed draws others
   OPEN  levels       0 of 1 items passed
           fail lamar_sf_slice: build/signoff/lamar_sf_slice/report.json says FAIL
   FAIL  record       17 of 19 items passed
           fail hold_slack_ns: 0.004907, recorded as -0.034605 (within 0.0222)
           fail power_mw: 234.83, recorded as 9.6985 (within 0.194)
   SIGNOFF FAIL lamar_sf (not signed off): 23 passed; failed: ir, slack, clocks, record; open: electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Setup and hold are met at every corner and the socket port registers lie
in the window; those two checks failed only on the old pending rows. The
record shows why the drop passed in ``top_t7``: that run counted 9.7 mW for
the block, without the slices, and this one 234.8 mW, each slice at the
28.14 mW of its run. Every other check passed, among them routing, lvs,
rtl, equiv, crossings, gatesim, coverage, mutants and power.

The project's checks ran afterwards in the same folder, as the script runs
them: flat timing (``f6``), scan shift through every chain, the four-state
reset simulation, the SLVT share (slice 19.5%, top 13.8%, all levels
19.0%), the floorplan checks of both levels, the socket insertion check
(302.4 ps mean, 305.1 ps at most) and the netlist bench (miss latency 11
cycles, 100 probes per 100 cycles, both resets) all passed but flat timing,
which misses inside the ``r1`` slice. ``make views`` was not run: the
stopped top of ``r1`` had rebuilt the slice's stages up to placement at 4
threads in this folder, so that make would have rebuilt the slice.

With the top's pending rows rewritten for this run (slack and clocks out,
ir in), the whole sign-off ran again with ``--record`` and wrote the top's
figures to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  levels       0 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lamar_sf (not signed off): 25 passed; open: ir, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
