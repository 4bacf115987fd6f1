Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the SRAM, 33 ps of
setup and 10 ps of hold uncertainty. Before the clock tree the clock is
ideal, so hold figures are only indicative. Overflow is from global routing;
router markers left after detailed routing are given beside it. For runs
after detailed routing the figures are on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells, area (um2)
     - Record
   * - ``s1``
     - slice, e2ae0e3 with 16 entries
     - detailed placement
     - +19.0
     - 0
     - +31.5
     - not run
     - 31,009, 4,885
     - `s1-s2 <s1-s2.rst>`_
   * - ``s2``
     - slice, ae4ce77
     - detailed placement
     - +21.6
     - 0
     - +18.1
     - 0
     - 28,897, 4,523
     - `s1-s2 <s1-s2.rst>`_
   * - ``s3``
     - slice, 519c02b
     - clock tree; global route stopped
     - -296.1 (route)
     - -19,297 (route)
     - +20.2 (route)
     - 0
     - 31,270
     - `s3 <s3.rst>`_
   * - ``s4``
     - slice, copy of the flow
     - detailed placement, three tries
     - +18.0 (try 2)
     - 0
     - +18.2
     - 103 to 49,011
     - 
     - `s4 <s4.rst>`_
   * - ``t1``
     - top, e2ae0e3 with a stand-in slice
     - detailed placement
     - -728.2
     - -17,108
     - +1.2
     - not run
     - 22,341 (spine)
     - `t1 <t1.rst>`_
   * - ``t2``
     - top, 6888fa0
     - detailed placement
     - +14.2
     - 0
     - +3.6
     - not run
     - 24,752 (spine), 3,633 in the spine rows
     - `t2 <t2.rst>`_
   * - ``b1``
     - both, ae4ce77
     - bench, 11 runs
     -
     -
     -
     -
     -
     - `b1-m1 <b1-m1.rst>`_
   * - ``m1``
     - top, ae4ce77
     - mutants
     -
     -
     -
     -
     -
     - `b1-m1 <b1-m1.rst>`_
   * - ``m2``, ``c1``
     - both, c51fe54
     - mutants, coverage
     -
     -
     -
     -
     -
     - `b1-m1 <b1-m1.rst>`_
   * - ``b2``
     - both, 8026513
     - bench with ``hold_slice``, coverage, mutants
     -
     -
     -
     -
     -
     - `b2 <b2.rst>`_
   * - ``s5``
     - slice, 8026513
     - global route; detailed route stopped at iteration 13
     - -231.4 (route)
     - -6,072 (route)
     - +22.5 (route)
     - 0
     - 31,363, 4,746
     - `s5 <s5.rst>`_
   * - ``t3``
     - top, 737de1e on placement-level slice views
     - extraction
     - -63.4
     - -2,729
     - -4.4 (FF)
     - 0
     - 32,647, 4,245 (spine)
     - `t3 <t3.rst>`_
   * - ``s6``
     - slice, 5c6de25
     - GDS, views, whole sign-off
     - -132.6
     - -9,179
     - -13.7
     - 0 (892 DRC markers)
     - 29,651, 4,652
     - `s6 <s6.rst>`_
   * - ``f1``
     - both, ``s6`` and ``t3``
     - flat timing, SS and FF, both modes
     - -132.6
     - -75,349
     - -97.0
     -
     - 806,835 instances
     - `f1 <f1.rst>`_
   * - ``o1``
     - both, 737de1e (``s6``, ``t3``)
     - whole sign-off of each level
     - -132.6 (slice), -157.1 (top)
     -
     - -13.7 (slice), -86.2 (top)
     -
     - slice 892 router markers, 56 DRC
     - `o1 <o1.rst>`_
   * - ``t4``
     - top, ``t3`` placement, slice views of ``s6``
     - GDS
     - +0.2
     - 0
     - -52.3 (FF)
     - 0
     - 26,988, 3,847 (spine)
     - `t4 <t4.rst>`_
   * - ``f2``
     - both, ``s6`` and ``t4``
     - flat timing, SS and FF, functional mode
     - -132.6
     - -84,535
     - -28.0 (FF)
     -
     - 
     - `f2 <f2.rst>`_
   * - ``o2``
     - slice, 737de1e with the corrected configuration
     - whole sign-off, recorded
     - -132.6
     -
     - -13.7
     -
     - 892 router markers, 56 DRC
     - `o1 <o1.rst>`_
   * - ``s7``
     - slice, floorplan of 53314c8 on the netlist of ``s6``
     - global route (trial of the fixed outline)
     - +9.3
     - 0
     - +17.7
     - 0
     - 29,387, 4,622
     - `s7 <s7.rst>`_
   * - ``o3``
     - top, 247a61a (``t4``)
     - whole sign-off, recorded
     - -0.3
     -
     - -52.7 (FF)
     -
     - 91,452 DRC markers
     - `o3 <o3.rst>`_
   * - ``s8``
     - slice, 81f3f19 (new budgets, fixed outline)
     - detailed route; ECO stopped; final by hand
     - -127.3
     - -6,543
     - +25.2 (SS), +5.2 (FF)
     - 0 (21 DRC markers)
     - 31,768, 4,848
     - `s8 <s8.rst>`_
   * - ``t5``
     - top, 40140d4 on the views of ``s8``
     - detailed route; final by hand
     - -92.9
     - -743
     - +23.2 (SS), +6.2 (FF)
     - 0 (0 DRC markers)
     - 25,524, 3,708 (spine)
     - `t5 <t5.rst>`_
   * - ``f3``
     - both, ``s8`` and ``t5``
     - flat timing, SS and FF, both modes
     - -250.5
     - -58,898
     - -40.0 (FF)
     -
     - 816,753 instances
     - `f3 <f3.rst>`_
   * - ``slice_s8``
     - slice, ``s8`` final by hand
     - sign-off, --only structure, routing, drc, lvs, slack, clocks, electrical, ir
     - -127.3
     -
     - met
     -
     - 21 router markers; drc: none in 44 windows
     - `s8 <s8.rst>`_
   * - ``s9``
     - slice, 71f768a to 7ead13b
     - final after ECO and Vt swaps, GDS, views
     - -44.7
     - -137.1
     - +17.0 (SS), -3.5 (FF)
     - 0 (0 router markers)
     - 31,904, 4,818
     - `s9 <s9.rst>`_
   * - ``slice_s9``
     - slice, ``s9``
     - whole sign-off, ``--record``
     - -44.7
     - -137.1
     - -3.5 (FF)
     -
     - routing, lvs, drc pass; rtl open
     - `s9 <s9.rst>`_
   * - ``t6``
     - top, 71f768a and b836dd3 on the early views of ``s9``
     - detailed route (stopped there)
     -
     -
     -
     - 0 (0 router markers)
     -
     - `t6 <t6.rst>`_
   * - ``t7``
     - top, b836dd3 to 7ead13b on the routed views of ``s9``
     - final after ECO, GDS
     - +10.2
     - 0
     - -30.1 (SS), -33.4 (FF)
     - 0 (0 router markers)
     - 25,631, 3,718 (spine)
     - `t6 <t6.rst>`_
   * - ``top_t7``
     - top, ``t7``
     - whole sign-off, ``--record``
     - met
     - 0
     - -34.6 (FF)
     -
     - routing, drc, lvs, macros, ir pass
     - `t6 <t6.rst>`_
   * - ``t8``
     - top, d7f7360 on the placement of ``t7``
     - global route (stopped in detailed route)
     - +13.8
     - 0
     - +10.0 (FF)
     - 0
     - 
     - `t8 <t8.rst>`_
   * - ``f4``
     - both, ``s9`` and ``t7``
     - flat timing, SS and FF, both modes
     -
     -
     -
     -
     - stopped on the script's consistency check
     - `f4 <f4.rst>`_
   * - ``f5``
     - both, ``s9`` and ``t7``
     - flat timing, SS and FF, both modes
     - -44.7
     - -1,097.0
     - -15.9 (SS), -24.3 (FF)
     -
     - boundary figures from path searches; hold misses on ``scan_in[42]`` into slice 4
     - `f5 <f5.rst>`_
   * - ``n1``
     - both, ``s9`` and ``t7``
     - workload and resets on the final netlists
     -
     -
     -
     -
     - miss latency 11 cycles, 100 probes per 100 cycles
     - `n1 <n1.rst>`_
   * - ``r1``
     - both, 2fd7366, ``make signoff`` from a clean clone
     - slice final, GDS and sign-off; top stopped in detailed route
     - -47.5 (slice)
     - -116.5 (slice)
     - +1.3 (FF, slice)
     - 0 (0 router markers, slice)
     - 32,249, 4,854 (slice)
     - `r1 <r1.rst>`_
   * - ``slice_r1``
     - slice, ``r1``
     - whole sign-off
     - -47.5
     - -116.5
     - met
     -
     - rtl passes but for its stale pending row; slack and electrical open
     - `r1 <r1.rst>`_
   * - ``s10``
     - slice, c2d3ea7 ECO on the route of ``r1``
     - final after ECO and Vt stage, GDS
     - +16.1
     - 0
     - +26.3 (SS), +2.3 (FF)
     - 4 router markers, one a short
     - 32,249, 4,854
     - `s10 <s10.rst>`_
   * - ``slice_s10``
     - slice, ``s10``
     - whole sign-off, ``--record``
     - met
     - 0
     - met
     -
     - slack, rtl, drc, ir pass; routing and lvs fail on the markers; electrical open
     - `s10 <s10.rst>`_
   * - ``t9``
     - top, 2fd7366 on the routed views of ``r1``, 8 threads
     - final after ECO, GDS
     - +9.4
     - 0
     - +19.6 (SS), +4.9 (FF)
     - 0 (0 router markers)
     - 25,520, 3,708 (spine)
     - `t9 <t9.rst>`_
   * - ``top_t9``
     - top, ``t9``
     - whole sign-off, then again with ``--record``
     - met
     - 0
     - met
     -
     - slack, clocks, routing, lvs, drc pass; ir, electrical and levels open
     - `t9 <t9.rst>`_
   * - ``f6``
     - both, slice of ``r1`` and ``t9``
     - flat timing, SS and FF, both modes
     - -47.5
     - -931.9
     - +24.2 (SS), +1.3 (FF)
     -
     - the only miss is inside the ``r1`` slice; every boundary met
     - `f6 <f6.rst>`_
   * - ``f7``
     - both, slice of ``s10`` and ``t9``
     - flat timing, SS and FF, both modes
     - +10.1
     - 0
     - +26.3 (SS), +2.3 (FF)
     -
     - met at both corners in both modes
     - `f6 <f6.rst>`_
   * - ``s11``
     - slice, 7aed70a ECO alone on the route of ``r1``, 6 threads
     - ECO stopped in its detailed route
     - +17.4 (before the route)
     - 0
     - 
     - 34 router markers after 9 iterations, at one SRAM corner
     - 
     - `s11 <s11.rst>`_
   * - ``s12``
     - slice, ECO with the untouched nets' wires kept, on the route of ``r1``
     - ECO stopped in the router's first pass
     - 
     - 
     - 
     - 1.4 million markers in the first pass
     - 
     - `s11 <s11.rst>`_
   * - ``t10``
     - top, 7aed70a grid stage and ECO alone on the databases of ``t9``
     - grid stage; ECO to extraction
     - +11.9 (after the ECO)
     - 0
     - -16.1 (SS), -2.4 (FF)
     - 0 (0 router markers)
     - drop of the slices 1.67% (VDD), 1.46% (VSS); 1 slew pin
     - `t10 <t10.rst>`_
   * - ``r3``
     - both, 7aed70a, fast-forwarded to aa331f7 before the top's stages, ``make signoff`` from a clean clone
     - every step: both levels to GDS, sign-off of both, views, flat timing, own checks
     - +10.7 (slice), +4.5 (top)
     - 0
     - +3.1 (FF, slice), +4.8 (FF, top)
     - 0; slice 8 router markers after the marker round, top 0
     - 32,333, 4,879 (slice); 25,677, 3,731 (spine)
     - `r3 <r3.rst>`_
   * - ``slice_r3``
     - slice, ``r3``
     - whole sign-off, then again with ``--record`` and rewritten rows
     - met
     - 0
     - met
     -
     - routing (5 markers) and electrical (93 slew pins) open; lvs, drc, ir, rtl, slack pass
     - `r3 <r3.rst>`_
   * - ``s13``
     - slice, ECO with a second round, on the route of ``r1``
     - ECO, second round stopped in its route
     - +11.0
     - 0
     - +25.7 (SS), +3.2 (FF)
     - 3 router markers
     - second round left the 93 slew pins
     - `s11 <s11.rst>`_
   * - ``s14``
     - slice, ECO with the repair's wire estimate at 1.8 times, on the route of ``r1``
     - ECO to extraction
     - -27.6
     - -33.5
     - +25.5 (SS), +0.3 (FF)
     - 10 router markers, at the same SRAM corner
     - 22 slew pins (r3: 93); 277 cells changed
     - `s11 <s11.rst>`_
   * - ``s15``
     - slice, cfb304f ECO (SRAM corner keep-outs, repair on global-route estimates) on the route of ``r3``; vt stage of 8555cb3
     - ECO to extraction, vt stage
     - +8.7
     - 0
     - +25.6 (SS), +1.9 (FF)
     - 4 router markers, the SRAMs' clock wires against the new M4 blockage
     - 2 slew pins after the ECO (r3: 93), 0 after the vt stage
     - `s15 <s15.rst>`_
   * - ``s16``
     - slice, 8555cb3 ECO (M4 blockage 108 nm above the clk pin) on the route of ``r3``
     - ECO to extraction
     - +13.5
     - 0
     - +26.5 (SS), +3.1 (FF)
     - 0 router markers
     - 2 slew pins, which the vt stage of ``s15`` cleared
     - `s15 <s15.rst>`_
   * - ``r4``
     - both, ``make signoff`` from clean clones of cfb304f, 7c7b1ff and 8555cb3
     - three starts, each stopped; the third after the slice's sign-off
     - +3.3 (slice)
     - 0
     - +0.2 (FF, slice)
     - 0 router markers after the route and after the ECO
     - slice 0 slew pins; sign-off FAIL only on clock slew at TT (60.9 ps, 3 pins) and the two stale rows
     - `r4 <r4.rst>`_
   * - ``s17``
     - slice, the ECO database of ``r4``, two clock gates to SLVT
     - a session on the extraction
     - +3.3
     - 0
     - +0.2 (FF)
     - 
     - worst register clock slew at SS 75.0 to 68.5 ps
     - `r4 <r4.rst>`_
   * - ``r5``
     - both, 42101b3, ``make signoff`` from a clean clone (release 1.0)
     - every step: both levels to GDS, sign-off of both, views, flat timing, own checks
     - +3.3 (slice), +5.1 (top)
     - 0
     - +0.2 (FF, slice), +3.3 (FF, top)
     - 0; 0 router markers at both levels
     - SIGNOFF PASS at both levels; own checks pass but the views' Liberty read-back (1.7 ps over its bound); 32,476, 4,913 (slice); 25,580, 3,723 (spine)
     - `r5 <r5.rst>`_
   * - ``s18``
     - slice, cf18d02 with a 165 ps FF window (``offset_ff``), 4 threads
     - to the ECO, which stopped in its hold repair (RSZ-3009)
     - -19.7 before the ECO, +7.4 in its setup repair
     - 
     - -15.6 (FF, before the ECO)
     - 
     - 2,845 hold-chain cells (2,617 at 150 ps); not finished
     - `r6 <r6.rst>`_
   * - ``r6``
     - both, cf18d02, ``make signoff`` from a clean clone
     - every step
     - +3.3 (slice), +9.9 (top)
     - 0
     - +0.2 (FF, slice), +3.5 (FF, top)
     - 0; 0 violations at both levels
     - SIGNOFF PASS lamar_sf_slice; SIGNOFF FAIL lamar_sf on electrical (1 pin, 353.8 ps at SS); views' Liberty read-back and every other own check pass
     - `r6 <r6.rst>`_
   * - ``s19``
     - slice, b324e77 placement, clock-tree variants cut after the tree (2 threads)
     - clock tree, before the hold chains
     - 
     - 
     - 
     - 
     - mean insertion at SS 258.0 ps as built, 263.4 without the port buffer, 223.1 in SLVT, 240.1 and 246.4 with a level fewer (spread 68 and 66 ps)
     - `s19 <s19.rst>`_
   * - ``s20``
     - slice, b324e77 with every clock-tree cell in SLVT, 4 threads
     - final
     - +5.6
     - 0
     - +2.7 (FF)
     - 0 markers
     - final insertion 221.8 ps at SS (r7: 230.4), 158.7 ps at FF (156.4); 2,622 hold-chain cells (2,617); 12 slew pins left; not taken
     - `s19 <s19.rst>`_
   * - ``r7``
     - both, b324e77, ``make signoff`` from a clean clone
     - every step
     - +3.3 (slice), +7.8 (top)
     - 0
     - +0.2 (FF, slice), -2.8 (FF, top)
     - 0; 0 violations at both levels
     - SIGNOFF PASS lamar_sf_slice; SIGNOFF FAIL lamar_sf on slack (hold -2.8 ps at FF, a scan shift path) and electrical (7 pins, 323.8 ps at SS, one scan-enable net); flat timing fails on the same hold path; every other own check passes
     - `r7 <r7.rst>`_
   * - ``t11``
     - top, c66707f on ``r7``'s slice (global-route repair 20% under the limits; ECO rounds until clean)
     - ECO, stopped in its third round
     - +6.2
     - 0
     - +9.1 (FF)
     - 0 markers
     - slew pins before the ECO 26 (``r7``: 230); 14 after the second round, all on the scan-enable net of ``r7``
     - `t11 <t11.rst>`_
   * - ``t12``
     - top, 57a4c61 (nets whose slew is lost in the wire split in each ECO round) on ``t11``'s route
     - GDS; sign-off ``--only slack,electrical,clocks,routing``
     - +8.6
     - 0
     - +8.0 (FF)
     - 0 markers
     - ECO converged in its fourth and last round (hold -6.0, -6.5 ps at FF after rounds 2 and 3); 0 slew pins from round 2; sign-off: slack, routing and clocks pass, every electrical item passes (the check fails only on the unused pending row)
     - `t11 <t11.rst>`_
   * - ``t13``
     - top, 922f891 (slice views with derated checks) on ``r7``'s slice, 6 threads
     - GDS; flat timing
     - +6.8
     - 0
     - +9.3 (FF)
     - 0 markers
     - ECO met everything in its third round; flat timing met at SS and FF in both modes, boundary hold 11.7 ps at FF (``t12``: -0.4 ps)
     - `t13 <t13.rst>`_
   * - ``r8``
     - both levels, 922f891 (release; d58708b from the top's sign-off on): ``make signoff`` on a clean clone
     - sign-off of both levels; every own check
     - +3.3 slice, +9.9 top
     - 0
     - +0.2 slice, +7.7 top (FF)
     - 0 markers at both levels
     - ``SIGNOFF PASS`` at both levels; flat timing met at SS and FF in both modes (boundary hold 10.2 ps at FF); 13 of 13 steps pass; the top's ECO met everything in its third round (hold -29.3 ps at SS after round 2)
     - `r8 <r8.rst>`_
   * - ``d1``, ``d2``
     - top, 1e7ab37 twice (``d1``) and with fence groups in name order twice (``d2``), on one copy of this machine's placement-level slice views, 8 threads
     - clock tree
     - -21.5 / -18.9 (``d1``), -15.5 (``d2``)
     - -172.8 / -81.6, -54.0
     - +31.4 (SS)
     - not run
     - ``d1``: the two builds part at global placement (fence groups ordered by handle addresses) and differ from detailed placement on; ``d2``: equal databases at every stage through the clock tree
     - `d1 <d1.rst>`_
   * - ``s21``, ``t14``
     - slice tree variants on 1e7ab37's placed slice; top trunk variants on that slice's global-route views (work for release 1.2, not on main)
     - clock tree
     - 
     - 
     - 
     - not run
     - slice pin at the strip without a port buffer: 201.2 / 136.5 ps mean insertion (235.5 / 157.5 as built); H trunk: four rows at 249.3 / 189.4 ps, slices still 196 ps after the spine's mean at SS by the views
     - `t14 <t14.rst>`_
   * - ``p1``
     - top placement of 1e7ab37 with ``repair_design -max_wire_length 100``
     - placement
     - +21.8 (+22.3 without)
     - 0.0
     - 
     - not run
     - 385 more buffers; no slice input net over 100 um (52 before, up to 372 um)
     - `p1 <p1.rst>`_
   * - ``t15``
     - top clock tree of the release 1.2 candidate (669ea9b, 3e29ce9, c98da51) on ``s21``'s slice views; global route with two clock layer ranges
     - global route
     - +23.0 (``t15c``, clock tree)
     - 0.0
     - +9.1 (FF)
     - not read
     - spine mean 340.1 ps, socket port registers 324.3 ps (earliest 321.3) at SS; group means fixed (each group had been measured by one register); M6 to M7 clock layers: no change at the slice pins
     - `t15 <t15.rst>`_
   * - ``r9``
     - both levels, c98da51, ``make signoff`` from a clean clone, 8 threads
     - slice signed off with ``--record``; top stopped in its third ECO round
     - +31.5 slice, -4.4 top (second ECO round)
     - 0.0
     - +3.3 slice (FF)
     - 0 markers (slice)
     - slice: SIGNOFF FAIL on ``record`` alone (figures of release 1.1), then SIGNOFF PASS with ``--record``; 1,986 chain cells a slice (2,617 in ``r8``); slice insertion 199.7 ps mean at SS (230.4); flat timing on the second round: slices' latest registers 117.1 to 120.2 ps after the spine's mean at SS and 87.7 to 90.2 ps at FF, boundary setup 101.5 ps, hold 16.5 ps
     - `r9 <r9.rst>`_
   * - ``e1``, ``e2``, ``e3``
     - the router on kept wires: the flow's small example design, and ``r10``'s routed slice with 40 scratch buffers, 4 threads
     - detailed route
     - 
     - 
     - 
     - 0 markers
     - the router takes kept wires as routed (``s12`` had seen 1.4 million markers): 32,240 of 32,292 slice nets unchanged, 1,061 s; the top's ECO now routes only the nets that a round touched; ``e3``: the repair starts from the SPEF read after a placement estimate (-312.136 ps against -316.895 ps from placement), so that is not why ``r10``'s later rounds saw no setup miss
     - `e1 <e1.rst>`_
   * - ``r10``
     - both levels, 988d42f fast-forwarded to 13930ee, 0a0e3b0 and c565ae6 while running, ``make signoff`` from a clean clone, 8 threads
     - slice signed off; top in its third ECO round when recorded
     - +31.5 slice, -8.6 top (second ECO round)
     - 0.0 slice
     - +3.3 slice (FF)
     - 0 markers (slice, top route and each ECO route)
     - slice: SIGNOFF PASS (28 checks, ``record`` included), figures equal to ``r9``; top ECO on kept wires: first try crashed the router (extraction in the session), then 26 to 28 minutes a round (``r9``: about 50), setup -8.5 and -8.6 ps at SS after rounds 1 and 2, which the later rounds' repair did not see
     - `r10 <r10.rst>`_
   * - ``r11``
     - both levels, c251d96 fast-forwarded to 5c073d7 (register engine) before the top started, top again from its vt stage at 11ce836, 8 threads
     - both levels signed off (top with ``--record``); not a release run
     - +45.8 slice, +12.4 top (sign-off)
     - 0.0
     - +3.9 slice, +5.0 top (FF)
     - 0 markers (slice, top route and ECO)
     - slice: SIGNOFF PASS (28 checks, ``record`` included), figures a little off ``r9``'s from the route on (same inputs, new machine); top: ECO met all in one round (60 instances, 117 nets on kept wires), first sign-off failed ``clocks`` on port skew (65.1 ps, gate synchronisers of slices 6 and 7), 11ce836's clock-lead swaps gave 37.1 ps and SIGNOFF PASS (28 checks); flat timing met at SS and FF in both modes, landing 121.7 to 131.9 ps at SS
     - `r11 <r11.rst>`_
   * - ``d3``
     - top, 0a77381 (flow inputs of 11ce836) on ``r11``'s slice, 8 threads
     - GDS
     - +13.0 top (final stage)
     - 0.0
     - +5.0 top (FF)
     - 0 markers
     - every top database from the floorplan to the final one equal to ``r11``'s by SHA-1, the SPEF equal but for its date, the GDS equal by layout comparison: the top's stages after the clock tree repeat on one machine
     - `r11 <r11.rst>`_
   * - ``t16``
     - top, 13e2253 (register port) on ``r11``'s slice, 8 threads
     - ECO round 2, stopped
     - -8.1 before the ECO, +8.6 after round 1
     - -14.4 before the ECO
     - -7.0 after round 1 (FF)
     - 0 markers after the route; 386 after round 1
     - 22 slew pins after the route in the spine's column; the ECO's 44 buffers there and its route stuck at 386 markers (DRT-1231 on the kept wires first); trials X1 to X3 on its database (padding, retries, driver sizing) stuck at 354 to 398
     - `t16 <t16.rst>`_
   * - ``r12``
     - both levels, 37c4d31, ``make signoff``, 8 threads
     - slice signed off; stopped in the top's route
     - +45.8 slice
     - 0.0
     - +3.9 slice (FF)
     - 0 markers (slice)
     - slice DEF equal to ``r11``'s, SIGNOFF PASS; stopped at 00:13 since its top had ``t16``'s inputs
     - `t16 <t16.rst>`_
   * - ``t17``
     - top, 4ccf0bb (global route's slew repair at 40%, ECO retries) on ``r11``'s slice, 8 threads
     - top signed off (``--record``); not a release run
     - +13.7 top (sign-off)
     - 0.0
     - +8.5 top (FF)
     - 0 markers (route and both ECO rounds)
     - 0 slew pins after the route; ECO 17 then 52 instances on kept wires; first sign-off failed ``levels`` (slice report older than the RTL change) and ``record`` (wire 462,730 um against 416,070); flat timing met at SS and FF in both modes, landing 129.0 to 136.0 ps at SS
     - `t16 <t16.rst>`_
   * - ``r13``
     - both levels, ``make signoff`` in three passes: 6419202, then 762245b and ac6e989 from the top's ECO; 8 threads
     - release 1.2: both levels signed off, 13 of 13 steps, ``make`` exit 0
     - +31.5 slice, +10.0 top (sign-off)
     - 0.0
     - +3.3 slice, +5.5 top (FF, sign-off)
     - 0 markers (both levels, route and ECO)
     - slice parted from ``r11`` at global route's repair and gave ``r9``'s figures; the top's ECO left hold at -0.3 ps on one scan input in every round, in one session (pass 1) and in sessions of their own (pass 2), mended by a delay cell in pass 3 (trials ``h1``, ``h2``); flat timing met, landing 130.6 to 131.4 ps at SS
     - `r13 <r13.rst>`_
