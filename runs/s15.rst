Slice run s15: keep-outs at the SRAM corners and a repair on global-route estimates
===================================================================================

Run ``s15`` ran the slice's ECO stage of commit cfb304f alone (openroad at
6 threads, 01:07 to 01:35 UTC on 2026-12-22, 28 minutes) on the routed
database of release run ``r3`` (``9_route.odb``, which has no keep-outs:
the stage adds them). The vt stage of commit 8555cb3 then ran on its
result.

Two changes, each at the cause that ``r3`` left:

- Routing. Every ECO route from ``s10`` to ``s14`` left its markers within
  0.7 um of the north-east corner of SRAM ``u_half_high.g_word[0]``, where
  channel 2's wires turn into the strip beside the SRAM's three top pins
  (``we_in``, ``ce_in``, ``clk``). Routing blockages now keep M2 and M3 0.1
  um off each SRAM's pin edge from 1.2 um below its top, and M4 off the
  corner (0.3 um each side of the edge, from 0.34 um below the top to 0.1
  um above it).
- Slew. Placement estimates take the straight line between pins, and the
  nets between the two channels pass round the middle SRAMs. A global
  route of every net ahead of the repair gives the repair those detours.
  On r3's route, for the twelve nets with slew pins, the global route gave
  1.4 to 2.5 times the placement estimate's capacitance (``net2296`` 24.5
  to 36.6 fF, ``_10467_`` 12.3 to 30.3 fF), the same ratio that the
  extraction had shown (1.5 to 2.4).

.. code-block:: text

   keep-outs: 12 routing blockages at the top of the SRAMs' pin edges
   eco_before: ss WNS 17.4 ps, TNS 0.0 ps, worst hold slack 7.7 ps
   eco_before: ff WNS 198.8 ps, TNS 0.0 ps, worst hold slack -2.9 ps
   eco_before: 250 slew, 0 capacitance, 0 fanout violations
   [INFO RSZ-0034] Found 179 slew violations.
   [INFO RSZ-0039] Resized 13 instances.
   [INFO RSZ-0038] Inserted 228 buffers in 177 nets.
   eco: after repair_design ss WNS 17.4 ps, 0 slew violations by the repair's parasitics
   eco: 259 instances changed or added, 467 nets touched
   eco: 4 DRC markers
   eco_after: ss WNS 8.7 ps, TNS 0.0 ps, worst hold slack 25.6 ps
   eco_after: ff WNS 201.6 ps, TNS 0.0 ps, worst hold slack 1.9 ps
   eco_after: 2 slew, 0 capacitance, 0 fanout violations

The repair inserted 228 buffers where ``r3``'s, on placement estimates,
inserted 107, and by its own parasitics left no slew pin (``r3``: 69).
After the route and extraction 2 pins stay over the limit (``r3``: 93),
both on one net that the repair had not changed. Setup at SS fell from
+10.7 ps (``r3``) to +8.7 ps and hold at FF from +3.1 to +1.9 ps.

The router ended with 4 markers, none at the SRAM corners that ``r3``
named. All four are the same marker at each of the four SRAMs: M4 spacing
between the SRAM's clock wire, which leaves the ``clk`` pin at its top
edge (y 85.752 um), and the new M4 blockage 68 nm above it. The kit's M4
rule holds a wire 72 nm off any shape wider than 25 nm, and a blockage is
such a shape:

.. code-block:: text

   violation type: Metal Spacing
       srcs: obstruction:  obstruction:  obstruction:  net:clk_sram_net2963
       bbox = (101.8000, 85.7520) - (101.8910, 85.8200) on Layer M4

Commit 7c7b1ff moves the M4 blockage to 0.30 um below the SRAM's top, 108
nm above the pin (run ``s16``).

The vt stage of 8555cb3 on this database
----------------------------------------

The vt stage now also puts the driver of each net with a pin over the slew
limit into SLVT, whose outline and pins are the same, so no wire changes.
On ``s15``'s database (4 threads):

.. code-block:: text

   vt: 0 cells to SLVT for setup
   vt: slew, 2 pins over the limit, 1 drivers to SLVT
   vt: 0 slew violations after the swaps
   vt: 0 cells slower for hold
   vt_after: ss WNS 8.7 ps, TNS 0.0 ps, worst hold slack 25.6 ps
   vt_after: ff WNS 199.0 ps, TNS 0.0 ps, worst hold slack 1.9 ps

The list of pins comes from OpenSTA's violator report, and the stage stops
when a line that names a violation does not parse or when the count read
differs from OpenSTA's own count. Fed three bad inputs by hand (a count
that differs, a line without its slack, an empty report), it failed on
each:

.. code-block:: text

   bad input (count differs): fails: slew report: 2 pins read, OpenSTA counts 3
   bad input (unparsed line): fails: slew report: unparsed line: place2164/A   320.00  335.21 (VIOLATED)
   bad input (empty report): fails: slew report: 0 pins read, OpenSTA counts 1

No sign-off run was made on ``s15``; the release run ``r4`` carries both
changes.

Run s16: the M4 blockage 108 nm above the clk pin
-------------------------------------------------

Run ``s16`` was the ECO stage of commit 8555cb3 (keep-outs of 7c7b1ff) on
the same database at 6 threads (01:45 to 02:14 UTC, 29 minutes). The
repair gave the same figures as ``s15``; the router went from 15,741
markers after its first iteration to 0 after its eighth:

.. code-block:: text

   eco: 259 instances changed or added, 467 nets touched
   eco: 0 DRC markers
   eco: 0 antenna violations
   eco_after: ss WNS 13.5 ps, TNS 0.0 ps, worst hold slack 26.5 ps
   eco_after: ff WNS 197.8 ps, TNS 0.0 ps, worst hold slack 3.1 ps
   eco_after: 2 slew, 0 capacitance, 0 fanout violations

This is the first ECO route of the slice without a marker. The two slew
pins are those of ``s15`` (``place2164/A`` and ``_46585_/A``, 335 ps
against 320), which the vt stage of 8555cb3 clears with one swap. The vt,
final and GDS stages and a sign-off run were not made on ``s16``: release
run ``r4`` carries the same commit from a clean checkout.
