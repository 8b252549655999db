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

![Top level after routing, run TR41](runs/pictures/switch_core_routed.png)

## Targets and results

The partition's figures are from one `make signoff SIGNOFF_FLAGS="--record
-j 14"` made from a clean checkout of commit 8b52432, with build/ linked to
an empty folder (PR33, runs/r14_clock_transition.rst). That run's top,
TR41, had passed 28 checks when the session ended, in the routing check;
the top's slack and clock figures are from the sign-off subset TR40 on the
same layout (its GDS equals TR41's byte for byte), and the rest are TR38's
(clean run of e3d1056, runs/r13_rtl_mends.rst) where the row says so.
runs/signoff.csv still holds the figures of PR31 and TR38.
Slack is sign-off's own, at SS with the long-life grade (1.06 aging derate
on top of 5% OCV) unless a corner is named, on sign-off's extraction. The
SRAMs have only a typical view and an abstract, so every figure that rests
on their timing or power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 15.0 beats per cycle | 15.728 | bench `+test=workload`, PR33 |
| Policing verdict latency | at most 9 cycles | 8 | bench `+test=latency`, PR33 |
| Partition sign-off, every check | SIGNOFF PASS | PASS (28 checks; the lock check had no locked copy beside the clone, and `signoff lock` passes in the working checkout) | PR33 |
| Partition setup slack | no negative slack | +2.4 ps at SS (+62.2 TT, +81.7 FF) | PR33 |
| Partition hold slack | no negative slack | +9.1 ps worst (SS) | PR33 |
| Partition static drop | at most 0.6% | 0.20% VDD, 0.14% VSS (estimate) | PR33 |
| Partition power, workload at TT | none set | 84.2 mW (estimate) | PR33 |
| Top sign-off, every check | SIGNOFF PASS | not reached: 28 checks passed, none failed, when the session ended in the routing check (levels, goals and record not run) | TR41 |
| Top setup slack | no negative slack | +1.1 ps at SS (+218.0 TT, +300.7 FF), MAC ready into partition 2 | TR40, TR41 slack check passed |
| Top hold slack | no negative slack | +11.2 ps worst (FF) | TR40 |
| Top static drop, partitions' current included | at most 1.4% per rail | pass (estimate; figure not read before the session ended) | TR41 |
| Top power, workload at TT, partitions included | none set | 376.5 mW (estimate), on the earlier layout | TR38 |
| Top DRC (as drawn by the command), LVS, electrical, clocks | sign-off | pass; the routing check did not finish | TR41 |
| Die area, top | at most 202,000 um2 | 199,961 um2 (632.448 x 316.170 um) | TR41 |
| Die area, partition | at most 34,000 um2 | 33,658 um2 (149.472 x 225.180 um) | PR33 |
| Top cells (plan 17,000) | 50,000 x 1.5 | 49,984 synthesized, 74,977 in the routed layout | TR41 |
| Partition cells (plan 22,000, DESC_DEPTH 4) | 44,000 x 1.5 | 39,805 synthesized, 61,005 in the routed layout | PR33 |
| Cells over all five instances (requirements' estimate about 105,000) | none set | 209,204 synthesized, 313,758 placed (runs/s1_first_synthesis.rst gives the difference) | PR31, TR38 |
| SLVT share of cells, each level | at most 28% | partition 5.8%, top 15.1% of the routed layout's cells (taps, fillers and decaps left out) | own check `make slvt-share`, PR33 and TR41 |
| Partition utilization, synthesized netlist (outline sized at 53%) | 53% | 53.0%; 57.9% placed and 61.0% routed, for information | own floorplan check, PR31 |
| Mutants caught, top | 85% all, 70% control | pass, survivors 16, 92, 106 (92 proved equal by the project's own miter); 96.7%, 90.0% in TR38 and TM2 | TR41 |
| Mutants caught, partition | 85% all, 70% control | 100.0%, 95.0% (survivor 105) | PR33 |
| Coverage, top and partition (lines, branches) | 90% | top pass (99.3%, 98.4% in TR38); partition 99.5%, 99.1% | TR41, PR33 |
| Partition clock pins: spread, and mean against the views' latency | 5 ps each, at SS, TT and FF | FAIL on the earlier layout: spread 5.1 ps at SS (5.0 TT, 4.7 FF); mean -13.7 ps at SS, +3.4 TT, +14.6 FF (pending); not run on TR41 | own check `make clock-balance`, TR38 |
| Clock transition, every clock pin and net | 60 ps at SS, TT and FF | PASS: worst clock net partition 51.9 ps at SS (46.6 TT, 45.5 FF), top 52.8 ps at SS (48.4 TT, 48.5 FF) | own check `make clock-transition` on sign-off's extraction of the layouts of PR32 and TR40, which equal PR33's and TR41's |
| Clock wire on trunk layers from the root through clock gates to the last buffer level, pin access aside | all | PASS: 100.0% at both levels, 708 nets in the partition and 81 at the top | own check `make clock-trunk`, PR31 and TR38 |
| Flat timing across the hierarchy, every corner and mode | no negative slack | PASS: setup +12.6 ps at SS (paths crossing into the partitions), hold +9.4 ps at FF | own check `make flat-timing`, PR31 and TR38 |
| Scan shift through every chain | every chain | 2 of 2, 11 of 11 | own check `make scan-shift`, PR31 and TR38 |
| Four-state reset run of both netlists, control outputs known | all | all, both levels | own check `make reset-x-gates`, e3d1056 |
| Hand-off read-back of both levels, every corner | pass | pass | `make handoff-all`, PR31 and TR38 |
| Views' port arcs against the timer | within 1% or 0.5 ps | PASS: top 1,392 ports, partition 1,103 ports, no miss at SS, TT or FF | own check `make check-view-ports`, PR31 and TR38 |
| MAC pin order on the routed top | the view's order | 1,264 pins, no miss | own check `make check-pin-order`, TR38 |

The own checks in the rows above that name PR31, TR38 or e3d1056 ran on the earlier layouts and were not run on PR33 and TR41 before the session ended; `make signoff` runs them after both sign-off runs.

## Status

The design is not signed off. One `make signoff` from a clean checkout of
8b52432 gave SIGNOFF PASS for the partition (PR33, 28 checks). Its top run
(TR41) had passed 28 checks with none failed when the session ended in the
routing check, so the top's verdict and every own check of that run are not
reached. On the same layouts (PR32 and TR40, subsets of sign-off with its
extraction) the clock transition passes at both levels: 51.9 ps at SS in the
partition and 52.8 ps at the top, against 60 ps. The top's setup margin is
+1.1 ps at SS.

Open:

- `clock-balance` (R32, in signoff/pending): on TR38 the partition clock pins' mean against the views' latency was
  -13.7 ps at SS, +3.4 ps at TT and +14.6 ps at FF, and their spread 5.1 ps
  at SS, against 5 ps; it has not been run on TR41, whose tree is new. The branch
  wire and the partition's tree scale less from SS to FF than the top's
  cells, so the offsets at SS and FF stay about 28 ps apart and no choice
  of delay cells meets both; three layouts of the delay were tried (TR20,
  TR21, TR22 in runs/r7_grid_and_branch.rst). Flat timing passes with this
  offset.
- Margin, an aim and not a limit: the top keeps +1.1 ps of setup on the MAC
  ready inputs into the partitions and the partition +2.4 ps on its
  top-facing inputs, against 10 ps. The partition's clock repeaters delay
  the registers below them, and its hold repair holds 9,004 delay cells,
  1,301 more than PR31.
- Mutant survivors: top 16, 92 and 106, partition 105, each with its reason
  in the specification's verification section; draw 92 is proved equal to
  the design by the project's own miter, and the proofs of 16, 105 and of
  the scrub-wait mutation (draw 106) gave no answer. The rates pass their
  limits.
- The top's whole sign-off (TR41) and the own checks of both levels were
  not completed on these layouts; no release run (`--release`) has been
  made, and release 1.0 (7a1fcfb) is unchanged.
- The wrap run (`make bench-run TEST=wrap`) and the mutant proofs in
  tests/cases/mutant_formal last ran on earlier RTL (dd5fc98 and the
  policer before it).
- The top's timing-driven global placement spread the output arbiter in two
  trials (TR34, TR36), whenever its first timing pass found negative slack.
  The signed-off layout does not show it, but a small change can.

The ECO's clock-transition round is part of the flow (flow/common.tcl,
`repair_clock_slews`); no ECO script or metal patch stands outside the
build.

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
equal the rebuilt ones of 8b52432 (sign-off's rebuilt check, 4 of 4 at
each level, PR33 and TR41); release 1.0's views are those of 7a1fcfb. For release 1.0, `make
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
both levels. With coverage added, `.ci/run` took 636 s (under its 20-minute
aim) from a clean clone of 80803fd with an empty HOME and the system Python
first on the path.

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
