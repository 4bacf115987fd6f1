Slice placement, runs s1 and s2
===============================

Both runs took the slice from ORFS synthesis through the project's own
floorplan, grid, scan swap, global placement with chain stitching and
detailed placement (``make slice-place``, four threads).

Run ``s1`` placed the first complete RTL with a table of 16 entries and a
reset on every flop. It met timing at placement, but the slice held 31,009
cells against the plan's 23,000. Run ``s2`` followed two RTL changes: the
payload registers lost their resets, and the table was cut to 12 entries,
the legal size nearest the planned count (see the plan, section "Size and
the table").

.. list-table::
   :header-rows: 1

   * - Figure
     - s1
     - s2
   * - cells after placement
     - 31,009
     - 28,897
   * - cell area
     - 4,885 um2
     - 4,523 um2
   * - core area
     - 19,085 um2
     - 18,476 um2 (171.9 x 107.5 um)
   * - utilization at placement
     - 55.0%
     - 54.9%
   * - WNS, TNS
     - +19.0 ps, 0
     - +21.6 ps, 0
   * - threshold voltage mix (L, R, SL)
     - 30.1%, 57.3%, 12.7%
     - 31.2%, 59.4%, 9.4%

An earlier try had logic columns beside SRAMs 0 and 3. Global routing then
overflowed 1,075 times, with 55 nets crossing SRAM 0 or 3 from their read
pins to loads on the far side. SRAM 0 and SRAM 3 now stand flush with the
west and east core edges, and ``s2`` routed globally with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              491024        171342           34.89%             0 /  0 /  0
   M3              640834        204288           31.88%             0 /  0 /  0
   M4              492230         87750           17.83%             0 /  0 /  0
   M5              472840         31293            6.62%             0 /  0 /  0
   Total          2096928        494673           23.59%             0 /  0 /  0

The worst paths of ``s2`` all run from the S2 operation register to the S3
decision, 20 to 21 cells deep:

.. code-block:: text

   dpl: slack 21.6 ps, 20 cells, u_decide.s2_payload[7] -> u_decide.s3_response
   dpl: slack 22.2 ps, 21 cells, u_decide.s2_payload[2] -> u_decide.s3_chosen_select[6]
   dpl: slack 25.2 ps, 21 cells, u_decide.s2_payload[2] -> u_decide.s3_chosen_select[7]
   dpl: slack 29.0 ps, 21 cells, u_decide.s2_payload[2] -> u_decide.s3_chosen_select[1]
   dpl: slack 29.8 ps, 20 cells, u_decide.s2_payload[7] -> u_decide.s3_write

The chains are eight of 656 or 657 flops on ``clk``. The floorplan check
passes on the placed database, and failed as it should on a copy with SRAM 1
turned to face west. Not checked in these runs: the clock tree, hold with a
real clock, routing and anything after it.
