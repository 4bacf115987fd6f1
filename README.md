# Lamar-SF

Lamar-SF is the snoop filter and probe controller of one 16-core cluster. It
keeps an inclusive core-valid directory of every line held in the cores'
private caches, answers probes from the other socket, and sends each probe
only to the cores that may hold the line. The design is a top level,
`lamar_sf`, with a spine of queues and row stations, and one directory slice,
`lamar_sf_slice`, with four SRAMs, hardened once and placed eight times. It is
built in ASAP7 for 900 MHz.

<img src="doc/images/lamar_sf_routed.png" width="300" alt="Routed top: eight slices in two columns with the spine between them">

The routed top of release run `r8` (399 x 485 um): eight slices beside the
spine, the west column as drawn and the east column mirrored, with the
spine's routing on M2 to M7 and the supply mesh hidden.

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

## Release 1.2 (not signed off yet)

Release 1.1 stays the signed-off release. Main from commit c98da51 carries
the clock structure of release 1.2 (plan, section "Clocks"): the slice's
clock pin at the strip's height with no port buffer, an H trunk at the top
that reaches all eight slice pins at one time without delay stages, the
spine brought as late as the socket port registers allow, and slice
budgets of 60 to 150 ps at SS and 110 ps at FF in place of 150 to 250 and
150 ps. A reviewer with no part in the change worked it through before its
first route (design review, rows C1 to C6), and two of the faults found
were fixed before the candidate run.

The candidate run `r9` (`make signoff` on a clean clone of c98da51,
[runs/r9.rst](runs/r9.rst)) is not a release: its slice sign-off failed
only the `record` check, because the figures recorded from release 1.1
no longer hold for the new design, and they have to be recorded from a
build before a release run.
The slice's figures have been recorded from `r9`'s databases with
`signoff run --record` (SIGNOFF PASS, 27 checks). The top's ECO was left
at -4.4 ps of setup at SS and two slew pins after two rounds, and the run
was stopped in the third round at the end of the working session, so the
top has no sign-off and no recorded figures. Flat timing was run by hand
on the second round's database.

| Figure | Release 1.1 (`r8`) | Candidate (`r9`) |
|---|---|---|
| Slices after the spine's mean, latest register, SS | 187.4 to 214.5 ps (flat timing) | 117.1 to 120.2 ps (flat timing, second ECO round) |
| The same at FF | 97.7 to 157.0 ps (flat timing) | 87.7 to 90.2 ps (flat timing, second ECO round) |
| Closest boundary setup at SS, hold at FF (flat) | 48.7 ps, 10.2 ps | 101.5 ps, 16.5 ps |
| Top setup at SS, hold at FF | +9.9 ps, +7.7 ps (sign-off) | -4.4 ps, +5.5 ps after the second ECO round (not finished) |
| Top ECO rounds | 3 | 2 run, a third needed |
| Hold-chain cells a slice | 2,617 | 1,986 |
| Slice cells (without taps and fill) | 32,476 | 31,812 |
| Slice clock insertion, mean at SS | 230.4 ps | 199.7 ps |
| Slice setup at SS, hold at FF (sign-off) | +3.3 ps, +0.2 ps | +31.5 ps, +3.3 ps |
| Slice power with the workload | 28.16 mW | 28.15 mW |
The landing target of 55 ps and the chain target of at most 300 cells a
slice are missed; signoff/pending gives each with its cause and attempts.

The second candidate run, `r10` ([runs/r10.rst](runs/r10.rst)), is
`make signoff` on a clean clone of 988d42f, fast-forwarded while it ran to
the ECO changes below. Its slice repeated `r9`'s figures and gave
`SIGNOFF PASS lamar_sf_slice` (28 checks, the `record` check included).
Its top reached the ECO with the same figures as `r9`. The ECO's rounds
now route only the nets that they touch and keep every other wire (runs
`e1`, `e2`):

- The first try crashed the router. The stage had extracted in its own
  session, and the router does not take the re-ordered wires as routed.
  Extraction now runs in a session of its own (`top_extract.tcl`).
- With that fix, each round took 26 to 33 minutes, against about 50 in
  `r9`, and every route ended with 0 markers. Round 3 cleared the last two
  slew pins.
