# Lamar-SF

Lamar-SF is the snoop filter and probe controller of one 16-core cluster. It
keeps an inclusive core-valid directory of every line held in the cores'
private caches, answers probes from the other socket, and sends each probe
only to the cores that may hold the line. The design is a top level,
`lamar_sf`, with a spine of queues and row stations, and one directory slice,
`lamar_sf_slice`, with four SRAMs, hardened once and placed eight times. It is
built in ASAP7 for 900 MHz.

<img src="doc/images/lamar_sf_routed.png" width="300" alt="Routed top: eight slices in two columns with the spine between them">

The routed top of release run `r13` (399 x 485 um): eight slices beside the
spine, the west column as drawn and the east column mirrored, with the
spine's routing on M2 to M7 and the supply mesh hidden.

## Release 1.2

Release 1.2 is the commit that adds this section, on ac6e989, which
release run `r13` built ([runs/r13.rst](runs/r13.rst)): `make signoff` on
a clean clone of main into an empty `build/`, at pinned thread counts,
2026-12-25 04:53 to 08:47 UTC, in three passes in one work tree, each a
whole `make signoff`. The first, at 6419202, built everything; its top's
ECO left one scan input at -0.3 ps of hold at FF in every round, so it was
stopped in the top's vt stage. Commits 762245b (one ECO round a session)
and ac6e989 (a delay cell on each hold miss that the repair leaves
untouched) followed, and the third pass, at ac6e989, built the top again
from its ECO stage and ran every later step; no input of an earlier stage
changed after the first pass. `make` exited 0. The tool's verdicts:
`SIGNOFF PASS lamar_sf_slice` (28 checks pass, `record` included) and
`SIGNOFF PASS lamar_sf` (29 checks pass, `levels` and `record` among
them): both levels are signed off. Flat timing across both levels is met
at SS and FF in both modes in all eight placements, and every one of the
project's own checks passes (13 of 13 steps). The commits after ac6e989
change only documents, the pictures and the pin table's header.

What changed since release 1.1 is in the next section but one.

## Release 1.1

