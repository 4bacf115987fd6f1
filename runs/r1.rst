Release run r1: the first `make signoff` from a clean checkout
================================================================

Run ``r1`` is ``make signoff`` on a clean clone of commit 2fd7366 with an
empty ``build/``, started at 13:07 UTC on 2026-12-21. It is the first time
that the whole sign-off has run as one command. It was stopped by hand at
15:13, in the top's detailed route, because the top's layout had read the
wrong slice views (below). The slice's layout and the slice's sign-off
finished and stand as records; nothing after them ran.

Steps
-----

.. code-block:: text

   start slice_layout 13:07:01
   PASS  slice_layout (4422 s)
   start top_layout 14:20:43
   start slice_signoff 14:20:43
   FAIL  slice_signoff (1058 s)
   (top_layout stopped at 15:13 in detailed routing; top_signoff, views,
    flat_timing and the project's checks did not run)

The slice
---------

The slice's layout ran at 8 threads. Synthesis with the canonicalize hook
(review finding L7) gave 27,766 cells and 5,314 registers.

.. code-block:: text

   gpl: WNS 62.4 ps, TNS 0.0 ps, worst hold slack -159.1 ps
   cts: ss insertion at 5314 registers min 242.9 max 269.2 mean 256.2 ps, spread 26.3 ps
   cts: ss WNS 29.7 ps, TNS 0.0 ps, worst hold slack 25.5 ps
   grt: ss WNS 41.6 ps, TNS 0.0 ps, worst hold slack 27.2 ps
   grt: ff WNS 198.4 ps, TNS 0.0 ps, worst hold slack 9.6 ps
   route: 0 antenna violations
   route: 0 DRC markers
   eco_before: ss WNS 17.4 ps, TNS 0.0 ps, worst hold slack 7.7 ps
   eco_before: ff WNS 198.8 ps, TNS 0.0 ps, worst hold slack -2.9 ps
   eco: 41 instances changed or added, 82 nets touched
   eco: 0 DRC markers
   eco_after: ss WNS -103.6 ps, TNS -383.4 ps, worst hold slack 19.8 ps
   eco_after: ff WNS 195.2 ps, TNS 0.0 ps, worst hold slack -2.0 ps
   vt: 17 cells to SLVT for setup
   vt_after: ss WNS -47.5 ps, TNS -116.5 ps, worst hold slack 24.2 ps
   vt_after: ff WNS 205.8 ps, TNS 0.0 ps, worst hold slack 1.3 ps
   final: ss insertion at 5314 registers min 217.7 max 255.0 mean 235.1 ps, spread 37.4 ps
   final: ff insertion at 5314 registers min 145.0 max 176.1 mean 161.3 ps, spread 31.1 ps
   final: 32249 cells without taps or fill, cell area 4854.3 um2

The routed database met setup at SS by 17.4 ps on extracted parasitics and
missed hold at FF by 2.9 ps on 21 endpoints. The ECO stage mended the hold
with 16 buffers and 43 slew misses with 23 buffers and two resized cells,
41 cells in all, and then made new guides for every net by a global route
of its own and routed every net again. Setup at SS fell by 121 ps on the
new wires, to -103.6 ps, and the Vt stage brought it back to -47.5 ps. The
ECO has since kept the global route stage's guides for every net it did not
touch (run ``s10``).

The slice's sign-off (``signoff run signoff/lamar_sf_slice.toml -j 6``):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 747 s
           fail pending/*: nothing fails under the pending row lamar_sf_slice:rtl: remove the row
   OPEN  electrical   7 of 13 items passed, 164 s
           fail slew/func/SS: 163 pins over; worst _29583_/A2 0.5552 ns (at most 0.32), _29600_/A1 0.5551 ns (at most 0.32)
           fail slew/func/TT: 99 pins over; worst _29583_/A2 0.551 ns (at most 0.32), _29600_/A1 0.5509 ns (at most 0.32)
           fail slew/func/FF: 75 pins over; worst _29583_/A2 0.5644 ns (at most 0.32), _29600_/A1 0.5643 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 165 s
           fail setup/func/SS: -0.047469 ns (at least 0), u_half_low.s3_tag_equal[0]$_DFF_P_/QN to u_decide.s3_response$_SDFF_PN0_/D; 6 of 11340 endpoints miss, by 0.1165 ns in all
   SIGNOFF FAIL lamar_sf_slice (not signed off): 25 passed; failed: rtl; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed: placement, size, grid, structure, design,
macros, equiv, lvs, parasitics, corners, crossings, coverage, bench,
exceptions, constrained, clocks, sdc, routing, power, gatesim, drc, ir,
mutants, goals and record. The ``rtl`` check found every register of the
netlist traced from the layout equal to the RTL's (617 of 16,588 compare
points rest on 20,000 random cycles, as the tool notes); it failed only
because the pending row of run ``slice_s9`` no longer matched a miss. The
worst slew is on ``net2296``: a BUFx5 placement buffer at (107, 66) um
drives 24 loads around (63, 37 to 55) um, with 41.6 fF of wire on the new
route.

The top's layout
----------------

Under ``make signoff`` the top's layout read the placement-level slice
views (``build/lamar_sf_slice/abstract``) with an ideal slice clock, and
ran at 4 threads, although the script passed the routed slice's views and
8 threads. make exports ``SLICE_LEF``, ``SLICE_LIB``, ``SLICE_FAST_LIB``,
``SLICE_VIEW_CLOCK`` and ``THREADS`` to the script, and the step's own make
took them from the environment instead of deriving them from its command
line. The top's log showed it: each slice clock pin carried 1,087 fF and a
view latency of 0.0 ps, and global route read -173.4 ps at SS and -72.8 ps
of hold at FF. The run was stopped, and ``scripts/signoff_steps.sh`` now
unsets those variables; a print of make's variables under the old and new
environment shows ``SLICE_LEF`` change from the placement-level to the
final views. The top was then built on the same slice by hand, as the
fixed script does it (run ``t9``).

Runtime
-------

The slice's layout took 74 minutes at 8 threads, its ECO 25 of them, and
its sign-off 18 minutes at ``-j 6`` beside the top's layout.
