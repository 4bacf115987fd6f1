Lamar-SF integration
====================

``lamar_sf`` is the snoop filter of one 16-core cluster. It is delivered to
the chip as one hardened block in ASAP7 for 900 MHz. The block contains a
spine of queues and row stations and eight placements of the directory
slice ``lamar_sf_slice``, which is hardened once and holds four
``fakeram_256x128`` SRAMs. To the chip it is a single macro of 399.384 x
485.46 um with one supply pair and two clocks, and its pins are on the
north, east and west edges. Ports, message formats, resets and behaviour
are given in the interface document (Lamar-SF interface), and the reasons
behind the floorplan, the clock tree and the budgets in the plan (Lamar-SF
plan).

Outline and placement
---------------------

The block is two columns of four slices with the spine between them. Slices
0, 2, 4 and 6 form the west column from north to south and are placed as
drawn (R0). Slices 1, 3, 5 and 7 form the east column and are mirrored
about the vertical axis (MY). Slice N serves cluster-cache bank N, and its
``cluN_`` ports lie on the die edge beside it, on the west edge for even N
and on the east edge for odd N. The bank of slice N should therefore be
placed on that side of the block, level with the slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 399.384 x 485.46 um
   * - slice
     - 170.208 x 113.94 um
   * - spine, between the two columns
     - 50.328 um wide, the full height
   * - channel between two rows of slices
     - 7.02 um, against a limit of 10 um
   * - margin between the slices and the die edge
     - 4.32 um on every side
   * - pitch of the rows of slices
     - 120.96 um

The slice's outline has been fixed in its floorplan since RTL freeze, so the
die does not move with a new synthesis. These figures were read from the
routed top of run t5 and the routed slice of run s8.

Signals are routed on M2 to M7 at the top and on M2 to M5 inside the
slices. M8 and M9 carry only the supply mesh, so chip signals may cross the
block only above M9.

Pins
----

Every signal pin is a single shape at the die edge.

Inside the slice every pin is on M4, on the two short edges beside the strip
of logic above the SRAMs, because lower down those edges are SRAM. The spine
edge (east as drawn) holds the ``spn_`` ports, ``slice_id``, the test pins
and ``clk``, and the cluster edge (west as drawn) holds the ``clu_`` ports.
``clk`` is one of the spine edge's pins, at the height of the strip
(102.924 um), where the top's row tap drives the slice's clock root
directly. Up to release 1.1 it sat at the middle of the spine edge and fed
a port buffer in the strip.

A mirror about the vertical axis keeps every y coordinate. In the east
column the two edges trade places, so the spine edge faces west toward the
spine and the cluster edge faces east toward the die edge, but the pins keep
their north-to-south order. One pin order therefore serves both columns,
and the column "Edge in MY" of the slice table gives the edge as the east
column sees it.

Each ``cluN_`` pin of the block faces its slice pin on the same M4 track
across the 4.32 um margin. Its y is the slice pin's y plus the lower-left y
of the slice, which is listed under "Slice placements" below. For example,
``clu_upd_valid`` is at 111.756 um in the slice, and slice 3 stands at
246.24 um, so ``clu3_upd_valid`` is at 357.996 um on the east edge.

The socket, register, reset, test and clock pins of the block are on M5 on
the north edge, within the spine's span (174.528 to 224.856 um), with
``clk`` at its middle (199.692 um). The top's pin placer spread them by wire
length, so the bits of most buses there are interleaved with other ports.
For those buses the table gives the stretch of edge that the bus covers
instead of a bit order, and the position of each bit has to be read from
the top's database.

The tables below are written by ``make pin-table`` (``scripts/pin_table.py``)
from the final databases of both levels. This copy was read from the final
databases of release run r13 (runs/r13.rst). The pins are placed at the floorplan stage on the
fixed outline. The script
fails, and leaves the tables as they were, when a database is missing or
unreadable, when a pin has no shape or lies off the die edge, when a bus has
a missing bit, and when a port of the slice is missing from the top's view
of it or from one of the eight ``cluN_`` groups.

