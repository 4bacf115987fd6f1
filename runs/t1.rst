First top placement, run t1
===========================

Run ``t1`` placed the top with a stand-in slice of the plan's first size
(162 x 101 um), because the slice's abstract did not exist yet. The spine's
flops were swapped for scan flops and stitched into three chains on ``clk``
and one on ``clk_reg``, which needed a limit of 1,500 flops a chain, so the
run was a trial only.

.. code-block:: text

   WNS -728.2 ps, TNS -17108.4 ps, worst hold slack 1.2 ps (SS, placement parasitics)
   spine rows: 20894.3 um2, standard cells 3433.6 um2, utilization 16.4%

Every path worse than -135 ps ended at an output port through the AND gate
that holds the port low in reset. The gate's other input was the spine's
reset, a net of about 4,300 loads. The socket input missed by 31 ps through
five levels of enable logic in front of 60 flops, and the probe and response
counters of the register engine missed by 106 and 186 ps, because their
enables came straight from the ports.

The RTL changed as a result (commit ae4ce77): each port group's gate now has
a small reset synchroniser of its own, the socket port data is taken on
every edge, the response counter's enable is registered, and the spine has
five chains on ``clk`` and one on ``clk_reg``, so that none holds more than
1,000 flops.
