# Lamar-SF

Lamar-SF is the snoop filter and probe controller of one 16-core cluster. It
keeps an inclusive core-valid directory of every line held in the cores'
private caches, answers probes from the other socket, and sends each probe
only to the cores that may hold the line. The design is a top level,
`lamar_sf`, with a spine of queues and row stations, and one directory slice,
`lamar_sf_slice`, with four SRAMs, hardened once and placed eight times. It is
built in ASAP7 for 900 MHz.

<img src="doc/images/lamar_sf_routed.png" width="300" alt="Routed top: eight slices in two columns with the spine between them">

The routed top of release run `r5` (399 x 485 um): eight slices beside the
spine, the west column as drawn and the east column mirrored, with the
spine's routing on M2 to M7 and the supply mesh hidden.

## Release 1.0

Release 1.0 is commit 42101b3, which release run `r5` built: `make
signoff` on a clean clone into an empty `build/`, started 2026-12-22 03:09
UTC at pinned thread counts, with no file of the checkout changed while it
ran ([runs/r5.rst](runs/r5.rst); a `make -B pictures` run by hand in the
clone rewrote intermediate databases of both levels after the steps had
read them, which the record states). The tool's verdicts:
`SIGNOFF PASS lamar_sf_slice` (28 checks pass) and
`SIGNOFF PASS lamar_sf` (29 checks pass, levels among them): both
levels are signed off. One of the project's own checks failed in that run: the
read-back of the slice's Liberty against its extracted netlist (`make
views`), by 1.7 ps over its 15 ps bound at one input.

After the release, commit cf18d02 writes the slice's timing views with no
driving cell on any port and tightens the read-back's bound to 10 ps.
Release run `r6` ([runs/r6.rst](runs/r6.rst)), `make signoff` on a clean
clone of cf18d02 (2026-12-22, 09:51 to 12:42 UTC), passed the read-back
(+6.2 ps at most) and every other own check, and gave `SIGNOFF PASS
lamar_sf_slice`, but `SIGNOFF FAIL lamar_sf` on the electrical check: one
pin at 353.8 ps against 320 ps at SS, left by the top ECO's second hold
round, which the new views made necessary.

Commit b324e77 added a top vt stage after the ECO (drivers of pins over
the slew limit to SLVT on the routed wires). Release run `r7`
([runs/r7.rst](runs/r7.rst)), `make signoff` on a clean clone of b324e77
(2026-12-22, 15:40 to 18:43 UTC), gave `SIGNOFF PASS lamar_sf_slice`
again and `SIGNOFF FAIL lamar_sf` on slack (hold -2.8 ps at FF on a scan
shift path) and electrical (7 pins up to 323.8 ps at SS, all on one
scan-enable net whose slew is lost in its wire, which no flavour swap
mends). Flat timing failed on the same hold path; every other own check
passed. The top's route in `r7` was not the one of `r6` although the
stages before the ECO had the same inputs; why was not traced.

Two commits after `r7` change the top's flow, tried on `r7`'s slice in
runs `t11` and `t12` ([runs/t11.rst](runs/t11.rst)), neither a clean
`make signoff`: c66707f (repair at global route 20% under the slew and
capacitance limits, which took the slew pins after routing from 230 to
26, and ECO rounds until a route's extraction is clean, up to four) and
57a4c61 (each round splits nets whose slew is lost in the wire, which
ended the slew misses). In `t12` the ECO met setup, hold and slew only in
its fourth and last round (hold at FF -6.0 and -6.5 ps after the second
and third): each round routes every net again, and the hold of inputs
that reach the slices over long wires moves by more than the rounds'
margin. `signoff run --only slack,electrical,clocks,routing` on `t12`'s
final database passed slack (setup +9.0 ps, hold +8.4 ps), clocks,
routing and every electrical item; its other checks were not run. Flat
timing on `t12` missed hold by 0.4 ps at FF on two cluster inputs of the
southern slices, the budgets item below.

So main after 1.0 is not signed off at the top; release 1.0 stays
42101b3, and the figures below stay `r5`'s. The misses stand in
[signoff/pending](signoff/pending) with the other open own items (the
slice's clock insertion against the plan's 150 ps, and the different-set
update rate).

## Targets

The figures below come from release run `r5` unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1111 ps at SS, 5% OCV | met at every corner: +3.3 ps at SS; sign-off's slack check passes | `r5` |
| Core clock, top | 1111 ps at SS, 5% OCV | met at every corner: +5.1 ps at SS in the final stage; sign-off's slack check passes | `r5` |
| Hold at SS and FF | no violation | slice +0.2 ps at FF (into an SRAM's write data, on its typical-only view), top +3.3 ps at FF; sign-off's slack check passes at both levels | `r5` |
| Routing and DRC | no marker | slice: 0 router markers after the route and after the ECO, routing, drc and lvs pass. Top: 0 markers; routing, drc (258 rules, 0 markers) and lvs pass | `r5` |
| Clock slew | 60 ps at TT | slice 57.6 ps; the clocks check passes at both levels | `r5` |
| Clock insertion at the socket port registers | at most 350 ps, within the port window | 295.2 ps mean, 298.1 ps max at SS; the clocks check passes | `r5` |
| Slew | 320 ps | no pin over at either level; the electrical check passes at both | `r5` |
| Static IR drop | 1% in the slice, 2% at the top | slice 0.355% on VDD and 0.332% on VSS; top 1.68% on VDD and 1.47% on VSS, each slice counted at the power of its own run | `r5` |
| Flat timing, SS and FF, both modes | no violation | met at both corners in both modes, all eight placements, extracted parasitics of both levels: setup +3.3 ps at SS, hold +0.2 ps at FF (inside the slices, as alone); closest boundary setup 10.7 ps at SS (`scan_in[54]` into `u_slice6`, functional mode), hold 7.5 ps at FF (`scan_in[23]` into `u_slice2`) | `r5` |
| Miss latency | at most 14 cycles | 11 cycles on RTL and on the final netlists | `b2`, `r5` steps |
| Socket probes | one per cycle | 100 per 100 cycles, RTL and netlists | `b2`, `r5` steps |
| Updates to one set | one per cycle | 100 per 100 cycles | `b2` |
| Updates to different sets | one per cycle | 80 per 100 cycles, **not met** | `b2` |
| Outline | slice at most 19,400 um2, top at most 194,000 um2 | 170.208 x 113.94 um = 19,393.5 um2; 399.384 x 485.46 um = 193,884 um2 | `r5` |
| Starting utilization, slice | 54% | 54.66% of the fixed core after placement | `r5` |
| Channels between partitions | at most 10 um | 7.02 um | `r5` |
| SLVT share | at most 35% of cells | slice 18.9%, top 13.7%, all levels 18.5% | `r5` |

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
with scan, clock trees, routing, ECO stages and threshold-voltage stages
(the top's since b324e77), and one `make signoff` from a clean checkout that
ran every step (`r5`). In `r5`: the slice's sign-off passes whole
(routing, slew, clock slew, drc, lvs, drop, `rtl` and every other check),
the top's sign-off passes whole (drc, drop, levels and every other check), flat timing at both corners in both modes, and the
project's own checks listed under "Building and testing" but one.

Open, each in [signoff/pending](signoff/pending) with its figure and
cause: at main's head, the top's slack and electrical checks and flat
timing in `r7` (hold -2.8 ps at FF; 7 slew pins at up to 323.8 ps), with
the fixes of runs `t11` and `t12` not yet in a clean `make signoff`; the
slice's clock insertion (230.4 ps at SS in `r5` and `r7`) against the
plan's 150 ps, where runs `s19` and `s20` tried five trees without reaching
it ([runs/s19.rst](runs/s19.rst)); the different-set update rate; and the
partition budgets, which flat timing confirms but which were not set again
from it (the FF offset of slices 6 and 7, 152.8 ps after the spine's mean
in `r5`, is 2.8 ps past the plan's 150 ps window; run `s18` with a 165 ps
window stopped inside `repair_timing -hold` of the slice ECO on a tool
error, RSZ-3009). The slice's hold at FF (+0.2 ps) and flat timing's setup
at SS (+3.3 ps) pass with little margin.

The slice's last two misses closed in this release. Every ECO route from
run `s10` to `r3` left its markers at one SRAM corner; routing blockages
at the top of each SRAM's pin edge ended that (runs `s15`, `s16`). The
ECO's repair now judges the nets that it changes by a global route, which
follows their detours round the middle SRAMs, and the slew pins fell from
93 (`r3`) to 0 (`r4`, `r5`). Run `r4` then failed only on clock slew at
TT (60.9 ps), which the vt stage's SLVT clock-gate swap mends (run `s17`).

## The slice

<img src="doc/images/lamar_sf_slice_routed.png" width="420" alt="Routed slice: four SRAMs on the south edge, the two half datapaths between them, the strip of logic above">

The routed slice on its fixed outline (run `r5`, 170 x 114 um): SRAMs on
the south edge, each half of the datapath in the channel of its SRAM pair,
and the strip above them, where every east-west wire crosses. The pictures
are drawn by `flow/scripts/layout_image.tcl` (`make pictures` on a build
folder), these two from the final databases of `r5`.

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
checks once on a bad input, where it must fail. It took 558 s (9 minutes) on a clean clone of commit 730c9cc on this
machine with an empty HOME, beside release run `r5`.

`make signoff` rebuilds both levels from a clean checkout to GDS (both
at 8 threads), builds the hand-off views (`make views`), runs `signoff
run` on the slice beside the top's layout and then on the top, and the
project's own checks on the final databases: flat timing across both
levels at SS and FF in both modes (`make flat-timing`), scan shift through
every chain (`make scan-shift`), the four-state reset simulation, the SLVT
share, the floorplan and scan targets of both levels, the clock insertion
at the socket port registers (`make socket-insertion`), and the workload
and reset tests on the final netlists (`make bench-netlist`). It takes
several hours and runs outside CI: release run `r5` took 2 hours 53 minutes (03:09 to 06:02 UTC)
(runs/r5.rst). Of the earlier ones, `r1` was stopped in the top's layout,
`r2` early, `r3` ran whole with two changes made while it ran, and `r4`
was started three times and stopped each time for a fix (runs/r4.rst).

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`,
`make model`, `make pictures`, `make pin-table`. Set `THREADS` to pin the thread count (4 by
default), since runs repeat exactly only at a fixed count.