.. include:: pins.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Reaches
   * - ``clk``
     - 1111 ps (900 MHz)
     - 10 ns
     - everything but the register port
   * - ``clk_reg``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns
     - the register-port logic and scan chain 5

The constraints of both modes use 33 ps of setup uncertainty, 10 ps of hold
uncertainty and 5% on-chip variation on cells and wires. Both clocks are
balanced inside the block. The core clock enters at ``clk`` and its trunk
runs down the spine. The socket port registers must see at most 350 ps of
insertion from the ``clk`` pin at SS, so the chip's link layer can be
balanced against that figure, and every register on a port path must lie
within 55 ps (5% of the period) of the mean arrival.

The slice trunk is an H down the spine whose taps give every row one wire
length, so all eight slice clock pins are reached at one time (plan,
section "Clocks"). All eight slices' registers then land on one offset
after the spine's. The slice's budgets state that offset as a window of 60
to 150 ps at SS and at most 110 ps at FF (plan, section "Budgets set again
from flat timing"). The slices' registers do not land within 55 ps of the
spine's mean, which was the target; the figures are under "Figures and
their runs". The arrival measured at each slice's clock pin is given under
"Figures and their runs".

``rst_n`` and ``rst_reg_n`` are active low and may assert asynchronously.
Each is released into reset synchronisers inside the block, so the chip
need not align the release to a clock edge. ``rst_n`` is shared with the
cluster-cache banks. After its release the block needs about 270 cycles of
``clk`` before ``sock_prb_ready`` rises. How long ``rst_n`` is held
asserted, and whether a register access that meets ``rst_n`` alone is
carried out, are as that section gives (Lamar-SF interface, section
"Reset").

Port budgets
------------

Each port of the block is timed with part of the period outside it, and the
chip's logic must meet the outside part. The budgets count from the mean
clock arrival at the block's registers, not from the ideal edge at the
``clk`` pin, because the constraints take the register nearest the mean
arrival as their reference. Every input is timed from a
``BUFx4_ASAP7_75t_R`` driver and every output into 10 fF, and every
minimum delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
     - Where the outside part goes
   * - ``sock_*``
     - 722 ps (65%)
     - 389 ps
     - the link layer across the die
   * - ``cluN_*``
     - 444 ps (40%)
     - 667 ps
     - the cluster-cache bank
   * - ``reg_*``
     - 5 ns of 10 ns on ``clk_reg``
     - 5 ns
     - the register requester
   * - ``scan_*`` in functional mode
     - 111 ps
     - 1000 ps
     - nothing, since the ports carry nothing in this mode
   * - every port in scan shift
     - 4 ns of 10 ns
     - 6 ns
     - the tester

The reset inputs are timed only for their assertion, which must reach the
synchronisers within one core period (1111 ps) of the pin, and they have no
hold check.

Inside the block, each slice is timed against its own budgets, which hold
for all eight placements at once. They are the partition budgets that any
new run of the slice must meet.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Input, min / max
     - Output, min / max
   * - ``spn_*``
     - -150 / 294 ps
     - 0 / 694 ps
   * - ``clu_*``
     - -150 / 328 ps
     - 0 / 728 ps
   * - ``slice_id``, test and scan ports
     - 0 / 444 ps
     - 0 / 444 ps
   * - every port in scan shift
     - 0 / 4000 ps
     - 0 / 4000 ps

The negative minimum of the inputs is the FF offset, by which an input can
arrive before the slice's mean clock. Each slice input with a negative hold
slack at FF carries a chain of SLVT ``BUFx2`` cells at its pin, sized for
that slack and 15 ps more. The SLVT buffer was chosen because its delay
grows least from FF to SS (8.6 to 17.7 ps).

Power
-----

The block has one supply, ``VDD`` (0.7 V nominal), and the ground ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Straps
     - Role
   * - M1, M2
     - both
     - 0.018 um rails on the cell rows
     - cell supply
   * - M5
     - slice
     - 0.12 um wide, 5.4 um pitch, the height of the core
     - the slice's supply pins, with vias down to the SRAMs' M4 supply pins
   * - M5
     - top
     - 0.12 um wide, 5.418 um pitch, in the spine and the margins
     - supply of the spine's rows
   * - M6, M7
     - top
     - 0.544 um wide, 10.08 um pitch
     - landing of the via stacks from M5 to M8, with cuts 78 nm apart
   * - M6
     - top
     - one pair on each slice row, 0.544 um wide: ``VDD`` 0.6 um below the
       slices' middle height, ``VSS`` 0.6 um above it
     - feeds the middle of every slice M5 strap, joined to M5 below and M7
       above (added in commit 7aed70a, run t10)
   * - M8 (horizontal), M9 (vertical)
     - top
     - 1.6 um wide in pairs of ``VDD`` and ``VSS`` 1.6 um apart, 10.08 um
       pitch, to the die edge
     - the mesh that the bumps feed, and the block's supply pins on M9

The chip must feed the mesh from above at bumps on M9, one on every fifth
strap of each rail, 50.4 um apart in both directions, with the two rails
interleaved. Each bump is a 16 um pad that lands on its strap over that
length, which sign-off models as three points 6 um apart along the strap.
The top's sign-off configuration lists them, 80 bumps (240 points) for
``VDD`` and 63 bumps (189 points) for ``VSS``, generated by
``scripts/power_sources.tcl`` from the grid of run t5.

Inside the block, each slice is fed where the top's M6 straps cross the
slice's M5 straps of the same net and the top's via stacks land. The
slice's sign-off configuration lists these points, 352 for ``VDD`` and 384
for ``VSS``, generated from the slice's grid of run s8 and the top's grid
stage of run t10, which has the pair of M6 straps across each slice's
middle. The rows of slices are exactly twelve mesh pitches apart
(120.96 um), so every placement gets the same points. Sign-off's drop
analysis of the top takes each slice's current out of every slice M5 strap
at the strap's middle, so the pair across the middle carries most of it
(run t10).

The static drop limit of 3% of the supply is shared as 1% inside each slice
and 2% at the top, because the two drops add.

The plan estimates the block's power at about 220 mW at the typical corner
(plan, section "Power"), with 96 mW of it the SRAMs at an assumed 3 mW
each. The drop and the power measured by sign-off are given with their runs
under "Figures and their runs". No run has yet measured the power with the
workload's activity on the final layouts.

Keep-outs
---------

The four SRAMs stand flush on the south edge of the slice's core, in two
facing pairs with their pin edges toward each other, and each half of the
datapath fills the channel between the SRAMs of its pair. Every wire that
crosses the slice from east to west passes through the strip of rows above
the SRAMs, which is 25.62 um tall.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Orientation
     - Pin edge
     - x (um)
   * - 0
     - ``u_half_low.g_word[0].u_sram.u_macro``
     - MY
     - east
     - 1.080 to 17.800
   * - 1
     - ``u_half_low.g_word[1].u_sram.u_macro``
     - R0
     - west
     - 68.364 to 85.084
   * - 2
     - ``u_half_high.g_word[0].u_sram.u_macro``
     - MY
     - east
     - 85.104 to 101.824
   * - 3
     - ``u_half_high.g_word[1].u_sram.u_macro``
     - R0
     - west
     - 152.388 to 169.108

Each SRAM is 16.72 x 84.0 um and stands at y = 2.16 um, and the two
channels are 50.564 um wide (positions read from the routed slice of run
s8). The slice has these keep-outs:

- Each SRAM has a halo of 2 um on every side, and no row enters it.
- The rows are cut over a window 5 um wide beside the top corner of each
  SRAM's pin edge, from 5 um below the SRAM's top edge to 3 um above it.
  That corner is where the strip's wires turn down into the channel, and
  run s8 left 17 of its 21 router markers at that corner of SRAM 2. The cut
  was added to the floorplan after run s8; every routed slice since has it.
- Routing blockages at the top of each SRAM's pin edge, set by the
  floorplan stage: M2 and M3 from the pin edge to 0.1 um outside it, from
  1.2 um below the SRAM's top edge to 0.1 um above it (beside the top pins
  ``we_in``, ``ce_in`` and ``clk``); and M4 from 0.3 um inside the edge to
  0.3 um outside it, from 0.30 um below the top edge to 0.1 um above it,
  which leaves 108 nm above the ``clk`` pin (the kit's spacing to a wide
  shape is 72 nm). Without them every ECO route from run s10 to release run
  r3 left its markers at the north-east corner of SRAM 2; with them the
  ECO route of run s16 ended at 0 markers.
