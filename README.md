# Amsonia-SWC switching core

Amsonia-SWC is the 16-port switching core of an ARINC 664 avionics network
switch, built on ASAP7 for 1.031 GHz (970 ps) at the slow corner (SS, 0.63 V,
100 C) with the long-life grade applied. Frames arrive on 16 AXI4-Stream
receive ports, are checked (CRC-32, length, MAC error), policed by virtual link
against a 1,024-entry table, cross a 16 x 16 cut-through crossbar once even
when multicast, and leave by strict priority from per-output FIFOs. An
AXI4-Lite slave holds the configuration, the table and the drop counters. The
design has two levels: the partition `port_group` (four ports, placed four
times) and the top `switch_core`, with 52 SRAMs in all.

![Top level after routing, run TR46](runs/pictures/switch_core_routed.png)

## Targets and results

Every figure below is from one `make signoff SIGNOFF_FLAGS=--record` made
from a clean checkout of commit c501501, with build/ linked to an empty
folder: runs PR36 (partition) and TR46 (top), recorded in
runs/r15_trunk_reroute.rst and runs/signoff.csv. Both levels' layouts equal
those of the sign-off subsets PR34 and TR44 byte for byte. Slack is
sign-off's own, at SS with the long-life grade (1.06 aging derate on top of
5% OCV) unless a corner is named, on sign-off's extraction. The SRAMs have
only a typical view and an abstract, so every figure that rests on their
timing or power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 15.0 beats per cycle | 15.728 | bench `+test=workload`, PR36, TR46 |
| Policing verdict latency | at most 9 cycles | 8 | bench `+test=latency`, PR36, TR46 |
| Partition sign-off, every check | SIGNOFF PASS | PASS, 29 checks (lock compared) | PR36 |
| Top sign-off, every check | SIGNOFF PASS | PASS, 30 checks (lock compared, the partition's verdict read) | TR46 |
| Partition setup slack | no negative slack | +2.4 ps at SS (+60.9 TT, +81.8 FF) | PR36 |
| Partition hold slack | no negative slack | +9.1 ps worst (SS; +15.5 TT, +9.8 FF) | PR36 |
| Top setup slack | no negative slack | +20.2 ps at SS (+229.9 TT, +307.9 FF), MAC ready `mac_tx_tready[10]` into partition 2 | TR46 |
| Top hold slack | no negative slack | +10.4 ps worst (FF; +15.5 TT, +23.1 SS) | TR46 |
| Partition static drop | at most 0.6% | 0.20% VDD, 0.14% VSS (estimate) | PR36 |
| Top static drop, partitions' current included | at most 1.4% per rail | 0.87% VDD, 1.05% VSS (estimate) | TR46 |
| Partition power, workload at TT | none set | 84.2 mW (estimate) | PR36 |
| Top power, workload at TT, partitions included | none set | 376.8 mW (estimate) | TR46 |
| DRC (as drawn by the command), LVS, electrical, clocks, both levels | sign-off | pass; the DRC deck ran on 69 of 345 windows in the partition and 410 of 2,048 at the top | PR36, TR46 |
| Die area, top | at most 202,000 um2 | 199,961 um2 (632.448 x 316.170 um) | TR46 |
| Die area, partition | at most 34,000 um2 | 33,658 um2 (149.472 x 225.180 um) | PR36 |
| Top cells (plan 17,000) | 50,000 x 1.5 | 49,984 synthesized, 75,496 in the routed layout | TR46 |
| Partition cells (plan 22,000, DESC_DEPTH 4) | 44,000 x 1.5 | 39,805 synthesized, 61,005 in the routed layout | PR36 |
| Cells over all five instances (requirements' estimate about 105,000) | none set | 209,204 synthesized (208,721 with buffers and ties aside), 319,516 placed (runs/s1_first_synthesis.rst gives the difference) | PR36, TR46 |
| SLVT share of cells, each level | at most 28% | partition 5.8%, top 15.7% of the routed layout's cells (taps, fillers and decaps left out) | own check `make slvt-share`, PR36 and TR46 |
| Partition utilization, synthesized netlist (outline sized at 53%) | 53% | 53.0%; 61.2% routed (sign-off), for information | own floorplan check, PR36 |
| Mutants caught, top | 85% all, 70% control | 96.7%, 90.0% (survivors 16, 92, 106; 92 proved equal by the project's own miter) | TR46 |
| Mutants caught, partition | 85% all, 70% control | 100.0%, 95.0% (survivor 105) | PR36 |
| Coverage, top and partition (lines, branches) | 90% | top 99.3%, 98.4%; partition 99.5%, 99.1% | TR46, PR36 |
| Partition clock pins: spread, and mean against the views' latency | 5 ps each, at SS, TT and FF | spread 1.2 ps at SS (1.2 TT, 1.1 FF), pass; mean +11.1 ps at SS, +19.4 TT, +25.2 FF, FAIL (pending) | own check `make clock-balance`, TR46 |
| Clock transition, every clock pin and net | 60 ps at SS, TT and FF | PASS: worst clock net partition 51.9 ps at SS (46.6 TT, 45.5 FF), top 50.2 ps at SS (45.2 TT, 44.6 FF) | own check `make clock-transition`, PR36 and TR46 |
| Clock wire on trunk layers from the root through clock gates to the last buffer level, pin access aside | all | PASS: 100.0% at both levels, 711 nets in the partition and 89 at the top, no miss | own check `make clock-trunk`, PR36 and TR46 |
| Flat timing across the hierarchy, every corner and mode | no negative slack | PASS: setup +8.6 ps at SS (MAC ready `mac_tx_tready[10]` into partition 2), hold +9.8 ps at FF, no failing path | own check `make flat-timing`, PR36 and TR46 |
| Scan shift through every chain | every chain | 2 of 2 chains in the partition, 11 of 11 at the top (48,455 flops, 5,101 shift cycles), no miss | own check `make scan-shift`, PR36 and TR46 |
| Four-state reset run of both netlists, control outputs known | all | all, both levels (516 cycles, no miss) | own check `make reset-x-gates`, c501501 |
| Hand-off read-back of both levels, every corner | pass | pass, manifests written | `make handoff-all`, PR36 and TR46 |
| Views' port arcs against the timer | within 1% or 0.5 ps | PASS: partition 493 inputs and 610 outputs, top 716 and 676, no miss at SS, TT or FF (largest difference 0.84 ps) | own check `make check-view-ports`, PR36 and TR46 |
| MAC pin order on the routed top | the view's order | 1,264 pins, no miss | own check `make check-pin-order`, TR46 |

## Status

The design is not signed off: the sign-off command passes at both levels
(PR36, 29 checks; TR46, 30 checks, from a clean checkout of c501501), but
one of the project's own checks fails, clock balance.

Open:

- `clock-balance` (R32, in signoff/pending): the partition clock pins' mean
  stands +11.1 ps off the views' latency at SS, +19.4 ps at TT and +25.2 ps
  at FF, against 5 ps. Their spread, 1.2 ps, meets its 5 ps. The top's ECO
  delays the whole partition branch by one buffer (BUFx4, R42) where the
  MAC inputs into the partitions miss their setup margin, which moves the
  mean later at every corner. The branch wire and the partition's tree
  scale less from SS to FF than the top's cell tree, so the offsets at SS
  and FF stay 14.1 ps apart, and three layouts of the delay (TR20 to TR22)
  missed the mean. Flat timing passes with this offset.
- Margin, an aim and not a limit: the partition keeps +2.4 ps on its
  top-facing inputs in its own run against 10 ps; the top keeps +20.2 ps,
  and flat timing +8.6 ps on the same inputs, since it counts the port
  budgets from the mean over every register, which the partitions' later
  registers pull later. The branch buffer gives the partition-launched paths
  29.6 ps less on the flow's figures. The partition's clock repeaters delay
  the registers below them, and its hold repair holds 9,004 delay cells,
  1,301 more than before the repeaters.
- Mutant survivors: top 16, 92 and 106, partition 105, each with its reason
  in the specification's verification section; draw 92 is proved equal to
  the design by the project's own miter, and the proofs of 16, 105 and of
  the scrub-wait mutation (draw 106) gave no answer. The rates pass their
  limits.
- The whole sign-off last ran with the bench of c501501. Since then the core
  reset run also reads TIME after each core reset (3d205df, specification,
  verification section). On 3d205df `make test` passed (bench, coverage and
  mutants at both levels, with the same survivors), and so did sign-off's
  gatesim of the top (`--only gatesim`, 24 of 24 runs on the synthesised
  and final netlists), on layouts rebuilt equal to TR46's byte for byte.
- No release run (`--release`) has been made on these layouts, and release
  1.0 (7a1fcfb) is unchanged.
- The wrap run (`make bench-run TEST=wrap`) and the mutant proofs in
  tests/cases/mutant_formal last ran on earlier RTL (dd5fc98 and the
  policer before it).
- The ECO's clock-transition round scales the wire's share of a clock net's
  slew by 1.3 to allow for sign-off's extraction, a factor taken from one
  layout's comparison.
- The top's clock tree is rebuilt on every change of the partition's views,
  and its figures moved by about 10 ps between such layouts (TR40, TR42);
  the top's timing-driven global placement spread the output arbiter in two
  trials (TR34, TR36), whenever its first timing pass found negative slack.

Every ECO step is part of the flow: the clock-transition round, the trunk
reroute and the partition branch buffer run in each level's ECO stage
(flow/common.tcl, flow/*/eco.tcl, tools/trunk_reroute.tcl); no ECO script or
metal patch stands outside the build.

RTL freeze: the RTL was frozen at 58df573. The mends of R36 to R38 changed
rtl/desc_queue.sv and rtl/policer.sv after freeze (dd5fc98, 8a2eb14,
30ecbcb), and both levels were laid out again from the changed RTL in new
runs rather than by an ECO on the frozen database. The die was 623.808 x 311.850 um
at freeze and is 632.448 x 316.170 um, since the MAC buffer band (853d58b)
raised the partitions by 4.32 um and the west and east margins grew by the
same amount. Each partition is 149.472 x 225.180 um.

## Release 1.0

Release 1.0 is commit 7a1fcfb, with the layouts of runs PR20 and TR23. It is
not signed off, for three own checks that failed on its layouts: clock
balance, clock trunk and the partition's view arcs (runs/r8_release_run.rst).
Later layouts close the last two (PR27 and TR32 onwards). Its RTL holds the
faults of design review R36 to R38, which the RTL of e3d1056 mends. The release runs were
made on a checkout of c20f7f2, whose design, scripts and views equal
7a1fcfb's, with both levels' build folders from the clean `make signoff`.
Both ended SIGNOFF PASS with every recorded figure equal to
runs/signoff.csv as it stood at 85a1e4a, as given in the table below (runs/r8_release_run.rst,
sections 4 and 5). Commits after c20f7f2 change documents, run records,
comments, the pending list, the lookup run's stimulus and the mutant proofs,
and no RTL, command or setting of the layout.

| Run | Command | Verdict | Record |
|---|---|---|---|
| PR21 | `signoff run signoff/port_group.toml --release` | SIGNOFF PASS, 30 checks | 16 of 16 equal |
| TR24 | `signoff run signoff/switch_core.toml --release` | SIGNOFF PASS, 31 checks | 17 of 17 equal |

The hand-off set of both levels builds from a clean checkout with `make
handoff-all`: for each level the GDS, the LEF abstract, Liberty views at SS
(with the long-life grade), TT and FF, the routed netlist, SPEF for each
corner, the SDC for each mode and the MAC pin order, with doc/integration.rst
as the integration notes. The LEF and Liberty views are kept in views/ and
equal the rebuilt ones of c501501 (sign-off's rebuilt check, 4 of 4 at
each level, PR36 and TR46); release 1.0's views are those of 7a1fcfb. For release 1.0, `make
handoff-all` from a clean checkout of 8450882 built both sets in 17 minutes,
with every check of their read-back passed, LEF and Liberty views equal to
views/ as they stood then and both GDS files equal byte for byte to those of
the release build.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, then three jobs side by side: the
sign-off command's design, bench, coverage and mutant checks on the top, the
same on the partition with the pin-order check, and the partition's flow through
global placement with its equivalence proof and floorplan check, the
four-state reset run and the early sign-off run (constraints and taps) of
both levels. `.ci/run` took 661 s (under its 20-minute aim) from a clean
clone of 3d205df with an empty HOME and an environment holding only the
path.

`make signoff` builds both levels to GDS and both hand-off sets, runs the
whole sign-off of each level and then every own check (scan shift, clock
trunk, floorplan, pin order, hand-off read-back and port arcs with their bad
inputs, the four-state reset run of both netlists, flat timing, clock balance
and clock transition with their bad inputs, the SLVT share of both routed
layouts and the clock-trunk report's bad input). `make signoff
SIGNOFF_FLAGS=--record` renews runs/signoff.csv. A release then runs `signoff
run signoff/NAME.toml --release` for each level on the same build, one at a
time, since the command does not take `--record` and `--release` together.
`make handoff-all` builds each level's views for chip integration, and `make
handoff-views` copies the LEF and timing views into views/. `make
power-sources` renews the top's bump feed points in signoff/ after a change of
its grid or bump plan. `make bench-run TEST=wrap` runs the time-base wrap test
that the sign-off list leaves out. `python3 tests/cases/mutant_formal/prove.py
NAME` runs one row of the mutant proofs in
tests/cases/mutant_formal/proofs.csv, outside CI, and each takes up to about
an hour.

The project needs the installed `signoff` command, which is the project's
sign-off; nothing in this repository copies or wraps its checks. The
synthesis, layout, simulation and equivalence tools and their commands are
described in tools/README.rst; everything else is plain SystemVerilog, SDC,
OpenROAD Tcl and Python.

## Contents

| Folder | Content |
|---|---|
| doc/ | Specification, interface, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, tests/, model/ | Testbench, its generated cases, the reference model and its tests |
| sim/models/ | Simulation models of the kit's SRAM macros and clock gate |
| constraints/, grade/ | SDC by level and mode, the long-life grade |
| flow/, scripts/ | Layout scripts by level and stage, checks and generators |
| tools/ | The tool-specific make include, synthesis script and notes |
| signoff/ | Sign-off configurations, locked limits, pending items |
| views/ | Hand-off views kept in the repository (LEF, SS, TT and FF timing views of both levels, MAC pin order) |
| runs/ | Table of runs, a record of each run that decided something, sign-off figures |