- Setup stayed at -8.5 and -8.6 ps at SS after rounds 1 and 2. From round 2
  on, `repair_timing` found no setup violation on the same extraction.
  The top's vt stage now swaps the cells of such paths to SLVT, as the
  slice's does, and the rounds end once only a setup miss of at most 20 ps
  is left. Neither change had been run to the end when this was written.

`r10`'s top had not reached its final stage when the session ended, so
the top still has no recorded figures, and release 1.2 still needs a
`make signoff` on a commit that carries them.

## Targets

The figures below come from release run `r8` unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1111 ps at SS, 5% OCV | met at every corner: +3.3 ps at SS; sign-off's slack check passes | `r8` |
| Core clock, top | 1111 ps at SS, 5% OCV | met at every corner: +9.9 ps at SS in sign-off (+9.3 ps in the final stage); sign-off's slack check passes | `r8` |
| Hold at SS and FF | no violation | slice +0.2 ps at FF (into an SRAM's write data, on its typical-only view), top +7.7 ps at FF; sign-off's slack check passes at both levels | `r8` |
| Routing and DRC | no marker | slice: 0 router markers after the route and after the ECO; routing, drc (258 rules, 0 markers) and lvs pass. Top: 0 markers after the route and each ECO round; routing, drc (258 rules, 0 markers) and lvs pass | `r8` |
| Clock slew | 60 ps at TT | slice 57.6 ps, top 43.0 ps; the clocks check passes at both levels | `r8` |
| Clock insertion at the socket port registers | at most 350 ps, within the port window | 301.2 ps mean, 304.3 ps max at SS; port skew 44.0 ps against 55.6 ps; the clocks check passes | `r8` |
| Slew | 320 ps | no pin over at either level (worst 299.8 ps in the slice, 297.6 ps at the top, at SS); the electrical check passes at both | `r8` |
| Static IR drop | 1% in the slice, 2% at the top | slice 0.355% on VDD and 0.332% on VSS; top 1.681% on VDD and 1.467% on VSS, each slice counted at the power of its own run | `r8` |
| Flat timing, SS and FF, both modes | no violation | met at both corners in both modes, all eight placements, extracted parasitics of both levels: setup +3.3 ps at SS, hold +0.2 ps at FF (inside the slices, as alone); closest boundary setup 48.7 ps at SS (`u_slice6` to `scan_out[54]`, functional mode), hold 10.2 ps at FF (`clu6_upd_data[40]` into `u_slice6`) | `r8` |
| Miss latency | at most 14 cycles | 11 cycles on RTL and on the final netlists | `b2`, `r8` steps |
| Socket probes | one per cycle | 100 per 100 cycles, RTL and netlists | `b2`, `r8` steps |
| Updates to one set | one per cycle | 100 per 100 cycles | `b2` |
| Updates to different sets | one per cycle | 80 per 100 cycles, **not met** | `b2` |
| Outline | slice at most 19,400 um2, top at most 194,000 um2 | 170.208 x 113.94 um = 19,393.5 um2; 399.384 x 485.46 um = 193,885 um2 | `r8` |
| Starting utilization, slice | 54% | 54.66% of the fixed core after placement | `r8` |
| Channels between partitions | at most 10 um | 7.02 um | `r8` |
| SLVT share | at most 35% of cells | slice 18.9%, top 13.7%, all levels 18.5% | `r8` |
| Power with the workload's activity | (no limit) | slice 28.16 mW, top 235.0 mW with each slice at its own run's figure | `r8` |

Updates to different sets settle at four in five cycles because each one
needs five accesses of four single-port SRAMs. The plan (section
"Throughput") gives the arithmetic. Every SRAM timing figure rests on the
platform's typical-only SRAM view and is an estimate.

## What is closed and what is open

Closed, each shown by the run named: the specification and interface, the
Murphi models, the RTL of both levels at full size (frozen from commit
5c6de25, see the plan's section "RTL freeze", with the changes that layout
runs asked for since, review findings L4 and L5, and the register engine's
change for the bench's `reset_reg` run), the testbench with
its reference model (coverage and the mutants pass in both sign-off runs),
the constraints for both modes, the flow of both levels from RTL to GDS
with scan, clock trees, routing, ECO stages and threshold-voltage stages,
the hand-off views with their read-back, and one `make signoff` from a
clean checkout in which every step passed (`r8`): both levels' sign-off
whole, flat timing at both corners in both modes, and every project check
listed under "Building and testing".

Open, each in [signoff/pending](signoff/pending) with its figure and
cause: the slice's clock insertion (230.4 ps at SS in `r5` to `r8`,
199.7 ps in `r9`) against the plan's 150 ps, with its hold-chain cells
against release 1.2's target of 300 a slice; the slices' landing against
the spine's mean (117.1 to 120.2 ps at SS in `r9`) against release 1.2's
target of 55 ps, which `make landing-check` checks outside `make signoff`;
and the different-set update rate (80 per 100). None is judged by the
sign-off command. Release 1.2 itself is open: neither candidate, `r9` or
`r10`, finished its top (section "Release 1.2").

Weak points, found by runs and reasoning, that no check fails on:

- A register access that meets a reset of `rst_n` alone (interface,
  "Reset"). The engine carries out again an access that it finished before
  the reset when the `clk_reg` side has not yet acknowledged it, and the
  bench's `reset_reg` run checks this for a spine write and two spine reads
  at 48 moments. Two cases follow from the handshake by reasoning and were
  not run. The done level may already be crossing into `clk_reg` when the
  reset asserts, and the acknowledge then follows two to three `clk_reg`
  edges (20 to 30 ns) after the engine's first access, whatever the reset
  does. A slice register's second access crosses the row stations both
  ways and the slice's own later reset release, so it can end after that
  acknowledge, and a slice read acknowledged after the third edge that
  follows the release can carry its value from before the reset. And the
  second access loads the core's read-hold register while the done level
  is high, which the `clk_reg` capture assumes never happens, so the
  capture of a read can meet a changing word.

- The top's ECO rounds do not converge steadily. Up to `r9` each round
  routed every net again, and the hold of scan and cluster inputs that
  reach the slices over long wires from BUFx2 input buffers moved by more
  than the round's 10 ps margin. `r8` went from -7.3 ps at FF after round 1
  to -29.3 ps at SS after round 2 and was met after round 3, and `t12`
  needed all four rounds that the script allows. From `r10` the rounds keep
  the untouched wires. But the repair of the second and later rounds does
  not see a setup miss that the extraction shows (-8.6 ps in `r10`), while
  a fresh session's repair on the same files finds it (8 endpoints). The
  stage's session therefore hides it, for a cause that is not known
  (run `e3` ruled out the placement estimate made ahead of the SPEF). The vt stage's setup swaps are meant to take it; they have
  not yet been run on the top.
- The slices' latest registers land 157.0 ps after the spine's mean at FF
  in the southern row, 7.0 ps past the budgets' 150 ps window; the top's
  hold repair takes the rest on the derated views (plan, "Budgets").
- The views' clock-to-output tables hold the slowest path without derate
  for both checks, so for hold at a receiver of a slice output the model
  is optimistic by up to 22.9 ps at SS (read-back, for the record); flat
  timing covers those paths (boundary hold out of the slices 92 ps or
  more).
- Thin margins: the slice's hold at FF (+0.2 ps, into an SRAM's write data
  on its typical-only view) and flat setup at SS (+3.3 ps, inside the
  slice).

## The slice

<img src="doc/images/lamar_sf_slice_routed.png" width="420" alt="Routed slice: four SRAMs on the south edge, the two half datapaths between them, the strip of logic above">

The routed slice on its fixed outline (run `r8`, 170 x 114 um): SRAMs on
the south edge, each half of the datapath in the channel of its SRAM pair,
and the strip above them, where every east-west wire crosses. The pictures
are drawn by `flow/scripts/layout_image.tcl` (`make pictures` on a build
folder), these two from the final databases of `r8`.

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
checks once on a bad input, where it must fail. It took 552 s (9 minutes) on a clean clone of commit 59cd6d6 on this
machine with an empty HOME, beside a sign-off run of `r8`'s top.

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
clock tree stage (`d2`); the stages after it have not yet been built twice
since the fix. No step is known not to repeat.
