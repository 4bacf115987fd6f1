Slice run s10: the ECO keeps the global route stage's guides
=============================================================

Run ``s10`` reruns the slice's ECO stage and everything after it on the
routed database of release run ``r1`` (same synthesis, placement, tree and
route, at 8 threads), with ``flow/scripts/slice_eco.tcl`` as committed in
c2d3ea7. The stage repairs as before, but each net that the repair did not
touch keeps the guides of the global route stage, which the route stage
followed; only the touched and new nets take the guides of the stage's own
global route. In ``r1`` every net took new guides, and setup at SS fell
from +17.4 ps to -103.6 ps on 41 changed cells. The run was made with
``make slice-gds slice-abstract-final THREADS=8`` in a clone holding a copy
of ``r1``'s slice build, so that the stages before the ECO were found up to
date (synthesis and the floorplan ran again and gave the same results).
The abstract stage was cut off in its last corner and its views were not
used; nothing was built on this slice.

.. code-block:: text

   eco_before: ss WNS 17.4 ps, TNS 0.0 ps, worst hold slack 7.7 ps
   eco_before: ff WNS 198.8 ps, TNS 0.0 ps, worst hold slack -2.9 ps
   eco: 41 instances changed or added, 82 nets touched
   eco: 32748 untouched nets keep the guides of the global route stage
   eco: 4 DRC markers
   eco_after: ss WNS 16.1 ps, TNS 0.0 ps, worst hold slack 26.3 ps
   eco_after: ff WNS 196.9 ps, TNS 0.0 ps, worst hold slack 2.3 ps
   vt: 0 cells to SLVT for setup
   final: ss insertion at 5314 registers min 210.3 max 256.8 mean 233.5 ps, spread 46.5 ps
   final: ff insertion at 5314 registers min 145.3 max 177.7 mean 159.0 ps, spread 32.5 ps
   final: ss WNS 16.1 ps, TNS 0.0 ps, worst hold slack 26.3 ps
   final: ff WNS 196.9 ps, TNS 0.0 ps, worst hold slack 2.3 ps
   final: 32249 cells without taps or fill, cell area 4854.3 um2

The ECO stage took about an hour at 8 threads, beside other runs, and ended
on 4 markers after 30 iterations of the router. The slice's sign-off
(``signoff run signoff/lamar_sf_slice.toml -j 4``, with the slice's rtl row
already out of the pending file):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 162 pins over; worst _38762_/A 0.4281 ns (at most 0.32), _38824_/A 0.4252 ns (at most 0.32)
           fail slew/func/TT: 79 pins over; worst _29583_/A2 0.4091 ns (at most 0.32), _29600_/A1 0.409 ns (at most 0.32)
           fail slew/func/FF: 61 pins over; worst _29583_/A2 0.4217 ns (at most 0.32), _29600_/A1 0.4217 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row lamar_sf_slice:slack: remove the row
   PASS  rtl          7 of 7 items passed
   FAIL  routing      4 of 9 items passed
           fail rules/Lef58SpacingEndOfLine/M4: 1 ...: inst:u_half_high.g_word[0].u_sram.u_macro and net4591 at 101.834 85.788 um
           fail rules/Metal_Spacing/M2: 1 ...: inst:u_half_high.g_word[0].u_sram.u_macro and net2127 at 101.832 85.941 um
           fail rules/Metal_Spacing/M4: 1 ...: inst:u_half_high.g_word[0].u_sram.u_macro and net4591 at 101.834 85.788 um
           fail rules/Short/M2: 1 ...: clk_sram_net2963 and net4680 at 101.642 88.515 um
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: clk_sram_net2963 to net4680

Setup and hold are met at every corner and in both modes: the slack check
fails only on the pending row of run ``slice_s9``. The ``rtl`` check
passes with no pending row.

Markers
-------

The four markers lie at the north-east corner of SRAM
``u_half_high.g_word[0]``, where the repeaters ``wire4594`` and
``wire4684`` of the global route stage stand beside the SRAM's clock buffer
``clk_sram2967``. Two further tries on the ECO's database, neither in the
flow: routing the four marker nets again on their own guides ended at 4
markers; giving the 285 nets with a guide within 2 um of a marker the
guides of the stage's own global route went from 2,943 markers after the
first iteration to 69 after six, and was stopped there for time.

Slew
----

The flow's own timing on the final database (OpenSTA with the stage's
extraction, SS) counts the same 162 pins as sign-off, so the two agree. On
the routed database before the ECO it counts 250 pins over, and the ECO's
``repair_design`` reported 43 nets and mended them all, yet 162 pins stay
over. One example: ``_38762_/A`` was at 455 ps behind the placement buffer
``place1884`` (BUFx5) with 42.7 fF of wire; the repair put ``wire4992``
(BUFx3) in front of it, and the pin is now at 428 ps behind 37.8 fF. The
repair judged its new nets by wire-load models (``EST-0027: no estimated
parasitics``), since the stage reads extracted parasitics, which do not
cover nets that it makes, so it took a weak buffer on a long wire for a
repair. Not yet tried: a second repair round on the new route's
extraction, or a repair that judges new nets by their placement.

Sign-off with the pending rows of this run
------------------------------------------

With the slice's pending rows rewritten for this run (routing, lvs and
electrical in, slack out), the whole sign-off ran again with
``--record`` and wrote the slice's figures to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  routing      4 of 9 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lamar_sf_slice (not signed off): 24 passed; open: routing, lvs, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
