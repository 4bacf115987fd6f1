Release run r8: `make signoff` from a clean checkout
====================================================

Run ``r8`` is ``make signoff`` on a clean clone of commit 922f891 with an
empty ``build/``, started at 21:27:29 UTC on 2026-12-22 at the script's
pinned thread counts (layout at 8 threads, sign-off at ``-j 6``, checks at
4). Run ``t13`` (the top at 6 threads in another clone) shared the machine
until 23:21.

One change reached the running clone, before any step read it: at
23:38:13 UTC, while the top's ECO ran and before the top's sign-off
started (00:01:52), the clone was fast-forwarded to d58708b. Between the
two commits only ``signoff/pending`` (the top's slack and electrical rows
of ``r7`` removed, since a row under which nothing fails stops the
sign-off) and documents changed (runs/t13.rst, runs/index.rst, the plan's
budgets and the integration notes); no input of any build step changed.
The slice's sign-off had already run on 922f891's pending list, whose
slice rows are the same. The release is therefore d58708b, built by
922f891's flow.

Against ``r7`` (b324e77) the run carries c66707f and 57a4c61 (the top's
global-route margin, ECO rounds until clean, wire-slew splits) and
922f891 (the slice's views with derated checks, runs/t13.rst).

Result
------

The run ended at 00:51:21 UTC on 2026-12-23 (3 h 24 min) with ``make``
exiting 0. The lines of ``scripts/signoff_steps.sh``:

.. code-block:: text

   PASS  bench_netlist (279 s)
   PASS  flat_timing (915 s)
   PASS  four_state (1 s)
   PASS  scan_shift (107 s)
   PASS  slice_floorplan (2 s)
   PASS  slice_layout (4294 s)
   PASS  slice_signoff (835 s)
   PASS  socket_insertion (23 s)
   PASS  top_floorplan (2 s)
   PASS  top_layout (4969 s)
   PASS  top_signoff (2969 s)
   PASS  views (129 s)
   PASS  vt_share (3 s)
   slice_signoff: SIGNOFF PASS lamar_sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   top_signoff: SIGNOFF PASS lamar_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 13 passed, 0 failed

Both levels are signed off, flat timing is met at SS and FF in both
modes, and every own check passes. ``lock`` is not applicable in a clone
outside the project's home; CI's lock check compares the limits.

Slice
-----

The slice repeated ``r7`` exactly: 2,617 hold-chain cells at 130 inputs,
setup -17.3 ps at SS and hold -1.5 ps at FF before the ECO, 317 slew pins
before it and 0 after, setup +3.3 ps at SS and hold +0.2 ps at FF after
it, 0 router markers. From its sign-off report:

.. code-block:: text

   slack:      setup +3.3 ps at SS (u_decide.s2_payload[0] to u_decide.s3_response), hold +0.2 ps at FF
   ir:         VDD 0.355%, VSS 0.332% (at most 1%)
   clocks:     slew 57.6 ps at TT (at most 60), port skew 14.5 ps at SS; mean insertion 230.4 ps at SS
   electrical: 0 pins over; worst 299.8 ps at SS (u_decide.s3_payload[11]/SE)
   drc:        258 rules, 0 markers; routing 0 router markers
   power:      28.16 mW with the workload's activity (22.2 mW of it the four SRAMs' model)

Its views, rewritten by ``view_derate.tcl``, reproduced all 564 model
values within 0.5 ps without derates at each corner, as in ``t13``.

Top
---

From the stages' logs:

.. code-block:: text

   cts:        ss WNS 22.7 ps, hold 28.2 ps;  ff hold 7.7 ps
   grt:        ss WNS 14.6 ps, hold 17.4 ps;  ff hold 10.1 ps
   route:      0 DRC markers
   eco_before: ss WNS 9.3 ps, hold -64.7 ps;  ff hold -44.9 ps; 26 slew
   round 1:    net2574 (63 loads up to 295.2 ps, driver 51.5 ps) split; 91 instances; 0 markers
   eco_after:  ss WNS 10.6 ps, hold 2.8 ps;   ff hold -7.3 ps;  0 slew
   round 2:    103 instances; 0 markers
   eco_after2: ss WNS 10.0 ps, hold -29.3 ps; ff hold -20.1 ps; 2 slew
   round 3:    28 instances; 0 markers
   eco_after3: ss WNS 9.3 ps, hold 22.1 ps;   ff hold 7.7 ps;   0 slew
   vt stage:   0 swaps
   final:      ss WNS 9.3 ps, hold 22.1 ps;   ff hold 7.7 ps