Release 1.1 is commit d58708b, which release run `r8` built: `make
signoff` on a clean clone of 922f891 into an empty `build/`, started
2026-12-22 21:27 UTC at pinned thread counts, ended 2026-12-23 00:51 UTC,
`make` exiting 0 ([runs/r8.rst](runs/r8.rst)). At 23:38, before the top's
sign-off started, the clone was fast-forwarded to d58708b, which changed
only `signoff/pending` (the top's rows of `r7` removed) and documents; no
input of a build step changed. The tool's verdicts:
`SIGNOFF PASS lamar_sf_slice` (28 checks pass) and
`SIGNOFF PASS lamar_sf` (29 checks pass, levels among them): both
levels are signed off. Flat timing across both levels is met at SS and FF
in both modes in all eight placements, and every one of the project's own
checks passes (13 of 13 steps).

What changed since release 1.0 (commit 42101b3, run `r5`, which signed
off both levels but failed the views' read-back):

- cf18d02: the slice's views are written with no driving cell on any port
  (release run `r6`: read-back passes; the top then failed on one slew pin).
- b324e77, c66707f, 57a4c61: a top vt stage after the ECO, repair at global
  route 20% under the slew and capacitance limits, ECO rounds until a
  route's extraction is clean, and wire-slew net splits (release run `r7`
  failed the top's slack and electrical checks; runs `t11`, `t12`).
- 922f891: the slice's views carry the SDC's derates in their setup and
  hold values, which `write_timing_model` sets aside. Without them the views
  were up to 20.7 ps optimistic at FF and 39.8 ps at SS, which hid a flat
  hold miss at the top (run `t12`: -0.4 ps into slices 6 and 7) and was
  the reason earlier flat timing had a margin the plan could not explain
  (run `t13`, [runs/t13.rst](runs/t13.rst)).

## From release 1.1 to release 1.2: runs `r11`, `t17` and `r13`

Release 1.2 carries these changes since release 1.1:

- the clock structure of release 1.2 from c98da51 (plan, section
  "Clocks"): the slice's clock pin at the strip's height with no port
  buffer, an H trunk that reaches all eight slice pins at one time, the
  spine brought as late as the socket port registers allow, and slice
  budgets of 60 to 150 ps at SS and 110 ps at FF; a reviewer with no
  part in the change worked it through before its first route (design
  review, rows C1 to C6);
- a top ECO that routes again only the nets that a round touched and
  keeps every other wire (13930ee, 0a0e3b0; runs `e1` to `e3`), and a
  top vt stage with setup swaps (c565ae6) and slower clock buffers for
  registers clocked more than 40 ps before the mean (11ce836), and from
  4ccf0bb a slew repair at global route 40% under the limit, with retries
  of the ECO's route on kept wires;
- the register port's handling of a reset of `rst_n` alone (interface,
  "Reset"; plan, "Reset"): an access that is not yet acknowledged when the
  engine leaves reset is carried out again, and only that new access is
  acknowledged after the third edge (5c073d7, then 13e2253, which clears
  the done level and its `clk_reg` synchroniser in place of 5c073d7's
  flag); the bench's `reset_reg` run failed with 19 errors without the
  first and with 4, on a slice register read, without the second;
- one top ECO round a session (762245b) and a delay cell on each hold
  miss that the repair leaves untouched (ac6e989), after `r13`'s first
  pass (runs/r13.rst);
- the interface's "Reset" states that `rst_n` is held asserted for at
  least one cycle of `clk` (6419202).

Run `r11` ([runs/r11.rst](runs/r11.rst)) laid out both levels with the
changes up to 11ce836 and signed off each: `SIGNOFF PASS lamar_sf_slice` (28 checks,
`record` included) and `SIGNOFF PASS lamar_sf` (28 checks, levels among
them). Flat timing is met at SS and FF in both modes in all eight
placements, and every one of the project's own checks passes. It is not a
release run: it began at c251d96 and was fast-forwarded before the top
started, the steps after the slice's layout ran by hand so that the top's
sign-off could record its figures (`--record`; its `record` check
therefore compared nothing), and the top was built again from its vt
stage after its first sign-off failed the port skew of the clocks check
(65.1 ps against 55.6 ps; 37.1 ps after 11ce836). The inputs of every
stage at the end are those of 11ce836. The candidates `r9` and `r10`
(runs/r9.rst, runs/r10.rst) did not finish their tops.

Commit 13e2253 changed the spine's RTL after `r11` (the slice's RTL did
not change), so the top was laid out again on `r11`'s slice
([runs/t16.rst](runs/t16.rst)). Run `t16`, at 13e2253's flow, routed
clean, but its extraction left 22 pins over the slew limit in the spine's
column, and the ECO's repair there made its route stick at 354 to 398
markers in every form tried (trials X1 to X3). Commit 4ccf0bb makes the
global route stage's slew repair aim 40% under the limit and gives the
ECO a retry on kept wires; run `t17` built the top again from that stage
with 4ccf0bb's flow inputs: ECO in two rounds with 0 markers, top
sign-off 27 of 29 checks in its first run, where `levels` failed because
the slice's sign-off report predated the RTL change (the slice's bench
reads the spine's files) and `record` failed on figures that the change
moved (routed wire 462,730 um against 416,070, excepted endpoints 636
against 632; the router reported about 463,000 um in `t16`'s ECO too,
before 4ccf0bb, so the longer wire came with the new synthesis and
placement; the two runs' global placement logs put the difference before
any repair, see runs/t16.rst, section "Wire length"). The slice's sign-off then passed
again on the same slice (`SIGNOFF PASS lamar_sf_slice`, 28 checks,
`record` included). The top's second sign-off, with `--record`, ran while
the slice's was emptying its folder, so its `levels` check found no
slice report and its `record` check wrote a power of 9.8 mW, without the
slices. The third, with `--record` again, gave `SIGNOFF PASS lamar_sf`
(28 checks, `levels` among them; `record` wrote the figures in
runs/signoff.csv). Flat timing is met at SS and FF in both modes, and
every one of the project's own checks passes on `t17`'s top, the netlist
bench with the new `reset_reg` run among them. A run of 37c4d31 (`r12`)
was stopped when `t16`'s ECO stuck, after its slice had come out with a
DEF equal to `r11`'s. Release run `r13` then built both levels (section
"Release 1.2"); its slice parted from `r11`'s at the global route's repair
and gave `r9`'s figures.

