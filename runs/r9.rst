Release 1.2 candidate: run r9, `make signoff` from a clean checkout
==================================================================

Run ``r9`` is ``make signoff`` on a clean clone of commit c98da51 with an
empty ``build/``, started at 16:26:47 UTC on 2026-12-23 at the script's
pinned thread counts (layout at 8 threads, sign-off at ``-j 6``, checks at
4). It builds the clock structure of release 1.2 (plan, section "Clocks")
and the slice budgets of 60 to 150 ps at SS and 110 ps at FF. CI's own run
(13 of 13 steps) shared the machine from 17:50 to 18:08, and the slice's
sign-off with ``--record`` from 19:27.

Slice
-----

The slice's layout took 8,133 s (2 h 16 min), most of it in the detailed
route and the ECO's route:

.. code-block:: text

   hold chains: 1986 BUFx2_ASAP7_75t_SL cells at 130 inputs
   route: 0 DRC markers
   eco_before: ss WNS 19.0 ps, TNS 0.0 ps, worst hold slack 26.2 ps
   eco_before: ff WNS 282.5 ps, TNS 0.0 ps, worst hold slack -4.3 ps
   eco: 0 DRC markers
   eco_after: ss WNS 31.5 ps, TNS 0.0 ps, worst hold slack 25.4 ps
   eco_after: ff WNS 279.9 ps, TNS 0.0 ps, worst hold slack 2.4 ps
   final: 31812 cells without taps or fill, cell area 4814.6 um2
   final: ss insertion at 5314 registers min 176.2 max 221.3 mean 199.7 ps, spread 45.1 ps
   final: ff insertion at 5314 registers min 128.8 max 154.4 mean 141.4 ps, spread 25.5 ps

The slice's sign-off gave ``SIGNOFF FAIL lamar_sf_slice``: 27 checks
passed and one failed, ``record``, because the run's figures are no longer
within 2% of those recorded from release 1.1:

.. code-block:: text

   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 4814.6, recorded as 4913.4 (within 98.3)
           fail setup_slack_ns: 0.031476, recorded as 0.003309 (within 0.0222)
           fail wire_length_um: 2.9719e+05, recorded as 3.0789e+05 (within 6.16e+03)

Every other check passed, with setup +31.5 ps at SS and hold +3.3 ps at
FF. The three figures moved the way the change intends (fewer chain
cells, shorter wires, more setup slack), but a design change has to be
recorded before a release run, and it was not: the record is made from
this run's databases with ``signoff run --record`` (below), and a release
run on the commit that carries it is still needed.

Top
---

The top's layout started at 18:42:20. At the clock tree stage the socket
port registers were balanced first and the spine brought to 15 ps after
the earliest of them:

.. code-block:: text

   balance: socket round 1, 325.3/239.1 ps, earliest 322.2 ps at ss
   balance: latest band 322.2 ps, earliest socket register 322.2 ps, slices' latest registers 473.2 ps (pins 249.4 + view 223.8), spine target 337.2 ps at ss
   cts: ss spine registers 4285, insertion min 319.4 max 350.2 mean 338.5 ps
   cts: ss socket port registers 78, insertion min 319.4 max 328.7 mean 322.5 ps
   cts: ss slice registers by their views min 471.2 max 472.3 ps
   cts: ff slice registers by their views min 344.0 max 345.2 ps
   grt: ss spine registers 4285, insertion min 292.4 max 332.3 mean 320.0 ps
   grt: ss socket port registers 78, insertion min 293.0 max 298.3 mean 295.5 ps
   grt: ss u_slice0 clock pin 221.7 ps + view 223.8 ps = 445.5 ps, 125.5 ps from the spine mean
   grt: ff slice registers by their views min 319.1 max 320.9 ps, 91.4 to 93.2 ps from the spine mean

All eight slice pins are reached within 1.7 ps of each other at both
corners. By the routed slice's views the slices' latest registers land
about 125 ps after the spine's mean at SS and 92 ps at FF at global route.

Recording the slice
-------------------

The slice's sign-off ran again on ``r9``'s databases with ``--record``
(``-j 4``, 19:27 to 20:03, its own output folder), gave ``SIGNOFF PASS
lamar_sf_slice`` (27 checks) and wrote the slice's figures to
runs/signoff.csv: cell area 4,814.64 um2, setup +31.5 ps, hold +3.3 ps,
power 28.15 mW, wire length 297,189 um.

Top ECO
-------

