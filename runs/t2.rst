Top placement on the slice's abstract, run t2
=============================================

Run ``t2`` placed the top with the slice's placement-level abstract (LEF and
SS Liberty written from run ``s2``) in its eight sites, on commit 6888fa0.
The die is 407.16 x 476.82 um: two columns of 174.10 um slices, a spine of
50.33 um, margins of 4.32 um and channels of 7.02 um between the rows. The
slice is 111.78 um tall, and only channels of 4.86 or 7.02 um keep every
slice on both the row grid and the M4 tracks, so the plan's 6.75 um became
7.02 um.

.. list-table::
   :header-rows: 1

   * - Try
     - WNS
     - TNS
     - Hold
   * - first placement with the real abstract
     - -108.0 ps
     - -2,020 ps
     - -2.5 ps
   * - final
     - +14.2 ps
     - 0
     - +3.6 ps

The first try lost 108 ps on the socket response path. The placer had
pulled the socket response queue and its port register to the middle of the
spine, about 230 um from the pins. A region in the top 20 um of the spine now
holds the socket port registers, the socket response queue, the socket gate
and the port buffers, and each slice's output-gate synchroniser sits in a
region in the margin beside its cluster pins. Synthesis had also merged the
eight output-gate synchronisers into one and the four row stations' slice
resets into one, because they are equal registers. A keep attribute now
holds them apart.

.. code-block:: text

   WNS 14.2 ps, TNS 0.0 ps, worst hold slack 3.6 ps (SS, placement parasitics)
   spine rows: 22966.8 um2, standard cells 3632.8 um2, utilization 15.8%
      14.2 ps   8 cells  sock_rsp_ready -> u_response.sock_rsp_data[10]/D
      15.0 ps   8 cells  sock_rsp_ready -> u_response.sock_rsp_data[6]/D
      17.8 ps   8 cells  sock_rsp_ready -> u_response.sock_rsp_data[15]/D

The spine's chains hold 853, 852, 852, 852 and 852 flops on ``clk`` and 75
on ``clk_reg``. ``signoff run --early`` on the placed top failed once on 16
unconstrained endpoints, ``clu*_prb_data[63:62]``, which the slice drives as
constants. The top's SDC now states them by case analysis, and the early run
passes.

Not checked: the clock tree, hold with a real clock, and about 30 repeaters
on nets across the slices that exceed the maximum slew after the last
detailed placement. Rows 1 and 3 of the row stations drift north of their
slices; a region for each row made detailed placement fail, so it was taken
out.
