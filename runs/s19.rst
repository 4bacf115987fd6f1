Runs s19 and s20: the slice's clock insertion
=============================================

The slice's registers clock about 230 ps after its clock pin at SS once
routed (release run ``r5``: 230.4 ps), against the plan's budget of
150 ps, and the hold chains at its inputs (2,617 SLVT ``BUFx2``) are the
cost of that offset (plan, "Budgets"). These runs measure what the
slice's own tree can give up without a new floorplan. Both are scratch
runs on clones of commit b324e77, whose slice flow is that of ``r6``; the
changes below were made in the clones only and are not on main.

Run s19: tree variants on one placement
---------------------------------------

``make slice-place THREADS=4`` on a clean clone (15:44 to 15:49 UTC on
2026-12-22), then the slice's clock-tree script, cut after its first
report of the built tree (``cts_tree``, placement estimates, before the
hold chains and the repair), run on that placement at 2 threads with one
change at a time. The unchanged script gave the same figures as the
clone's own ``make slice-cts`` at 4 threads.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean insertion at SS (ps)
     - At FF (ps)
     - Spread at SS (ps)
     - Worst register clock slew (ps)
   * - as built (port buffer, root, 4 branches, 32 mids, 137 leaves and
       the clock gates as leaves), LVT
     - 258.0
     - 165.2
     - 25.9
     - 60.5
   * - without the port buffer (the pin's wire drives the root)
     - 263.4
     - 166.4
     - 25.9
     - 60.5
   * - every tree cell in SLVT (same buffers and gates)
     - 223.1
     - 153.1
     - 21.8
     - 53.0
   * - SLVT, without the branch level (the root drives 32 mids)
     - 240.1
     - 177.6
     - 67.8
     - 53.1
   * - SLVT, without the mid level (branches of 16 over leaves and gates)
     - 246.4
     - 182.0
     - 65.6
     - 53.1

The path of one register, as built, at SS: the clock input's driver
22.5 ps, port buffer 39.9 ps, root 53.8 ps, branch 69.6 ps (the long
wires across the strip to the mids), mid 43.9 ps, clock gate 51.2 ps and
the leaf wire 3.8 ps. No stage is much slower than the others, so taking
one out moves its load onto the stage before it: both trees with a level
fewer came out later, with their spread two and a half times as wide.
The port buffer shields the top's driver from the wire over SRAM 3; without
it the insertion rose. Only the faster flavour took time out, 34.9 ps at
SS (13.5%) and 12.1 ps at FF.

Run s20: the SLVT tree through the flow
---------------------------------------

The same clone with every tree cell in SLVT (``ICGx5``, ``BUFx12``,
``BUFx8``, ``BUFx16f`` and ``BUFx24`` of ``slice_cts.tcl`` in their
``_SL`` flavour), ``make slice-final THREADS=4`` from the placement,
15:55:31 to 17:42:40 UTC. Against the slice of release run ``r7`` (the
same flow with the LVT tree, 8 threads), from each stage's own report:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r7`` (LVT tree)
     - ``s20`` (SLVT tree)
   * - mean insertion at SS: clock tree, global route, final
     - 256.2, 251.8, 230.4 ps
     - 223.1 (tree alone), 237.9, 221.8 ps
   * - mean insertion at FF, final
     - 156.4 ps
     - 158.7 ps
   * - worst register clock slew, final (SS)
     - 68.5 ps
     - 57.3 ps
   * - hold-chain cells
     - 2,617
     - 2,622
   * - setup at SS: global route, before the ECO, final
     - +28.8, -17.3, +3.3 ps
     - -24.5, -61.3, +5.6 ps
   * - hold at FF, final
     - +0.2 ps
     - +2.7 ps (after one hold swap in the vt stage)
   * - slew pins after the ECO and the vt stage
     - 0
     - 12

Findings:

- Once routed, the SLVT tree is only 8.6 ps earlier at SS and 2.3 ps
  later at FF, where it had been 34.9 ps earlier on placement estimates.
  Why the gain shrank was not traced (the routed tree's stage delays were
  not compared). Either way the 150 ps budget is out of reach of this tree
  in either flavour.
- The hold chains did not shrink (2,622 against 2,617). They are sized
  from the slice's functional constraints, whose input window (up to
  150 ps before the slice's mean clock at FF, plan, "Budgets") does not
  move with the slice's own insertion. A faster slice tree reduces the
  chains only once flat timing shows a smaller offset and the window is
  set again from it; the top's tree would then be balanced again as well.
- The run left 12 slew pins after its ECO, so it could not be signed off
  as it stands. The SLVT tree is not taken.

``slice_clock_insertion`` stays in ``signoff/pending`` with ``r7``'s
230.4 ps. The attempts on record: the tree as built (since ``s3``), the
tree without its port buffer, without a branch level and without a mid
level (``s19``), and in SLVT (``s19`` and ``s20``). A tree from a tap at
the middle of the strip, or a slice pin nearer the strip, was not built.