The routed top came to the ECO at -61.4 ps at SS, on a path from the row 1
station's ``east_reg_done`` (clocked at 405.2 ps) across the spine to
``u_reg_port.read_hold[20]``, with 42 slew pins. Hold was met at both
corners (+5.1 ps at FF).

.. code-block:: text

   eco_before: ss WNS -61.4 ps, TNS -119.7 ps, worst hold slack 31.7 ps
   eco_before: ff WNS 148.4 ps, TNS 0.0 ps, worst hold slack 5.1 ps
   eco_before: 42 slew, 0 capacitance, 0 fanout violations
   eco: 97 instances changed or added, 203 nets with new guides
   eco: 0 DRC markers
   eco_after: ss WNS -10.8 ps, TNS -10.8 ps, worst hold slack 31.6 ps
   eco_after: ff WNS 147.9 ps, TNS 0.0 ps, worst hold slack 5.0 ps
   eco_after: 0 slew, 0 capacitance, 0 fanout violations
   eco: round 2 for what the last route left
   eco: wire slew, 2 nets split by 8 buffers
   eco: 44 instances changed or added, 81 nets with new guides
   eco: 0 DRC markers
   eco_after2: ss WNS -4.4 ps, TNS -7.2 ps, worst hold slack 32.5 ps
   eco_after2: ff WNS 143.1 ps, TNS 0.0 ps, worst hold slack 5.5 ps
   eco_after2: 2 slew, 0 capacitance, 0 fanout violations
   eco: round 3 for what the last route left

The second round left -4.4 ps of setup at SS and two slew pins, so the
ECO did not meet the target of two rounds. The run was stopped at 22:06 in
the third round, at the end of the working session, since neither that
round nor the top's sign-off could finish before it. The top was therefore
neither finished nor signed off, and the views, scan-shift, four-state,
share and bench steps of ``make signoff`` did not run.

Unlike release run ``r8``, hold at the slice inputs did not move between
rounds: no hold path failed before or after the first round. Each round's
took about 50 minutes, most of it in the detailed route, since every wire is laid again.

Flat timing on the second round's database
------------------------------------------

Since the top never reached its final stage, flat timing was run by hand
on the top's database and extraction after the second ECO round (the
netlist written from ``9_eco.odb``, with ``eco_after2.spef``) and the
slice's final netlist and extraction, in the four sessions of
``make flat-timing`` (3 threads each), from 22:04 to 22:12:

.. code-block:: text

   ss func  setup_wns      -4.4 setup_tns        -5.3 hold_wns      25.4 hold_tns         0.0 boundary_setup     101.5 boundary_hold      55.0 landing +71.9/+120.2 MISS
   ss shift setup_wns     337.1 setup_tns         0.0 hold_wns      25.4 hold_tns         0.0 boundary_setup    5173.4 boundary_hold      55.0 landing +71.9/+120.2 MET
   ff func  setup_wns     145.4 setup_tns         0.0 hold_wns       4.2 hold_tns         0.0 boundary_setup     351.4 boundary_hold      16.5 landing +62.1/+90.2 MET
   ff shift setup_wns     713.0 setup_tns         0.0 hold_wns       4.2 hold_tns         0.0 boundary_setup    5422.4 boundary_hold      16.5 landing +62.1/+90.2 MET

The setup miss at SS is the top's own path that the third round was
working on; every path across a slice boundary has 101.5 ps or more of
setup at SS and 16.5 ps or more of hold at FF (48.7 and 10.2 ps in
``r8``). The spine's mean is 376.7 ps at SS and 274.0 ps at FF. Against
it the slices' registers land as follows (``make landing-check`` on these
files fails, as expected, on all eight slices):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register
     - Slice mean
     - Latest register
     - Release 1.1 (``r8``), latest
   * - SS
     - +71.9 to +75.1 ps
     - +95.5 to +98.6 ps
     - +117.1 to +120.2 ps
     - +187.4 to +214.5 ps
   * - FF
     - +62.1 to +64.6 ps
     - +74.7 to +77.2 ps
     - +87.7 to +90.2 ps
     - +97.7 to +157.0 ps

The slices' means lie inside the budgets' window (60 to 150 ps at SS, at
most 110 ps at FF) in all eight placements, with 35 ps to spare at FF, so
one set of budgets holds. The 55 ps landing target is missed by 65 ps at
SS and 35 ps at FF at the latest register.

Not done in this run: the top's third ECO round and final stage, both
levels' ``--record`` for the top, the top's sign-off, the views and the
project's other checks. A release run on a commit that carries both
levels' recorded figures is the next step.