The ECO met everything in its third round. Its second round went
backwards: -29.3 ps at SS on ``scan_in[40]`` into ``u_slice4`` and
``scan_in[50]`` into ``u_slice5``, each through a BUFx2 input buffer that
drives about 25 fF to the slice's pin with 315 to 364 ps of slew there and
91 to 106 ps of wire delay, the pattern that ``t12`` showed on
``scan_in[50]``. The rounds converged here in three, and in ``t12`` in
four; four is the script's bound, and nothing bounds the number a route
needs. From the top's sign-off report:

.. code-block:: text

   slack:      setup +9.9 ps at SS (sock_rsp_ready to u_response.sock_rsp_data[8]), hold +7.7 ps at FF
   electrical: 0 pins over; worst 297.6 ps at SS (scan_out_buffer_3/Y)
   clocks:     slew 43.0 ps at TT; port skew 44.0 ps at SS (at most 55.6)
   ir:         VDD 1.681%, VSS 1.467% (at most 2%)
   drc:        258 rules, 0 markers; routing 0 router markers
   power:      235.0 mW

Clock arrivals from the final stage: socket port registers 301.2 ps mean
and 304.3 ps max at SS (``make socket-insertion``: limit 350 ps), spine
registers 336.7 ps mean at SS and 247.6 ps at FF. The slices' latest
registers land 187.4 to 214.5 ps after the spine's mean at SS and 97.7 to
157.0 ps at FF; slices 6 and 7 are 7.0 ps past the slice budgets' 150 ps
FF window, which the top's hold repair on the derated views takes (plan,
"Budgets").

Project's checks
----------------

.. code-block:: text

   flat timing (both levels' extracted parasitics, all eight placements):
     ss func  setup_wns   3.3 hold_wns 23.5 boundary_setup   48.7 boundary_hold 76.2 MET
     ss shift setup_wns 474.6 hold_wns 23.5 boundary_setup 5048.7 boundary_hold 76.2 MET
     ff func  setup_wns 158.3 hold_wns  0.2 boundary_setup  312.6 boundary_hold 10.2 MET
     ff shift setup_wns 781.9 hold_wns  0.2 boundary_setup 5314.5 boundary_hold 10.2 MET
   views liberty: inputs with derates +6.5 ps setup, -5.6 ps hold at clu_upd_data[8] (bound 10 ps); outputs +1.1 ps; PASS; lef PASS
   scan shift: SCAN SHIFT PASS
   vt share: slice 18.9%, top 13.7%, all levels 18.5% (at most 35%)
   bench on the netlists: 11 cycles miss latency; workload, reset_core, reset_reg, 0 errors
   floorplans, four-state, socket insertion: pass

The closest hold across a boundary is 10.2 ps at FF (``clu6_upd_data[40]``
into ``u_slice6``; ``clu7_upd_data[40]`` into ``u_slice7`` 10.3 ps), the
closest setup 48.7 ps at SS (``u_slice6``'s ``scan_out[54]`` output in the
functional mode). The flat hold of +0.2 ps at FF and setup of +3.3 ps at SS
are inside a slice, as in the slice's own sign-off.

Sign-off runs with --record
---------------------------

After the run, each level's sign-off was run once more on the same
databases with ``--record`` into its own folder
(``build/signoff/r8_slice_record`` and ``r8_top_record``), to write
``runs/signoff.csv``:

.. code-block:: text

   slice (00:51:36 to 01:05:28 UTC): SIGNOFF PASS lamar_sf_slice: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record ("16 figures were written to runs/signoff.csv, not compared";
         they equal the rows already there)
   top   (00:51:37 to 01:43:06 UTC): SIGNOFF PASS lamar_sf: 28 passed; not applicable: lock, frozen,
         antenna, rebuilt, faults, record

The top's rows of ``runs/signoff.csv`` changed to ``r8``'s figures (setup
+9.9 ps, hold +7.7 ps, cell area 3,749.07 um2, power 234.991 mW, wire
length 400,269 um).
