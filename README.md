# Lamar-SF

Lamar-SF is the snoop filter and probe controller of one 16-core cluster. It
keeps an inclusive core-valid directory of every line held in the cores'
private caches, answers probes from the other socket, and sends each probe
only to the cores that may hold the line. The design is a top level,
`lamar_sf`, with a spine of queues and row stations, and one directory slice,
`lamar_sf_slice`, with four SRAMs, hardened once and placed eight times. It is
built in ASAP7 for 900 MHz.

<img src="doc/images/lamar_sf_routed.png" width="300" alt="Routed top: eight slices in two columns with the spine between them">

The routed top of run `t9` (399 x 485 um): eight slices beside the spine,
the west column as drawn and the east column mirrored, with the spine's
routing on M2 to M7 and the supply mesh hidden.

## Targets

**Nothing is signed off.** `make signoff` has run once from a clean
checkout (run `r1`, commit 2fd7366, 2026-12-21) and was stopped in the
top's layout, which had read the wrong slice views because make's exported
variables reached the step's own make; the script has been fixed (commit
c2d3ea7) but the release has not been run again. The figures below come
from the runs that followed, each named: the slice's layout of `r1`, the
slice's ECO again on that route with the fixed ECO (`s10`), the top built
on the `r1` slice as the fixed script builds it (`t9`), their sign-off runs
(`slice_s10`, `top_t9`) and flat timing (`f6`, `f7`). The top of `t9` was
balanced against the views of the `r1` slice, not of `s10`. The tool's
verdicts, with the pending rows of this commit: `SIGNOFF OPEN lamar_sf_slice`
(open: routing, lvs, electrical) and `SIGNOFF OPEN lamar_sf` (open: ir,
electrical, levels). Every miss
stands in [signoff/pending](signoff/pending) with its figure and cause,
and the runs are recorded in [runs/index.rst](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1111 ps at SS, 5% OCV | met at every corner: +16.1 ps at SS in the final stage; sign-off's slack check finds no miss (`r1` with the old ECO: -47.5 ps) | `s10`, `slice_s10` |
| Core clock, top | 1111 ps at SS, 5% OCV | met at every corner: +9.4 ps at SS in the final stage; sign-off's slack check finds no miss | `t9`, `top_t9` |
| Hold at SS and FF | no violation | slice +2.3 ps at FF, top +4.9 ps at FF; sign-off finds no miss at either level | `s10`, `t9` |
| Routing and DRC | no marker | slice: 4 router markers, one a short, at the north-east corner of SRAM `u_half_high.g_word[0]`, so routing and lvs fail, **not met**; top: 0 markers, routing, lvs and drc pass (the deck on 392 of 1,960 windows) | `slice_s10`, `top_t9` |
| Clock insertion at the socket port registers | at most 350 ps, within the port window | 302.4 ps mean, 305.1 ps max at SS; the clocks check's window passes | `t9`, `top_t9` |
| Slew | 320 ps | slice 162 pins over at SS (worst 428 ps), top 13 (worst 379 ps), **not met** | `slice_s10`, `top_t9` |
| Static IR drop | 1% in the slice, 2% at the top | slice passes; top 2.68% on VDD and 2.23% on VSS, **not met** (the earlier pass of `top_t7` counted the block without its slices' power) | `slice_s10`, `top_t9` |
| Flat timing, SS and FF, both modes | no violation | with the `r1` slice: setup -47.5 ps at SS inside the slices (the `r1` slice's own S3 loop), every boundary met (setup 61.2 ps at SS, hold 4.8 ps at FF), FF met; with the `s10` slice: see `f7` | `f6`, `f7` |
| Miss latency | at most 14 cycles | 11 cycles on RTL and on the final netlists of the `r1` slice and `t9` | `b2`, `top_t9` steps |
| Socket probes | one per cycle | 100 per 100 cycles, RTL and netlists | `b2`, `top_t9` steps |
| Updates to one set | one per cycle | 100 per 100 cycles | `b2` |
| Updates to different sets | one per cycle | 80 per 100 cycles, **not met** | `b2` |
| Outline | slice at most 19,400 um2, top at most 194,000 um2 | 170.208 x 113.94 um = 19,393.5 um2; 399.384 x 485.46 um = 193,884 um2 | `r1`, `t9` |
| Starting utilization, slice | 54% | 54.1% of the fixed core at the floorplan stage | `r1` |
| Channels between partitions | at most 10 um | 7.02 um | `t9` |
| SLVT share | at most 35% of cells | slice 19.5%, top 13.8%, all levels 19.0% (the `r1` slice and `t9`) | `top_t9` steps |

Updates to different sets settle at four in five cycles because each one
needs five accesses of four single-port SRAMs. The plan (section
"Throughput") gives the arithmetic. Every SRAM timing figure rests on the
platform's typical-only SRAM view and is an estimate.

## What is closed and what is open

Closed, each shown by the run named: the specification and interface, the
Murphi models, the RTL of both levels at full size (frozen from commit
5c6de25, see the plan's section "RTL freeze", with the changes that layout
runs asked for since, review findings L4 and L5), the testbench with
its reference model (coverage and the mutants pass in both sign-off runs),
the constraints for both modes, the flow of both levels from RTL to GDS
with scan, clock trees, routing, ECO stages and, at the slice, a
threshold-voltage stage, setup and hold at both levels (`slice_s10`,
`top_t9`), the socket port registers' insertion and window (`top_t9`), the
`rtl` check on the routed slice (`r1`, `slice_s10`; review finding L7), the
hand-off views (`make views`, last built for `s9` and `t7`, not for `t9`),
the netlist bench, and the project's own checks of scan, reset, floorplan,
threshold-voltage share and socket insertion (all passed on the `r1` slice
and `t9`).

Open, with the sign-off misses each given with its figure and cause in
[signoff/pending](signoff/pending):
the four router markers and the short of the slice's ECO route, slew at
both levels, the top's IR drop, the levels check (no top on the `s10`
slice yet, and the `r1` slice's own run fails), flat timing on a top
built on the `s10` slice (`f7` meets it with the `t9` top, built on the
`r1` slice's views) and the partition budgets set again from it, the slice's clock insertion against the plan's 150 ps, the
different-set update rate, and one `make signoff` from a clean checkout
that runs through.

## The slice

<img src="doc/images/lamar_sf_slice_routed.png" width="420" alt="Routed slice: four SRAMs on the south edge, the two half datapaths between them, the strip of logic above">

The routed slice on its fixed outline (run `s10`, 170 x 114 um): SRAMs on
the south edge, each half of the datapath in the channel of its SRAM pair,
and the strip above them, where every east-west wire crosses. The pictures
are drawn by `flow/scripts/layout_image.tcl` (`make pictures` on a build
folder), these two from the final databases of `s10` and `t9`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification), the interface, the design review table, the models' notes |
| `rtl/` | hand-written Verilog, one module per file |
| `tb/`, `tests/cases/` | the top-level testbench, its reference model, race scenarios, the SRAM's plain-overwrite model |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `flow/` | ORFS synthesis settings, the project's own Tcl stages, constraints by mode |
| `designs/`, `signoff/` | sign-off configuration of both levels and the specification's limits |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts at `/opt/orfs/flow` with its ASAP7 platform, Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. `make model` also
needs Rumur, which it installs from Debian's package `rumur` when it is
missing.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the slice flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on each level, the
project's own checks (floorplan and scan targets, scan shift through every
chain of the slice, the four-state reset simulation), and each of those own
checks once on a bad input, where it must fail. It took 17 minutes on a
clean clone of this machine.

`make signoff` rebuilds both levels from a clean checkout to GDS (both
at 8 threads), builds the hand-off views (`make views`), runs `signoff
run` on the slice beside the top's layout and then on the top, and the
project's own checks on the final databases: flat timing across both
levels at SS and FF in both modes (`make flat-timing`), scan shift through
every chain (`make scan-shift`), the four-state reset simulation, the SLVT
share, the floorplan and scan targets of both levels, the clock insertion
at the socket port registers (`make socket-insertion`), and the workload
and reset tests on the final netlists (`make bench-netlist`). It takes
several hours and runs outside CI. Its one run so far (`r1`) was stopped in
the top's layout; the runs on record since (`s10`, `t9`, `slice_s10`,
`top_t9`, `f6`, `f7`) were made stage by stage with `make` (runs/r1.rst
says how).

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`,
`make model`, `make pictures`, `make pin-table`. Set `THREADS` to pin the thread count (4 by
default), since runs repeat exactly only at a fixed count.
