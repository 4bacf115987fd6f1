# Lamar-SF

Lamar-SF is the snoop filter and probe controller of one 16-core cluster. It
keeps an inclusive core-valid directory of every line held in the cores'
private caches, answers probes from the other socket, and sends each probe
only to the cores that may hold the line. The design is a top level,
`lamar_sf`, with a spine of queues and row stations, and one directory slice,
`lamar_sf_slice`, with four SRAMs, hardened once and placed eight times. It is
built in ASAP7 for 900 MHz.

<img src="doc/images/lamar_sf_routed.png" width="300" alt="Routed top: eight slices in two columns with the spine between them">

The routed top on the fixed slice outline (run `t7`, 399 x 485 um): eight
slices beside the spine, the west column as drawn and the east column
mirrored, with the spine's routing on M2 to M7 and the supply mesh hidden.

## Targets

**Nothing is signed off.** The last whole sign-off runs are `slice_s9` on
the slice of run `s9` and `top_t7` on the top of run `t7`, both at commit
7ead13b and both with `--record`. Each level was built stage by stage with
`make`, not by one `make signoff`, which has never been run as one command.
Every miss stands in [signoff/pending](signoff/pending) with its figure and
cause, and the runs are recorded in [runs/index.rst](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1111 ps at SS, 5% OCV | -44.7 ps at SS, 9 of 11,288 endpoints (the S3 decision loop), **not met** | `s9`, `slice_s9` |
| Core clock, top | 1111 ps at SS, 5% OCV | met at every corner (+10.2 ps at SS in the final stage) | `t7`, `top_t7` |
| Hold at SS and FF | no violation | slice -3.5 ps at FF on 6 scan-shift endpoints; top -34.6 ps at FF on one scan input into slice 4; **not met** | `slice_s9`, `top_t7` |
| Routing and DRC | no marker | slice: 0 router markers, routing, drc and lvs pass; top: 0 router markers, routing, drc and lvs pass | `slice_s9`, `top_t7` |
| Clock insertion at the socket port registers | at most 350 ps | 328.1 ps mean, 331.2 ps max at SS; at FF they come 69 ps before the spine's mean, outside the 55 ps window, **not met** | `t7`, `top_t7` |
| Slew | 320 ps | slice 214 pins over at SS (worst 482 ps), top 22 (worst 372 ps), **not met** | `slice_s9`, `top_t7` |
| Static IR drop | 1% in the slice, 2% at the top | both pass (the top's VSS drop of 3.33% in `o3` is gone with three points a bump) | `slice_s9`, `top_t7` |
| Miss latency | at most 14 cycles | 11 cycles on RTL and on the final netlists of `s9` and `t7` | `b2`, `n1` |
| Socket probes | one per cycle | 100 per 100 cycles, RTL and netlists | `b2`, `n1` |
| Updates to one set | one per cycle | 100 per 100 cycles | `b2` |
| Updates to different sets | one per cycle | 80 per 100 cycles, **not met** | `b2` |
| Outline | slice at most 19,400 um2, top at most 194,000 um2 | 170.208 x 113.94 um = 19,393.5 um2; 399.384 x 485.46 um = 193,884 um2 | `s9`, `t7` |
| Starting utilization, slice | 54% | 53.9% of the fixed core at the floorplan stage | `s9` |
| Channels between partitions | at most 10 um | 7.02 um | `t7` |
| SLVT share | at most 35% of cells | slice 19.8% (2,794 of its 6,287 SLVT cells are hold chains), top 13.7%, all levels 19.2% | `s9`, `t7` |

Updates to different sets settle at four in five cycles because each one
needs five accesses of four single-port SRAMs. The plan (section
"Throughput") gives the arithmetic. Every SRAM timing figure rests on the
platform's typical-only SRAM view and is an estimate.

## What is closed and what is open

Closed, each shown by the run named: the specification and interface, the
Murphi models, the RTL of both levels at full size (frozen from commit
5c6de25, see the plan's section "RTL freeze", with the changes that layout
runs asked for since, review findings L4 and L5), the testbench with
its reference model (12 runs, coverage and 30 of 30 mutants caught at each
level, in both whole sign-off runs), the constraints for both modes, the
flow of both levels from RTL to GDS with scan, clock trees, routing, an ECO
stage and, at the slice, a threshold-voltage stage (runs `s9` and `t7`),
the hand-off views (`make views`), the netlist bench (`make bench-netlist`),
and the project's own checks of scan, reset, floorplan, threshold-voltage
share and socket insertion.

Open, each with its figure and cause in [signoff/pending](signoff/pending):
setup at SS in the slice's S3 decision loop, the hold misses of both levels
left by their ECOs, slew at both levels, the socket port registers' window
at FF, flat timing, the slice's clock insertion against the plan's 150 ps,
the different-set update rate, and one `make signoff` from a clean
checkout. The ECO stages reroute every net, so their own repair does not
survive the new wires; that is open too.

## The slice

<img src="doc/images/lamar_sf_slice_routed.png" width="420" alt="Routed slice: four SRAMs on the south edge, the two half datapaths between them, the strip of logic above">

The routed slice on its fixed outline (run `s9`, 170 x 114 um): SRAMs on
the south edge, each half of the datapath in the channel of its SRAM pair,
and the strip above them, where every east-west wire crosses. The pictures
are made by `make pictures` with `flow/scripts/layout_image.tcl`, these two
from the final databases of `s9` and `t7`.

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
several hours and runs outside CI. It has not yet been run as one command:
the runs on record (`s9`, `t7` and their sign-off runs `slice_s9` and
`top_t7`) were run stage by stage with `make`.

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`,
`make model`, `make pictures`, `make pin-table`. Set `THREADS` to pin the thread count (4 by
default), since runs repeat exactly only at a fixed count.
