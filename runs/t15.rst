Top clock tree of the release 1.2 candidate, run t15
====================================================

The top's clock tree stage of the release 1.2 candidate, on the placed top
and the slice's global-route views of runs ``s21`` and ``t14``, at 2
threads. Three versions of ``top_cts.tcl`` ran on one placement:
``t15a`` at 669ea9b, ``t15b`` at 3e29ce9 (socket port registers balanced
first, spine at most 15 ps after the earliest of them) and ``t15c`` at
c98da51 (group means fixed, below).

.. list-table::
   :header-rows: 1

   * - Figure at SS / FF
     - ``t15a``
     - ``t15b``
     - ``t15c``
   * - slice clock pins, all four rows
     - 249.3 / 189.4 ps
     - 249.3 / 189.4 ps
     - 249.3 / 189.4 ps
   * - spine mean
     - 340.8 / 245.8 ps
     - 340.8 / 245.8 ps
     - 340.1 / 245.3 ps
   * - socket port registers, mean (earliest)
     - 324.3 (321.3) / 238.4 ps
     - 324.3 (321.3) / 238.4 ps
     - 324.3 (321.3) / 238.4 ps
   * - slices' registers by their views
     - 512.3 to 513.4 / 388.0 to 389.1 ps
     - the same
     - the same
   * - setup WNS at SS, hold at FF, after the stage's repair
     - 26.1 / 9.1 ps, 178 hold buffers
     - 26.1 / 9.1 ps, 178 hold buffers
     - 23.0 / 9.1 ps, 179 hold buffers

The spine's mean ends 18.8 ps after the earliest socket port register at
SS. With release run ``r5``'s growth from this stage to the final database
that gap comes to about 42 ps, inside the 55 ps window.

By the views the slices land 172 ps after the spine's mean at SS and
143 ps at FF. The views' latest-register latency is 35 to 38 ps above the
slice's own global-route report (run ``t14``), and the slice's mean is
18 ps (SS) and 12 ps (FF) below its latest register, so the slice's mean
lands about 119 ps after the spine's at SS and 93 ps at FF on these
estimates.

Group means
-----------

``group_arrivals`` appended corner and time pairs to one list a group and
then read that list as a dictionary, which keeps only the last pair. Each
group's "mean" was therefore the arrival of one register, the last one
that the timer listed. The delay stages of every release up to 1.1 were
chosen on those single registers. With the fix (``t15c``) the socket port
registers read 294.3 ps mean and 291.2 ps earliest before their stage,
against 296.7 ps for the one register in ``t15b``. The stages chosen
changed in one group (``band1``, one stage instead of two), and the
spine's mean moved by 0.7 ps.

Global route and the clock layers
---------------------------------

``t15c``'s tree was routed globally twice at 2 threads, as the flow does
(clock nets on M4 to M7) and with ``set_routing_layers -clock M6-M7``, and
timed on the global route's parasitics:

.. code-block:: text

   clock layers   slice pins SS / FF           spine mean SS / FF   socket mean SS
   M4-M7          215.5 to 217.2 / 158.6 to 160.4   315.0 / 223.5        290.5 ps
   M6-M7          215.4 to 217.1 / 158.5 to 160.3   315.3 / 223.9        290.3 ps

The narrower layer range changed the slice pins by 0.1 ps, so it is not
taken. On the global route's parasitics every arrival is lower than on the
placement estimates (the slice pins by 32 ps, the spine's mean by 25 ps at
SS). By the views the slices land 164 to 166 ps after the spine's mean at
SS and 134 to 136 ps at FF; by the slice's mean (210.1 and 149.0 ps, run
``s21``) about 111 ps and 85 ps. Both trial scripts stopped afterwards on a
wrong argument to a wire-length report, after the figures above.