- During global placement, a partial blockage holds the strip above SRAMs
  1 and 2 (from the west edge of SRAM 1 to the east edge of SRAM 2, up to
  the top of the core) to 50% cells. The join of the two halves then
  spreads along the strip, and M2 keeps tracks for the wires that only
  pass. The legaliser reads any blockage as full, so the blockage is
  removed before legalisation and is not in the final database.

At the top, the channels of 7.02 um between the rows of slices hold no
rows, and the rows of the spine and of the two margins stop 1 um short of
the slices. The margin rows hold only the buffers of the cluster ports.

Test
----

The block has 70 scan chains on ``scan_in[69:0]`` and ``scan_out[69:0]``,
each of at most 1,000 flops. ``test_mode`` and ``scan_en`` must be held at 0
in functional use. In shift both are 1, and the tester holds both resets
inactive. ``test_mode`` bypasses the reset synchronisers, and every clock
gate is open while ``scan_en`` is high. Shift runs at up to 100 MHz on both
clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops
     - Pattern at ``scan_out``
   * - 0
     - spine
     - ``clk``
     - 853
     - inverted
   * - 1 to 4
     - spine
     - ``clk``
     - 852 each
     - as shifted in
   * - 5
     - spine, register port
     - ``clk_reg``
     - 75
     - inverted
   * - 6 + 8N and 7 + 8N
     - slice N, its chains 0 and 1
     - ``clk``
     - 661 each
     - inverted
   * - 8 + 8N to 13 + 8N
     - slice N, its chains 2 to 7
     - ``clk``
     - 660 each
     - as shifted in

