# Lamar-SF

Lamar-SF is the snoop filter and probe controller of one 16-core cluster. It
keeps an inclusive core-valid directory of every line held in the cores'
private caches, answers probes from the other socket, and sends each probe
only to the cores that may hold the line. The design is a top level,
`lamar_sf`, with a spine of queues and row stations, and one directory slice,
`lamar_sf_slice`, with four SRAMs, hardened once and placed eight times. It is
built in ASAP7 for 900 MHz.

<img src="doc/images/lamar_sf_routed.png" width="300" alt="Routed top: eight slices in two columns with the spine between them">

The routed top of release run `r3` (399 x 485 um): eight slices beside the
spine, the west column as drawn and the east column mirrored, with the
spine's routing on M2 to M7 and the supply mesh hidden.

## Targets

**Nothing is signed off.** The figures below come from release run `r3`:
`make signoff` on a clean clone of commit 7aed70a into an empty `build/`,
started 2026-12-21 19:42 UTC, which ran every step. Two changes reached the
running clone, both stated in [runs/r3.rst](runs/r3.rst): before any stage
of the top had started, the clone was fast-forwarded to aa331f7, which
changes only the top's ECO script (the ECO of 7aed70a had been shown to
break setup, run `t10`); and the slice's sign-off ran a second time with
its pending rows rewritten for this run and `--record` (commit 637375f),
before the top's sign-off read it. The tool's verdicts:
`SIGNOFF OPEN lamar_sf_slice` (open: routing, electrical) and
`SIGNOFF OPEN lamar_sf` (28 checks pass, drc among them; open: levels, which needs the slice's own run to pass). Every miss stands in [signoff/pending](signoff/pending) with
its figure, cause and the attempts made, and the runs are recorded in
[runs/index.rst](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1111 ps at SS, 5% OCV | met at every corner: +10.7 ps at SS in the final stage; sign-off's slack check passes | `r3`, `slice_r3` |
| Core clock, top | 1111 ps at SS, 5% OCV | met at every corner: +4.5 ps at SS in the final stage; sign-off's slack check passes | `r3` |
| Hold at SS and FF | no violation | slice +3.1 ps at FF, top +4.8 ps at FF; sign-off's slack check passes at both levels | `r3` |
| Routing and DRC | no marker | slice: 5 markers at the north-east corner of SRAM `u_half_high.g_word[0]` (one an M4 short of a wire with the SRAM), so routing fails, **not met**; lvs and drc pass. Top: 0 markers, routing and lvs pass, and drc passes | `slice_r3`, `r3` |
| Clock insertion at the socket port registers | at most 350 ps, within the port window | 297.8 ps mean, 300.8 ps max at SS; the clocks check passes | `r3` |
| Slew | 320 ps | slice 93 pins over at SS (worst 423 ps), **not met**; top none | `slice_r3`, `r3` |
| Static IR drop | 1% in the slice, 2% at the top | slice passes; top 1.68% on VDD and 1.47% on VSS, each slice counted at the power of its own run | `slice_r3`, `r3` |
| Flat timing, SS and FF, both modes | no violation | met at both corners in both modes, all eight placements, extracted parasitics of both levels: setup +4.0 ps at SS, hold +3.1 ps at FF; closest boundary setup 32.6 ps at SS (`u_slice6` to `scan_out[54]`), hold 5.6 ps at FF (`scan_in[43]` into `u_slice4`) | `r3` |
| Miss latency | at most 14 cycles | 11 cycles on RTL and on the final netlists | `b2`, `r3` steps |
| Socket probes | one per cycle | 100 per 100 cycles, RTL and netlists | `b2`, `r3` steps |
| Updates to one set | one per cycle | 100 per 100 cycles | `b2` |
| Updates to different sets | one per cycle | 80 per 100 cycles, **not met** | `b2` |
| Outline | slice at most 19,400 um2, top at most 194,000 um2 | 170.208 x 113.94 um = 19,393.5 um2; 399.384 x 485.46 um = 193,884 um2 | `r3` |
| Starting utilization, slice | 54% | 54.1% of the fixed core at the floorplan stage | `r3` |
| Channels between partitions | at most 10 um | 7.02 um | `r3` |
| SLVT share | at most 35% of cells | slice 19.4%, top 13.6%, all levels 18.9% | `r3` |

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
threshold-voltage stage, and one `make signoff` from a clean checkout that
ran every step (`r3`, with the two changes above). In `r3`: setup and
hold at both levels, the socket port registers' insertion and window,
the top's slew, drop, routing, lvs and drc, the slice's drop, drc, lvs and the
`rtl` check, the hand-off views (`make views`, with the read-back of the
slice's abstract and Liberty), and the project's own checks listed under
"Building and testing" (every one passed in `r3`).

Open, with the sign-off misses each given with its figure and cause in
[signoff/pending](signoff/pending): the slice's five markers at one SRAM
corner and its 93 slew pins, which keep the slice's run open and with it
the top's levels check; the slice's clock insertion against the plan's
150 ps; the different-set update rate; and the partition budgets, which
flat timing confirms but which were not set again from it. After `r3`
the slice ECO's marker round was taken out of the flow (it took `r3`'s
three router markers to eight); a second repair round (run `s13`) found
the same 93 slew pins and was not committed.

## The slice

<img src="doc/images/lamar_sf_slice_routed.png" width="420" alt="Routed slice: four SRAMs on the south edge, the two half datapaths between them, the strip of logic above">

The routed slice on its fixed outline (run `r3`, 170 x 114 um): SRAMs on
the south edge, each half of the datapath in the channel of its SRAM pair,
and the strip above them, where every east-west wire crosses. The pictures
are drawn by `flow/scripts/layout_image.tcl` (`make pictures` on a build
folder), these two from the final databases of `r3`.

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
checks once on a bad input, where it must fail. It took 9 minutes on a
clean clone of commit 24aca79 on this machine, beside a sign-off run.

`make signoff` rebuilds both levels from a clean checkout to GDS (both
at 8 threads), builds the hand-off views (`make views`), runs `signoff
run` on the slice beside the top's layout and then on the top, and the
project's own checks on the final databases: flat timing across both
levels at SS and FF in both modes (`make flat-timing`), scan shift through
every chain (`make scan-shift`), the four-state reset simulation, the SLVT
share, the floorplan and scan targets of both levels, the clock insertion
at the socket port registers (`make socket-insertion`), and the workload
and reset tests on the final netlists (`make bench-netlist`). It takes
several hours and runs outside CI: release run `r3` took 3 hours 28 minutes (19:42 to 23:10 UTC)
(runs/r3.rst). The first, `r1`, was stopped in the top's layout, and `r2`
was stopped early for the fixes that `r3` carries.

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`,
`make model`, `make pictures`, `make pin-table`. Set `THREADS` to pin the thread count (4 by
default), since runs repeat exactly only at a fixed count.