| Figure | Release 1.1 (`r8`) | `r11` | `r11`'s slice, `t17`'s top | Release 1.2 (`r13`) |
|---|---|---|---|---|
| Slices' latest registers after the spine's mean, SS (flat timing) | 187.4 to 214.5 ps | 121.7 to 131.9 ps | 129.0 to 136.0 ps | 130.6 to 131.4 ps |
| The same at FF | 97.7 to 157.0 ps | 88.2 to 97.0 ps | 96.6 to 102.7 ps | 98.8 to 99.5 ps |
| Closest boundary setup at SS, hold at FF (flat) | 48.7 ps, 10.2 ps | 115.3 ps, 21.1 ps | 122.7 ps, 16.4 ps | 115.3 ps, 15.0 ps |
| Top setup at SS, hold at FF (sign-off) | +9.9 ps, +7.7 ps | +12.4 ps, +5.0 ps | +13.7 ps, +8.5 ps | +10.0 ps, +5.5 ps |
| Top ECO rounds | 3 | 1 | 2 | 1 (third pass) |
| Top routed wire | not read | 416,070 um | 462,730 um | 462,620 um |
| Spine registers at SS: mean, latest | not read | 366.3 ps, 418.8 ps | 366.4 ps, 379.6 ps | 366.0 ps, 377.5 ps |
| Hold-chain cells a slice | 2,617 | 1,986 | 1,986 | 1,986 |
| Slice cells (without taps and fill) | 32,476 | 31,697 | 31,697 | 31,812 |
| Slice clock insertion, mean at SS | 230.4 ps | 202.4 ps | 202.4 ps | 199.7 ps |
| Slice setup at SS, hold at FF (sign-off) | +3.3 ps, +0.2 ps | +45.8 ps, +3.9 ps | +45.8 ps, +3.9 ps | +31.5 ps, +3.3 ps |
| Socket port registers, mean insertion at SS; port skew | 301.2 ps; 44.0 ps | 336.4 ps; 37.1 ps | 337.8 ps; 37.7 ps | 335.6 ps; 38.9 ps |
| SLVT share, all levels | 18.5% | 17.2% | 17.3% | 17.3% |
| Power with the workload (top, each slice at its own run's figure) | 235.0 mW | 235.1 mW | 235.0 mW | 235.0 mW |

The landing target of 55 ps and the chain target of at most 300 cells a
slice are missed; signoff/pending gives each with its cause and attempts.

## Targets

The figures below come from release run `r13`
([runs/r13.rst](runs/r13.rst)), as each row names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1111 ps at SS, 5% OCV | met at every corner: +31.5 ps at SS; sign-off's slack check passes | `r13` |
| Core clock, top | 1111 ps at SS, 5% OCV | met at every corner: +10.0 ps at SS in sign-off (+10.5 ps in the final stage); sign-off's slack check passes | `r13` |
| Hold at SS and FF | no violation | slice +3.3 ps at FF (`clu_upd_data[42]` into an update-queue word flop), top +5.5 ps at FF (a scan path between two response-queue flops); sign-off's slack check passes at both levels | `r13` |
| Routing and DRC | no marker | slice: 0 router markers after the route and after the ECO; top: 0 markers after the route and after the ECO's round; routing, drc (258 rules) and lvs pass at both levels | `r13` |
| Clock slew | 60 ps at TT | slice 48.4 ps, top 40.4 ps; the clocks check passes at both levels | `r13` |
| Clock insertion at the socket port registers | at most 350 ps, within the port window | 335.6 ps mean, 338.2 ps max at SS; port skew 38.9 ps against 55.6 ps; the clocks check passes | `r13` |
| Slew | 320 ps | no pin over at either level (worst 303.3 ps in the slice, 255.7 ps at the top, at SS); the electrical check passes at both | `r13` |
| Static IR drop | 1% in the slice, 2% at the top | slice 0.335% on VDD and 0.332% on VSS; top 1.681% on VDD and 1.466% on VSS, each slice counted at the power of its own run | `r13` |
| Flat timing, SS and FF, both modes | no violation | met at both corners in both modes, all eight placements, extracted parasitics of both levels: setup +10.0 ps at SS (inside the top), hold +4.2 ps at FF (inside `u_slice2`, into an SRAM); closest boundary setup 115.3 ps at SS (`clu7_upd_valid` into `u_slice7`), hold 15.0 ps at FF (`scan_in[17]` into `u_slice1`) | `r13` |
| Miss latency | at most 14 cycles | 11 cycles on RTL and on the final netlists | `b2`, `r13` steps |
| Socket probes | one per cycle | 100 per 100 cycles, RTL and netlists | `b2`, `r13` steps |
| Updates to one set | one per cycle | 100 per 100 cycles | `b2` |
| Updates to different sets | one per cycle | 80 per 100 cycles, **not met** | `b2` |
| Outline | slice at most 19,400 um2, top at most 194,000 um2 | 170.208 x 113.94 um = 19,393.5 um2; 399.384 x 485.46 um = 193,885 um2 | `r8`, unchanged in `r13` |
| Starting utilization, slice | 54% | 54.39% of the fixed core after placement | `r11`; `r13`'s placement is equal |
| Channels between partitions | at most 10 um | 7.02 um | `r8`; the floorplan check passes in `r13` |
| SLVT share | at most 35% of cells | slice 17.5%, top 15.1%, all levels 17.3% | `r13` |
| Power with the workload's activity | (no limit) | slice 28.15 mW, top 235.0 mW with each slice at its own run's figure | `r13` |

Updates to different sets settle at four in five cycles because each one
needs five accesses of four single-port SRAMs. The plan (section
"Throughput") gives the arithmetic. Every SRAM timing figure rests on the
platform's typical-only SRAM view and is an estimate.

## What is closed and what is open

Closed, each shown by the run named: the specification and interface, the
Murphi models, the RTL of both levels at full size (frozen from commit
5c6de25, see the plan's section "RTL freeze", with the changes that layout
runs asked for since, review findings L4 and L5, and the register port's
changes for the bench's `reset_reg` run), the testbench with
its reference model (coverage and the mutants pass in both sign-off runs),
the constraints for both modes, the flow of both levels from RTL to GDS
with scan, clock trees, routing, ECO stages and threshold-voltage stages,
the hand-off views with their read-back, and release run `r13` of release
1.2, a `make signoff` from a clean checkout in three passes (section
"Release 1.2") in which every step passed: both levels' sign-off whole,
flat timing at both corners in both modes, and every project check listed
under "Building and testing".

Open, each in [signoff/pending](signoff/pending) with its figure and
cause: the slice's clock insertion (230.4 ps at SS in `r5` to `r8`,
199.7 ps in `r13`) against the plan's 150 ps, with its 1,986 hold-chain
cells against release 1.2's target of 300 a slice; the slices' landing
against the spine's mean (latest registers 130.6 to 131.4 ps at SS in
`r13`) against release 1.2's target of 55 ps, which `make landing-check`
checks outside `make signoff` (it fails on `r13`); and the different-set
update rate (80 per 100). None is judged by the sign-off command, so
release 1.2 is signed off with these three targets missed.

