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

![Top level after routing, run TR38](runs/pictures/switch_core_routed.png)

## Targets and results

The figures below are from one `make signoff SIGNOFF_FLAGS="--record -j 14"`
made from a clean checkout of commit e3d1056, with build/ linked to an empty
folder: PR31 for the partition and TR38 for the top
(runs/r13_rtl_mends.rst; its recorded figures are in runs/signoff.csv).
Slack is sign-off's own, at SS with the long-life grade (1.06 aging derate
on top of 5% OCV) unless a corner is named, on sign-off's extraction. The
SRAMs have only a typical view and an abstract, so every figure that rests
on their timing or power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 15.0 beats per cycle | 15.728 | bench `+test=workload`, PR31 |
| Policing verdict latency | at most 9 cycles | 8 | bench `+test=latency`, PR31 |
| Partition sign-off, every check | SIGNOFF PASS | PASS (29 checks) | PR31 |
| Partition setup slack | no negative slack | +2.4 ps at SS (+61.5 TT, +82.7 FF); MAC inputs +19.9 ps | PR31 |
| Partition hold slack | no negative slack | +9.0 ps worst (SS) | PR31 |
| Partition static drop | at most 0.6% | 0.20% VDD, 0.14% VSS (estimate) | PR31 |
| Partition power, workload at TT | none set | 84.2 mW (estimate) | PR31 |
| Top sign-off, every check | SIGNOFF PASS | PASS (30 checks) | TR38 |
| Top setup slack | no negative slack | +8.1 ps at SS (+210.8 TT, +294.1 FF) | TR38 |
| Top hold slack | no negative slack | +11.1 ps worst (FF) | TR38 |
| Top static drop, partitions' current included | at most 1.4% per rail | 0.87% VDD, 1.05% VSS (estimate) | TR38 |
| Top power, workload at TT, partitions included | none set | 376.5 mW (estimate) | TR38 |
| Top DRC (as drawn by the command), LVS, routing, electrical, clocks | sign-off | pass | TR38 |
| Die area, top | at most 202,000 um2 | 199,961 um2 (632.448 x 316.170 um) | TR38 |
| Die area, partition | at most 34,000 um2 | 33,658 um2 (149.472 x 225.180 um) | PR31 |
| Top cells (plan 17,000) | 50,000 x 1.5 | 49,984 synthesized, 74,958 placed | TR38 |
| Partition cells (plan 22,000, DESC_DEPTH 4) | 44,000 x 1.5 | 39,805 synthesized, 59,700 placed | PR31 |
| Cells over all five instances (requirements' estimate about 105,000) | none set | 209,204 synthesized, 313,758 placed (runs/s1_first_synthesis.rst gives the difference) | PR31, TR38 |
| SLVT share of cells, each level | at most 28% | partition 5.9%, top 15.6% of the routed layout's cells (taps, fillers and decaps left out) | own check `make slvt-share`, PR31 and TR38 |
| Partition utilization, synthesized netlist (outline sized at 53%) | 53% | 53.0%; 57.9% placed and 61.0% routed, for information | own floorplan check, PR31 |
| Mutants caught, top | 85% all, 70% control | 96.7%, 90.0% (survivors 16, 92, 106; 92 proved equal by the project's own miter) | TR38; TM2 the same |
| Mutants caught, partition | 85% all, 70% control | 96.7%, 95.0% (survivors 31, 105); 100.0%, 95.0% (survivor 105) with the priority run's later phase | PR31; PM2 |
| Coverage, top and partition (lines, branches) | 90% | 99.3%, 98.4%; 99.5%, 99.1% | TR38, PR31 |
| Partition clock pins: spread, and mean against the views' latency | 5 ps each, at SS, TT and FF | FAIL: spread 5.1 ps at SS (5.0 TT, 4.7 FF); mean -13.7 ps at SS, +3.4 TT, +14.6 FF (pending) | own check `make clock-balance`, TR38 |
| Clock transition, every clock pin and net | 60 ps at SS, TT and FF | FAIL: partition 60.6 ps at SS (56.6 TT, 55.1 FF), top 72.9 ps at SS (61.2 TT, 57.0 FF), worst clock nets (pending) | own check `make clock-transition`, PR31 and TR38 |
| Clock wire on trunk layers from the root through clock gates to the last buffer level, pin access aside | all | PASS: 100.0% at both levels, 708 nets in the partition and 81 at the top | own check `make clock-trunk`, PR31 and TR38 |
| Flat timing across the hierarchy, every corner and mode | no negative slack | PASS: setup +12.6 ps at SS (paths crossing into the partitions), hold +9.4 ps at FF | own check `make flat-timing`, PR31 and TR38 |
| Scan shift through every chain | every chain | 2 of 2, 11 of 11 | own check `make scan-shift`, PR31 and TR38 |
| Four-state reset run of both netlists, control outputs known | all | all, both levels | own check `make reset-x-gates`, e3d1056 |
| Hand-off read-back of both levels, every corner | pass | pass | `make handoff-all`, PR31 and TR38 |
| Views' port arcs against the timer | within 1% or 0.5 ps | PASS: top 1,392 ports, partition 1,103 ports, no miss at SS, TT or FF | own check `make check-view-ports`, PR31 and TR38 |
| MAC pin order on the routed top | the view's order | 1,264 pins, no miss | own check `make check-pin-order`, TR38 |

## Status

The design is not signed off. The sign-off command passes at both levels:
one `make signoff` from a clean checkout of e3d1056 gave SIGNOFF PASS for
the partition (PR31, 29 checks) and for the top (TR38, 30 checks). Every
one of the project's own checks passed except clock balance and clock
transition, which stand in signoff/pending with their figures. No release
run (`--release`) has been made on these layouts, and release 1.0 (7a1fcfb)
is unchanged.

Closed in the last runs (runs/r13_rtl_mends.rst, design review R36 to R39):

- Admission without room after a discarded frame (R36): a dropped head
  frame's descriptor is freed only once the buffer reader has skipped it,
  so admission never sees an empty buffer that still holds frames. The full
  run's phase 10 failed on the earlier RTL and passes.
- The scrub and waiting lookups (R37): the scrub moves only a credit at
  least 2^19 ticks old, to T - 2^19, so no verdict and no new credit of a
  waiting lookup changes. The police run's phase 8 failed on the earlier
  RTL and passes.
- The scrub held back under a steady load (R38, found while mending R37):
  the police run's last phase requires every stale credit to be moved
  within a round of the table under a one-bank load, and passes.
- Clock wire below clock gates (R39): the flow's trunk selection and the
  clock-trunk report follow the clock through gates, both levels are routed
  with the widened trunk, and the report has no miss; its bad input, a net
  below a gate moved off the trunk layers, is caught.
- The SLVT share is measured on both routed layouts against 28%, with a bad
  input, and CI now runs the coverage check at both levels.
- The ECO takes out hold buffers from the tree stage on paths short of its
  setup margin where the endpoint keeps its hold margin, and the hold
  repair puts back what is needed. The partition's setup went from -2.5 ps
  (PR29) to +2.4 ps.

Open, in signoff/pending where a project check fails:

- `clock-transition`: the worst clock net is 72.9 ps at SS and 61.2 ps at
  TT at the top (a BUFx8 driving twelve leaf buffers and the clock buffers
  of two policer banks), and 60.6 ps at SS in the partition (a net below a
  clock gate), against 60 ps. They were 54.6 and 56.5 ps in TR32 and PR27.
  The flow repairs no clock net to this limit. On the same database the
  flow's own view reads 71.4 ps at the top's net, and 53.7 ps with its
  driver resized to BUFx16f, so the next step is a clock-transition round
  in the ECO.
- `clock-balance` (R32): the partition clock pins' mean against the views'
  latency is -13.7 ps at SS, +3.4 ps at TT and +14.6 ps at FF, and their
  spread 5.1 ps at SS, against 5 ps. The branch wire and the partition's
  tree scale less from SS to FF than the top's cells, so the offsets at SS
  and FF stay 28.3 ps apart and no choice of delay cells meets both. Three
  layouts of the delay were tried (TR20, TR21, TR22 in
  runs/r7_grid_and_branch.rst). Flat timing passes with this offset.
- Margin, an aim and not a limit: the partition keeps +2.4 ps on its
  top-facing inputs in its own run against 10 ps (tried: a repair margin,
  an RTL late-select and sink clustering, runs/r5_closure.rst, and the
  ECO's hold-buffer rule); the top keeps +8.1 ps and flat timing +12.6 ps.
- Mutant survivors: top 16, 92 and 106, partition 105, each with its reason
  in the specification's verification section; draw 92 is proved equal to
  the design by the project's own miter, and the proofs of 16, 105 and of
  the scrub-wait mutation (draw 106, draw 101 on the earlier policer) gave
  no answer. The rates pass their limits.
- The top's timing-driven global placement spread the output arbiter in two
  of five trials of these RTL changes (TR34, TR36), whenever its first
  timing pass found negative slack. The signed-off layout does not show it,
  but a small RTL change can.

RTL freeze: the RTL was frozen at 58df573. The mends of R36 to R38 changed
rtl/desc_queue.sv and rtl/policer.sv after freeze (dd5fc98, 8a2eb14,
30ecbcb), and both levels were laid out again from the changed RTL in new
runs rather than by an ECO on the frozen database, so no ECO script or
patch belongs to them and none is kept. The die was 623.808 x 311.850 um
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
equal the rebuilt ones of e3d1056 (sign-off's rebuilt check, PR31 and
TR38); release 1.0's views are those of 7a1fcfb. For release 1.0, `make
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
