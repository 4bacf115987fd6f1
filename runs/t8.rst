Top run t8: the socket port registers on the spine's tree
=========================================================

Run ``t7`` met the limit of 350 ps at the socket port registers (331.2 ps
at most at SS), but at FF they came 69.0 ps before the spine's mean, and
sign-off's window is 55.5 ps. Their head sat at the clock pin with ten
BUFx4 delay stages. Those stages grow 1.70 times from FF to SS, while the
spine's wire-heavy trunk grows 1.40 times, so a target met at SS leaves
them early at FF.

In ``t8`` the socket head hangs on the spine's tree node one level below
the root, the one nearest to it (``flow/scripts/top_cts.tcl``, commit
d7f7360). Most of the socket registers' insertion is then the spine's own
trunk. The SS target fell from 320 to 300 ps, since routing added about
24 ps to the spine's mean in ``t7``, and no delay stage was needed. The run
started from the placement of ``t7`` (``6_place.odb``) at 4 threads in its
own clone, and was stopped in detailed routing once the release run had
started with the same change. Its figures are from the clock tree and
global route stages.

.. code-block:: text

   balance: delay stages band1 1 band0 1, slice rows 182220 2 303180 4 424140 7
   cts: ss spine registers 4285, insertion min 280.8 max 336.9 mean 312.8 ps
   cts: ss socket port registers 78, insertion min 280.8 max 289.4 mean 287.6 ps
   cts: ff spine registers 4285, insertion min 213.6 max 263.9 mean 229.5 ps
   cts: ff socket port registers 78, insertion min 213.6 max 219.1 mean 217.4 ps
   grt: ss spine registers 4285, insertion min 250.7 max 307.8 mean 294.3 ps
   grt: ss socket port registers 78, insertion min 250.7 max 263.8 mean 261.4 ps
   grt: ff spine registers 4285, insertion min 186.1 max 224.7 mean 213.6 ps
   grt: ff socket port registers 78, insertion min 186.1 max 195.8 mean 193.4 ps
   grt: ss WNS 13.8 ps, TNS 0.0 ps, worst hold slack 25.0 ps
   grt: ff WNS 165.7 ps, TNS 0.0 ps, worst hold slack 10.0 ps

.. list-table:: Socket port registers against the spine's mean
   :header-rows: 1

   * - Stage
     - ``t7`` SS
     - ``t7`` FF
     - ``t8`` SS
     - ``t8`` FF
   * - clock tree
     - -11.9
     - -49.0
     - -25.2
     - -12.1
   * - global route
     - +10.8
     - -30.6
     - -32.9
     - -20.2
   * - final (extracted)
     - -30.7
     - -62.7
     - not run
     - not run

The figures are in ps, the socket mean less the spine's mean. In ``t7`` the
spine's mean grew by 44 ps at SS and 34 ps at FF from global route to the
extracted final database, and the socket registers' by 3 ps. In ``t8`` the
socket registers share the trunk down to the node, so more of that growth
is common to both, but how much is known only from a routed run. That is
the release run's top.
