# Lamar-SF

Lamar-SF is the snoop filter and probe controller of one 16-core cluster. It
keeps an inclusive core-valid directory of every line held in the cores'
private caches, answers probes from the other socket, and sends each probe
only to the cores that may hold the line. The design is a top level,
`lamar_sf`, with a spine of queues and row stations, and one directory slice,
`lamar_sf_slice`, with four SRAMs, hardened once and placed eight times. It is
built in ASAP7 for 900 MHz.

<img src="doc/images/lamar_sf_placed.png" width="300" alt="Placed top: eight slices in two columns with the spine between them">

The placed top (run `t2`, 407 x 477 um): eight slices beside the spine, the
west column as drawn and the east column mirrored.

## Targets

Figures name the run that made them; the runs are recorded in
[runs/index.rst](runs/index.rst). Nothing is signed off yet: no level has
been routed in detail, so no sign-off run exists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1111 ps at SS, 5% OCV | WNS +21.6 ps at placement, ideal clock; -296 ps at global route, **not met** | `s2`, `s3` |
| Core clock, top | 1111 ps at SS, 5% OCV | WNS +14.2 ps at placement, ideal clock, slice abstract | `t2` |
| Miss latency | at most 14 cycles | 11 cycles | `b1` |
| Socket probes | one per cycle | 100 per 100 cycles | `b1` |
| Updates to one set | one per cycle | 100 per 100 cycles | `b1` |
| Updates to different sets | one per cycle | 80 per 100 cycles, **not met** | `b1` |
| Starting utilization, slice | 54% | 54.9% | `s2` |
| Channels between partitions | at most 10 um | 7.02 um | `t2` |
| SLVT share | at most 35% of cells | slice 9.4%, top 10.8%, die 9.5% | `s2`, `t2` |
| Static IR drop | at most 3% per rail | not run | |
| Clock insertion at the socket port registers | at most 350 ps | not run, no clock tree yet | |
| Hold at SS and FF | no violation | slice after its clock tree: +27.5 ps at SS, +9.0 ps at FF; top not run | `s3` |

Updates to different sets settle at four in five cycles because each one
needs five accesses of four single-port SRAMs. The plan (section
"Throughput") gives the arithmetic.

## What is closed and what is open

Closed: the specification and interface, the Murphi models, the RTL of
both levels at full size, the testbench with its reference model, the
constraints for both modes, the slice flow through detailed placement with
scan and the placement-level abstract, the top flow through placement, and
the project's own checks of scan, reset, floorplan and threshold-voltage
share.

Open: the slice's timing at global route (the join of its two halves is
placed between the middle SRAMs, and its nets detour through the strip
above them), its clock insertion (254 ps against the plan's 150 ps), the
top's clock tree, routing and GDS of both levels, the whole sign-off runs,
flat timing, and the items in [signoff/pending](signoff/pending). The bench
reaches the coverage bars (lines 100%, branches 99.8% at the top and 99.6%
in the slice) and catches the sign-off's mutants (30 of 30 and 20 of 20 at
the top, 29 of 30 and 20 of 20 in the slice).

## The slice

<img src="doc/images/lamar_sf_slice_placed.png" width="420" alt="Placed slice: four SRAMs on the south edge, the two half datapaths between them, the strip of logic above">

The placed slice (run `s2`, 174 x 112 um): SRAMs on the south edge, each
half of the datapath in the channel of its SRAM pair, and the strip above
them holding the join of the halves, the queues and the pending-transaction
table. Both pictures are made by `make pictures`.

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

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`,
`make model`, `make pictures`. Set `THREADS` to pin the thread count (4 by
default), since runs repeat exactly only at a fixed count.
