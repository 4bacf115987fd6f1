Slice clock tree and first global route, run s3
===============================================

Run ``s3`` took the placed slice of run ``s2`` through the clock tree and
stopped at global routing, because setup was far short and repair did not
converge. Detailed routing, GDS and the sign-off run were not started.

Clock tree
----------

The stock tree builder gave the clock gates a tree of their own and added
delay buffers to balance it. The stage now builds its own tree: port buffer,
root, 4 branches, 32 mid buffers and 72 leaves, with one leaf for each SRAM
on the register tree. The 62 clock gates are ICGx5 with 166 copies, so that
each drives at most 24 registers. The root sits in the strip above the
SRAMs, because from the die's centre the root net detoured round the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Own tree
   * - insertion at registers, SS (min, max, mean)
     - 293, 344, 324 ps
     - 239, 269, 254 ps
   * - SRAM clock against the registers' mean, SS
     - +10 to +20 ps
     - +1 to +19 ps
   * - worst clock slew at a register
     - 61 ps at SS
     - 61 ps at SS, 45 ps at TT
   * - hold buffers
     - 5,707
     - 1,851
   * - after repair, SS WNS, TNS, hold
     - +16.7 ps, 0, +20.8 ps
     - +24.9 ps, 0, +27.5 ps
   * - after repair, FF WNS, TNS, hold
     - +157.9 ps, 0, +11.8 ps
     - +168.4 ps, 0, +9.0 ps

The plan gives the slice's tree 150 ps. About 230 ps from the pin is what
four or five stages of buffers take at SS, with every east-west clock wire
crossing in the strip, so the budget is not met and stays open.

Global route
------------

With layer adjustments of 0.3, 0.25, 0.15 and 0.15 on M2 to M5 the router
left 804 overflows, 743 of them on M2 and M4 in the strip above SRAM 2. With
0.1, 0.15, 0.05 and 0.1 it routed with none, at 29% usage.

.. code-block:: text

   grt_routed: ss WNS -523.9 ps, TNS -78069.6 ps, worst hold slack 16.8 ps
   grt_routed: ff WNS -64.4 ps, TNS -192.4 ps, worst hold slack -21.3 ps

Resistance-aware routing, which keeps long nets off M2 and M3, took SS to
-296 ps (TNS -19 ns) and FF to +149 ps. Repair then swung between -220 and
-300 ps for 210 iterations and was stopped.

The cause is placement. 561 nets have pins on both sides of SRAMs 1 and 2.
Cells of S3 and of the join of the halves, and repair buffers on their
nets, were placed in the two channels instead of the strip above SRAMs 1
and 2, so their nets climb to the strip and come back, which the placement
estimate does not see. For example ``u_decide.s3_payload[32]`` at (61, 45) um
drives a gate at (108, 43) um through 27 fF with a 352 ps slew. The next
run places the join and S3 in the strip, as the plan has it.