Weak points, found by runs and reasoning, that no check fails on:

- The top's ECO rounds have not converged steadily. Up to `r9` each
  round routed every net again, and `r8` needed three rounds, `t12` all
  four. From `r10` the rounds keep the untouched wires, `r11` met every
  limit in one round, `t17` in two, and `r13`'s third pass in one. In `t16` the route of an ECO that
  put 44 buffers and 27 resizes into the spine's column stuck at 354 to
  398 markers whether it kept the other wires or laid all again (trials X1
  to X3): the column has little routing room to spare, and `t17` avoided
  the need by a harder slew repair before the detailed route, not by a
  route that can absorb such an ECO. The repair's own view is not to be
  trusted: in `t17`'s first round it reported a scan input mended
  (-6.0 ps by its parasitics) that the extraction after the route still
  gave at -6.6 ps; in `r10` the second and later rounds did not see a
  setup miss that the extraction showed (-8.6 ps), while a fresh
  session's repair found it; and in `r13` the hold repair of every round
  reported a scan input at -0.3 ps mended without putting a buffer on its
  path, whether the rounds shared a session or not. From 762245b each
  round runs in a session of its own, and from ac6e989 a pin that misses
  hold ahead of the repair and that the repair leaves untouched gets a
  delay cell of its own; the cause inside the repair was not traced, and
  every round is still judged only by its route's extraction.
- The top's clock tree as extracted differs from its estimate at the tree
  stage. In `r11` the cluster gate synchronisers came 35 ps earlier than
  estimated and were mended by flavour swaps in the vt stage (ten buffers
  in `t17`), and one band driver's net took 68 ps to its leaves, so about
  350 spine registers were clocked 35 to 52 ps after the mean (366.3 ps at
  SS). In `t17` the spine's latest register is 13.2 ps after the mean,
  in `r13` 11.5 ps; no check limits this, and no change aimed at it.
