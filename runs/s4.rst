Placement of the join above the middle SRAMs, run s4
====================================================

Run ``s4`` tried to keep the join of the two halves out of the channels, so
that the placed timing of run ``s2`` would survive global routing (run
``s3`` lost 318 ps there). The netlist is flat, so the join was taken as
every combinational cell that registers of both halves reach: 3,031 cells,
408 um2 with padding. In the placement of ``s2``, 2,421 of them sat in the
low channel. Three placements were tried on a copy of the flow, each judged
by the global route of its detailed placement before the clock tree.

.. list-table::
   :header-rows: 1

   * - Try
     - Constraint in global placement
     - Nets crossing below the strip
     - Overflow
   * - 1
     - join and the S3 registers in a region over the strip above SRAMs 1
       and 2, 40.7 x 23.5 um, 55% full, removed after global placement
     - 209 (523 before)
     - 49,011 at detailed placement, stopped
   * - 2
     - each half's own cells in a region over the lower part of its channel
     - 73 below 70 um (409 before)
     - 103 at detailed placement, 35,601 at global route after the tree
   * - 3
     - as 1, with a region 93 um wide, 24% full
     - 641
     - 21,635 at detailed placement, stopped

None routed, so the committed flow is unchanged and ``s3`` remains the best
result. Try 2 showed why: holding the halves low in their channels made the
SRAM write data and the halves' outputs run north on M5 over SRAMs 1 and 2,
and cells packed against the regions' top edges overloaded M3 between 60
and 70 um. A region built from registers named after a half also took in
the SRAMs, which the database counts as registers, and read as 306% full
until they were left out.

The next try should constrain less: only the cells of the nets that cross
below the strip in an unconstrained placement, or soft blockages over the
channels' upper rows, judged by the route of the detailed placement before
the clock tree is built.