The scan flop of ASAP7 has only an inverting output, so a chain returns its
pattern inverted when its length is odd. The lengths above are those of
run t5 for the spine and of run s8 for the slice. They change with the
register count of each synthesis, so they must be taken from the stitch
reports of the run that is delivered. Each level writes its report at
global placement (``scan_chains.txt`` for the slice and
``5_gpl_scan_chains.txt`` for the top, in the level's reports folder),
with the flops of each chain in order from ``scan_in``.

Views
-----

``make views`` builds every view into ``build/views/``, the slice's in
``lamar_sf_slice/`` and the block's in ``lamar_sf/``, each from its level's
final database. The flow is first brought up to date when the defaults are
used. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - layout of the block, with the slice's layout merged at its eight
       places
     - ``lamar_sf/lamar_sf.gds``
     - ``make views-top-layout``
   * - layout of the slice
     - ``lamar_sf_slice/lamar_sf_slice.gds``
     - ``make views-slice``
   * - slice abstract
     - ``lamar_sf_slice/lamar_sf_slice.lef``
     - ``make views-slice``
   * - slice Liberty at SS, TT and FF
     - ``lamar_sf_slice/lamar_sf_slice_ss.lib``, ``_tt.lib`` and ``_ff.lib``
     - ``make views-slice``
   * - netlists without and with supply pins
     - ``lamar_sf/lamar_sf.v`` and ``lamar_sf.pg.v``, and the same for the
       slice
     - ``make views-top-timing``, ``make views-slice``
   * - parasitics at SS, TT and FF
     - ``lamar_sf/lamar_sf_ss.spef``, ``_tt.spef`` and ``_ff.spef``, and the
       same for the slice
     - ``make views-top-timing``, ``make views-slice``
   * - constraints for the functional and the shift mode
     - ``lamar_sf/lamar_sf.func.sdc`` and ``lamar_sf.shift.sdc``, and the
       same for the slice
     - ``make views-top-timing``, ``make views-slice``

The slice's abstract and Liberty are those that
``make slice-abstract-final`` writes, each corner's Liberty in a session
with only that corner loaded. ASAP7 has one set of extraction rules, so the
three SPEF files of a level are the same file. The SDC files are the
committed constraints as OpenSTA writes them after reading them on the
final database at SS, so that every port delay names its reference
register. ``make views-check`` reads the slice's abstract back against its
layout and its Liberty at SS against the extracted netlist.

OpenSTA's ``write_timing_model`` sets the SDC's timing derates aside while
it times the model, so its setup and hold values are the plain difference
of the data path and the capture clock inside the slice, while the slice's
own timing and flat timing derate both (0.95 early, 1.05 late). Through an
input's hold chain and a gated clock leaf that difference reached 18.3 ps
at FF (``clu_upd_data[45]``: -42.3 ps in the model, -24.0 ps derated), and
the top cannot add it back to a check inside a block. From commit 922f891
the flow times every data input of the model once more, first without the
derates, where all 564 values must come back within 0.5 ps, and then with
them, and writes the derated values into the Liberty
(``flow/scripts/view_derate.tcl``). On run r7's slice the derates tighten
the checks by up to 20.7 ps at FF and 39.8 ps at SS, and the read-back
then differs by +6.5 and -5.6 ps with derates on both sides (run t13). The
model's clock-to-output tables are left as written: one table, the slowest
path without derate, stands for both checks, and the top derates it as a
cell delay. For hold at a receiver of a slice output the model is
therefore optimistic, by up to 22.0 ps at SS in the read-back of r13
(``scan_out[1]``); flat timing is the check that covers those paths.

The SRAM is the platform's ``fakeram_256x128``. It has only a typical
timing view and no layout, so it is an empty cell in both layouts. The chip
team must replace it with the production memory of the same pins before
tape-out.

What has not been checked
-------------------------

Both levels are signed off in release 1.2, by release run r13
(``SIGNOFF PASS`` from the sign-off command at each level; runs/r13.rst).
The views read back within their bounds, and flat timing across both
levels is met at SS and FF in both modes. The README and the pending list
give every open item with its figure, and these are the ones that matter
to integration:

- The SRAM model is typical only. Every timing figure that passes through
  an SRAM is an estimate, at every corner, and so is the SRAMs' power.
- The views contain no abstract or Liberty model of the whole block.
- The slice's Liberty carries derated setup and hold values (see above),
  but its clock-to-output tables are the slowest path without derate and
  stand for both checks; for hold at a receiver of a slice output it is
  optimistic by up to 22.0 ps at SS against the extracted netlist (read-back
  of r13). In r13
  every such path across a slice boundary has 92.3 ps of hold or more at
  FF in flat timing.
- The thinnest margins are hold at FF: +3.3 ps in the slice (an input
  into an update-queue word flop) and +5.5 ps at the top in sign-off;
  +4.2 ps in flat timing, into an SRAM of ``u_slice2``.

Figures and their runs
----------------------

Every figure is from release run r13 (runs/r13.rst; the inputs of commit
ac6e989).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - slice setup at SS
     - +31.5 ps; sign-off's slack check passes at every corner
     - r13
   * - slice hold
     - +25.4 ps at SS, +3.3 ps at FF in sign-off
     - r13
   * - slice markers, shorts, DRC
     - 0 router markers; routing, lvs and drc pass
     - r13
   * - slice slew
     - no pin over 320 ps at any corner (worst 303.3 ps at SS)
     - r13
   * - slice hold chains
     - 1,986 SLVT ``BUFx2`` cells at 130 inputs
     - r13
   * - slice clock insertion at its registers
     - mean 199.7 ps (176.2 to 221.3) at SS, mean 141.4 ps (128.8 to
       154.4) at FF, against the plan's 150 ps
     - r13
   * - slice clock slew
     - 48.4 ps at TT in sign-off (limit 60 ps)
     - r13
   * - top setup at SS
     - +10.0 ps in sign-off, +10.5 ps in the final stage; sign-off's slack
       check passes at every corner
     - r13
   * - top hold
     - +32.7 ps at SS in the final stage, +5.5 ps at FF in sign-off
     - r13
   * - top markers and slew
     - 0 markers; no pin over the slew limit (worst 255.7 ps at SS)
     - r13
   * - socket port registers, clock insertion
     - mean 335.6 ps (328.5 to 338.2) at SS, mean 246.7 ps (242.0 to
       248.8) at FF; 30.4 and 18.8 ps before the spine's mean, within the
       window of the clocks check (port skew 38.9 ps against 55.6 ps)
     - r13
   * - spine registers, clock insertion
     - mean 366.0 ps (327.2 to 377.5) at SS, mean 265.5 ps (241.8 to
       274.5) at FF
     - r13
   * - slice registers after the spine's, by the latest register
     - latest register 130.6 to 131.4 ps at SS, 98.8 to 99.5 ps at FF;
       the slices' means 109.0 to 109.7 ps at SS and 85.8 to 86.5 ps at FF
       after the spine's, inside the budgets' window of 60 to 150 ps at SS
       and at most 110 ps at FF (plan, "Budgets set again from flat
       timing"); the 55 ps landing target is missed
     - r13 (flat timing)
   * - paths across the slice boundary
     - flat, all eight places, extracted parasitics of both levels: met at
       SS and FF in both modes; closest setup 115.3 ps at SS
       (``clu7_upd_valid`` into ``u_slice7``), closest hold 15.0 ps at FF
       (``scan_in[17]`` into ``u_slice1``)
     - r13 (flat timing)
   * - static drop
     - slice 0.335% on VDD and 0.332% on VSS against 1%; top 1.681% on
       VDD and 1.466% on VSS against 2%
     - r13
   * - power with the workload's activity
     - 235.0 mW for the block in the top's sign-off, each slice counted at
       the 28.15 mW of its own run
     - r13

The clock arrival at each slice's clock pin and at the slice's latest
register (the pin's arrival plus the latest register in the slice's view),
taken from the final stage's clock report of r13. The offset is from the
mean arrival at the spine's registers.

.. list-table::
   :header-rows: 1

   * - Slice
     - Row
     - Pin at SS
     - Pin at FF
     - Latest register after the spine's mean, SS
     - The same at FF
   * - 0, 1
     - 0
     - 276.9, 276.8 ps
     - 211.4, 211.4 ps
     - 134.6, 134.6 ps
     - 102.4, 102.3 ps
   * - 2, 3
     - 1
     - 276.6, 276.4 ps
     - 211.1, 210.9 ps
     - 134.3, 134.1 ps
     - 102.0, 101.8 ps
   * - 4, 5
     - 2
     - 276.6, 276.6 ps
     - 210.9, 210.9 ps
     - 134.4, 134.4 ps
     - 101.9, 101.9 ps
   * - 6, 7
     - 3
     - 276.3, 276.4 ps
     - 210.8, 210.9 ps
     - 134.1, 134.2 ps
     - 101.7, 101.9 ps

The final stage's offsets come from the slice's view, flat timing's from
the slice's own extracted registers, so the two differ by a few
picoseconds.

The worst slack of the paths that cross each slice's boundary in the
functional mode, from the flat timing of r13 (extracted parasitics of both
levels):

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup into it at SS
     - Setup out of it at SS
     - Hold into it at FF
     - Hold out of it at FF
   * - 0, 1
     - +116.3, +115.9 ps
     - +166.1, +167.2 ps
     - +15.5, +15.0 ps
     - +99.9, +124.4 ps
   * - 2, 3
     - +116.4, +115.9 ps
     - +166.8, +167.3 ps
     - +18.6, +19.0 ps
     - +92.3, +105.2 ps
   * - 4, 5
     - +116.3, +115.8 ps
     - +166.6, +167.1 ps
     - +16.2, +17.1 ps
     - +100.4, +107.5 ps
   * - 6, 7
     - +115.6, +115.3 ps
     - +167.4, +168.1 ps
     - +19.3, +19.2 ps
     - +120.3, +130.8 ps
