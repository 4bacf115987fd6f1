Release run r4: `make signoff`, stopped after the slice's sign-off
=================================================================

Run ``r4`` is ``make signoff`` from clean clones of ``main`` into an empty
``build/`` at the script's pinned thread counts (layout at 8 threads,
sign-off at ``-j 6``), on 2026-12-22. It was started three times, each
time from a new clone, and each start was stopped by hand; release run
``r5`` is the whole run that followed. Nothing of ``r4`` is used for the
targets, but its slice decided the last two changes.

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - Stopped
     - Why
   * - 01:07:45
     - cfb304f
     - 01:37, in the slice's detailed route
     - run ``s15`` showed the new M4 blockage 68 nm above each SRAM's
       ``clk`` pin, where the kit asks for 72 nm (commit 7c7b1ff)
   * - 01:37:20
     - 7c7b1ff
     - 01:43, in synthesis
     - the vt stage's slew swap of run ``s15`` was committed (8555cb3), and
       a restart cost six minutes
   * - 01:43:41
     - 8555cb3
     - 03:09, after the slice's sign-off, 15 minutes into the top's layout
     - the slice's sign-off failed on clock slew at TT (below)

The slice of the third start
----------------------------

The slice took 71 minutes to its views (``slice_layout`` PASS, 4,276 s):
synthesis 27,766 cells as before, global route +28.8 ps at SS, detailed
route 02:00 to 02:25 with 0 markers, and the ECO 02:25 to 02:50:

.. code-block:: text

   eco_before: ss WNS -17.3 ps, TNS -17.3 ps, worst hold slack 16.7 ps
   eco_before: ff WNS 207.3 ps, TNS 0.0 ps, worst hold slack -1.5 ps
   eco_before: 317 slew, 0 capacitance, 0 fanout violations
   eco: after repair_design ss WNS -17.3 ps, 8 slew violations by the repair's parasitics
   eco: 322 instances changed or added, 587 nets touched
   eco: 0 DRC markers
   eco_after: ss WNS 3.3 ps, TNS 0.0 ps, worst hold slack 19.6 ps
   eco_after: ff WNS 211.9 ps, TNS 0.0 ps, worst hold slack 0.2 ps
   eco_after: 0 slew, 0 capacitance, 0 fanout violations
   vt: slew, 0 pins over the limit, 0 drivers to SLVT
   final: ss insertion at 5314 registers min 214.8 max 249.8 mean 230.4 ps, spread 35.0 ps
   final: worst clock slew at a register 75.0 ps (u_issue.u_updates.g_entry[3].word_q[0]$_DFF_P_/CLK)

The slice's sign-off (``signoff run signoff/lamar_sf_slice.toml -j 6``,
02:54:57 to about 03:09) ran with the pending rows of commit 8555cb3,
which still named routing and electrical:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 80 s
           fail pending/*: nothing fails under the pending row lamar_sf_slice:electrical: remove the row
   FAIL  clocks       8 of 10 items passed, 299 s
           fail slew/func/TT: 60.895 ps (at most 60), u_issue.u_updates.g_entry[3].word_q[0]$_DFF_P_/CLK; 3 of 5314 pins over
           fail slew/shift/TT: 60.895 ps (at most 60), u_issue.u_updates.g_entry[3].word_q[0]$_DFF_P_/CLK; 3 of 5314 pins over
   FAIL  routing      6 of 7 items passed, 716 s
           fail pending/*: nothing fails under the pending row lamar_sf_slice:routing: remove the row
   PASS  drc          3 of 3 items passed, 756 s
   PASS  ir           2 of 2 items passed, 856 s
   figures: ... cell_area_um2=4913.4 wire_length_um=3.0789e+05 power_mw=28.164 period_ns=1.111
            setup_slack_ns=0.003309 hold_slack_ns=0.000202 timed_endpoints=22930
   SIGNOFF FAIL lamar_sf_slice (not signed off): 25 passed; failed: routing, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing and electrical had nothing left to judge: the slice's routing and
slew were clean for the first time. The one miss was clock slew at TT, 0.9
ps over on 3 of the 22 registers behind the clock gate
``u_issue.u_updates.g_entry[3].u_gate.u_icg_clone1`` (ICGx5 in LVT). The
tree and the ECO judge the clock at SS and FF only.

Run s17: SLVT clock drivers on the same wires
---------------------------------------------

Run ``s17`` read the slice's ECO database of ``r4`` with its extraction
(openroad at 4 threads, not a stage) and listed the register clock pins
over 65 ps at SS: 18 pins, behind two clock gates (``g_entry[3]``, up to
75.0 ps, and ``g_entry[1]``, up to 66.7 ps). With both gates in SLVT, on
the same outline and wires:

.. code-block:: text

   vt: clock slew, 18 register clock pins over 65 ps at SS, 2 clock drivers to SLVT
   after: ss WNS 3.3 ps, TNS 0.0 ps, worst hold slack 18.7 ps
   after: ff WNS 210.2 ps, TNS 0.0 ps, worst hold slack 0.2 ps
   afterslew u_issue.u_updates.g_entry[3].word_q[0]$_DFF_P_/CLK 68.482323
   afterslew u_issue.u_updates.g_entry[1].word_q[2]$_DFF_P_/CLK 59.784641

The worst pin went from 75.0 to 68.5 ps at SS. At the ratio of TT to SS
that ``r4`` showed at that pin (60.9 to 75.0), that is about 55.6 ps at
TT, which is an estimate: this session does not load TT, and sign-off's
run on ``r5`` measures it. Commit a681d0b puts the swap into the vt stage
at 65 ps at SS. Commits 3dd0c17 and 42101b3 take the slice's routing and
electrical rows and the top's levels row out of ``signoff/pending``, for
``r5``.