- The slice's layout does not repeat on every machine. `r9` and `r10`
  gave equal figures, but `r11`, with the same inputs and thread count,
  parted from them at the detailed route (setup before the ECO 18.1 ps
  against 19.0 ps). The figures stayed within the record check's 2%.
  `r12`'s slice gave a DEF equal to `r11`'s, though the database files
  differ in bytes from the global route stage on; `r13`, in the same build
  cache some hours later, parted from `r11` at the global route's repair
  (31,586 cells against 31,477) and came out with `r9`'s figures (setup
  +31.5 ps against +45.8 ps at SS), within the record check's bounds. Which
  of the two layouts a run gives is not known in advance.
- The views' clock-to-output tables hold the slowest path without derate
  for both checks, so for hold at a receiver of a slice output the model
  is optimistic by up to 22.0 ps at SS (read-back of `r13`, for the record); flat
  timing covers those paths (boundary hold out of the slices 92.3 ps or
  more at FF in `r13`).
- Thin margins: hold at FF, +3.3 ps in the slice (`clu_upd_data[42]`
  into an update-queue word flop) and +5.5 ps at the top in sign-off,
  +4.2 ps in flat timing (into an SRAM of `u_slice2`); setup at SS,
  +10.0 ps at the top.

## The slice

<img src="doc/images/lamar_sf_slice_routed.png" width="420" alt="Routed slice: four SRAMs on the south edge, the two half datapaths between them, the strip of logic above">

The routed slice on its fixed outline (run `r13`, 170 x 114 um): SRAMs on
the south edge, each half of the datapath in the channel of its SRAM pair,
and the strip above them, where every east-west wire crosses. The pictures
are drawn by `flow/scripts/layout_image.tcl` (`make pictures` on a build
folder), these two from the databases of `r13`.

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
checks once on a bad input, where it must fail. It took 681 s (11.4
minutes) on a clean clone of commit 0f4dcf2 with an empty HOME, with the
machine otherwise idle (2026-12-25, 08:51 to 09:03 UTC; 13 of 13 steps).

`make signoff` rebuilds both levels from a clean checkout to GDS (both
at 8 threads), builds the hand-off views (`make views`), runs `signoff
run` on the slice beside the top's layout and then on the top, and the
project's own checks on the final databases: flat timing across both
levels at SS and FF in both modes (`make flat-timing`), scan shift through
every chain (`make scan-shift`), the four-state reset simulation, the SLVT
share, the floorplan and scan targets of both levels, the clock insertion
at the socket port registers (`make socket-insertion`), and the workload
and reset tests on the final netlists (`make bench-netlist`). It takes
several hours and runs outside CI. Whole runs have taken from 2 hours
50 minutes (`r6`) to 5 hours 56 minutes: `r5` 2 hours 53 minutes, `r8`
3 hours 24 minutes (runs/r8.rst), `r3` 3 hours 28 minutes, and a run of
1e7ab37 on another machine on 2026-12-23 5 hours 56 minutes, whose slice
layout alone took 9,109 s against `r8`'s 4,294 s. Start it at least six
hours before its results are needed. Of the earlier ones, `r1` was stopped in the top's layout,
`r2` early, `r3` ran whole with two changes made while it ran, and `r4`
was started three times and stopped each time for a fix (runs/r4.rst).

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`,
`make model`, `make pictures`, `make pin-table`. Set `THREADS` to pin the thread count (4 by
default), since runs repeat exactly only at a fixed count.

Two builds of one commit at one thread count should give the same
databases. Up to release 1.1 the top did not: its global placement stage ordered the
members of its fence groups by the instances' Tcl handles, which hold
memory addresses that change from run to run, and the top's stages parted
from detailed placement on (runs `d1` and `d2`, [runs/d1.rst](runs/d1.rst)).
That is why the run of 1e7ab37 above repeated `r8`'s slice exactly but
not its top (top sign-off setup +3.4 ps at SS against +9.9 ps, one ECO
round against three). With the members in the order of their names, two
builds in clones at different paths gave equal databases through the
clock tree stage (`d2`), and a second build of `r11`'s top on the same
slice gave equal databases through the final stage and an equal GDS (run
`d3`, [runs/r11.rst](runs/r11.rst)). On one machine no step is known not
to repeat but the slice's route and its repairs: `r12` repeated `r11`'s
slice, and `r13` parted from it (see the weak points).
