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

![Top level after routing, run TR32](runs/pictures/switch_core_routed.png)

## Targets and results

The figures below are from one `make signoff SIGNOFF_FLAGS="--record -j 14"`
made from a clean checkout of commit 1dba0a5, with build/ linked to an empty
folder: PR27 for the partition and TR32 for the top
(runs/r12_clean_run.rst; its recorded figures are in runs/signoff.csv). Slack is sign-off's own, at SS with the long-life grade (1.06 aging
derate on top of 5% OCV) unless a corner is named, on sign-off's extraction.
The SRAMs have only a typical view and an abstract, so every figure that
rests on their timing or power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 15.0 beats per cycle | 15.728 | bench `+test=workload`, PR27 |
| Policing verdict latency | at most 9 cycles | 8 | bench `+test=latency`, PR27 |
| Partition sign-off, every check | SIGNOFF PASS | PASS (29 checks); release run PASS (30 checks, 16 of 16 figures equal) | PR27, PR28 |
| Partition setup slack | no negative slack | +3.1 ps at SS (+62.9 TT, +84.1 FF); MAC inputs +12.3 ps | PR27 |
| Partition hold slack | no negative slack | +9.1 ps worst (FF) | PR27 |
| Partition static drop | at most 0.6% | 0.34% VDD, 0.18% VSS (estimate) | PR27 |
| Partition power, workload at TT | none set | 84.2 mW (estimate) | PR27 |
| Top sign-off, every check | SIGNOFF PASS | PASS (30 checks) | TR32 |
| Top setup slack | no negative slack | +0.4 ps at SS (+200.4 TT, +284.8 FF) | TR32 |
| Top hold slack | no negative slack | +11.6 ps worst (FF) | TR32 |
| Top static drop, partitions' current included | at most 1.4% per rail | 0.87% VDD, 1.05% VSS (estimate) | TR32 |
| Top power, workload at TT, partitions included | none set | 376.6 mW (estimate) | TR32 |
| Top DRC (as drawn by the command), LVS, routing, electrical, clocks | sign-off | pass | TR32 |
| Die area, top | at most 202,000 um2 | 199,961 um2 (632.448 x 316.170 um) | TR32 |
| Die area, partition | at most 34,000 um2 | 33,658 um2 (149.472 x 225.180 um) | PR27 |
| Top cells (plan 17,000) | 50,000 x 1.5 | 50,056 synthesized, 74,778 placed | TR32 |
| Partition cells (plan 22,000, DESC_DEPTH 4) | 44,000 x 1.5 | 39,914 synthesized, 60,002 placed | PR27 |
| Cells over all five instances (requirements' estimate about 105,000) | none set | 209,712 synthesized, 314,786 placed (runs/s1_first_synthesis.rst gives the difference) | PR27, TR32 |
| Partition utilization, synthesized netlist (outline sized at 53%) | 53% | 53.0%; 57.9% placed and 61.0% routed, for information | own floorplan check, PR27 |
| Mutants caught, top | 85% all, 70% control | 96.7%, 90.0% (survivors 16, 92, 101; 92 proved equal by the project's own miter) | TR32 |
| Mutants caught, partition | 85% all, 70% control | 100.0%, 95.0% (survivor 105) | PR27 |
| Coverage, top and partition (lines, branches) | 90% | 99.3%, 98.3%; 99.5%, 99.1% | TR32, PR27 |
| Partition clock pins: spread, and mean against the views' latency | 5 ps each, at SS, TT and FF | spread 4.0, 3.9, 3.7 ps; FAIL on the mean: -11.6 ps at SS, +6.0 TT, +17.4 FF (pending) | own check `make clock-balance`, TR32 |
| Clock transition, every clock pin and net | 60 ps at SS, TT and FF | PASS: partition 56.5 ps at SS (49.5 TT, 49.0 FF), top 54.6 ps at SS (50.4 TT, 49.2 FF), worst clock nets | own check `make clock-transition`, PR27 and TR32 |
| Clock wire on trunk layers, pin access aside | all | PASS: no miss at either level | own check `make clock-trunk`, PR27 and TR32 |
| Flat timing across the hierarchy, every corner and mode | no negative slack | PASS: setup +1.6 ps at SS (paths crossing into the partitions), hold +9.1 ps at FF | own check `make flat-timing`, PR27 and TR32 |
| Scan shift through every chain | every chain | 2 of 2, 11 of 11 | own check `make scan-shift`, PR27 and TR32 |
| Four-state reset run of both netlists, control outputs known | all | all, both levels | own check `make reset-x-gates`, 1dba0a5 |
| Hand-off read-back of both levels, every corner | pass | pass | `make handoff-all`, PR27 and TR32 |
| Views' port arcs against the timer | within 1% or 0.5 ps | PASS: top 1,392 ports, partition 1,103 ports, no miss at SS, TT or FF | own check `make check-view-ports`, PR27 and TR32 |
| MAC pin order on the routed top | the view's order | 1,264 pins, no miss | own check `make check-pin-order`, TR32 |

## Status

The design is not signed off. The sign-off command passes at both levels:
one `make signoff` from a clean checkout of 1dba0a5 gave SIGNOFF PASS for
the partition (PR27, 29 checks) and for the top (TR32, 30 checks), and every
one of the project's own checks passed except clock balance, which stands
in signoff/pending with its figure and cause. The partition's release run
on the same layout passed (PR28, 30 checks); the top's was not made. Release
1.0 (7a1fcfb) is unchanged.

Closed in the last runs (runs/r11_trunk_and_adders.rst):

- Clock wire on the trunk layers (R33): the top's trunk cells stand a row
  clear of the M6 supply straps, and both levels' trunk nets are held to
  their trunk layers in both routers. The clock-trunk report has no miss at
  either level (from 5 misses at the top, the longest 31.0 um, in TR23).
- The partition's view arcs (R27): the 32 full adders behind
  `mac_tx_tready` are rebuilt from gates, whose arcs the timing model keeps.
  The views agree with the timer on every port of both levels at SS, TT
  and FF (from 4.4 ps on `mac_tx_tready[1]` in PR20).
- A slew miss at the port `mac_rx_tdata[54]` (R34), seen in a clean build of
  6ca6fe0: the ECO now buffers an input port whose own wire misses the
  limit, and stops if any slew miss is left.
- Clock transition on the axil_clk delay cells (R35): LVT coarse delay
  cells, 54.6 ps worst at SS against 60 ps (from 60.3 ps with RVT).
- The MAC inputs of the partition keep +12.3 ps of setup in its own run,
  above the 10 ps aim.
- Earlier closures stand: the balanced partition clock branch (R26), the MAC
  ready port buffer (R28), the delay-cell column (R29), the top's grid over
  the partitions (R30), the branch repeaters (R31), the corrected power
  limits, the race-free bench, and the floorplan check on the synthesized
  netlist.

Open, in signoff/pending where a project check fails:

- `clock-balance` (R32): the spread among the partition clock pins is 4.0,
  3.9 and 3.7 ps, but their mean against the views' latency is -11.6 ps at
  SS, +6.0 ps at TT and +17.4 ps at FF, against 5 ps. The partitions'
  registers are clocked through the branch's wire and the partition's tree,
  which scale less from SS to FF than the top's cells, so the offsets at SS
  and FF stay 29.0 ps apart and no choice of delay cells meets both. Three layouts of the delay were tried (TR20, TR21, TR22 in
  runs/r7_grid_and_branch.rst). Flat timing passes with this offset.
- Margin, an aim and not a limit: the partition's top-facing inputs keep
  +3.1 ps in its own run against 10 ps (tried: a repair margin, an RTL
  late-select and sink clustering, runs/r5_closure.rst), and the top keeps
  +0.4 ps at SS, on `u_port_group2/pol_req_valid[3]` into the policer; flat
  timing reads +1.6 ps on the paths that cross into the partitions.
- Mutant survivors: top 16 and 101, partition 105, each with its reason in
  the specification's verification section; top draw 92 is proved equal to
  the design by the project's own miter, which the command's proof does not
  finish (runs/r10_mutant_runs.rst). Proofs of 16, 101 and 105 gave no
  answer. The rates pass their limits.
- No release run (`--release`) of the top has been made on these layouts.

RTL freeze: the RTL is frozen at 58df573; nothing in the RTL has changed since.
The die was 623.808 x 311.850 um at freeze and is 632.448 x 316.170 um,
since the MAC buffer band (853d58b) raised the partitions by 4.32 um and the
west and east margins grew by the same amount. Each partition is 149.472 x
225.180 um.

## Release 1.0

Release 1.0 is commit 7a1fcfb, with the layouts of runs PR20 and TR23. It is
not signed off, for three own checks that failed on its layouts: clock
balance, clock trunk and the partition's view arcs (runs/r8_release_run.rst).
The later layouts of PR27 and TR32 close the last two. The release runs were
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
equal the rebuilt ones of 1dba0a5 (sign-off's rebuilt check, PR27 and
TR32); release 1.0's views are those of 7a1fcfb. For release 1.0, `make
handoff-all` from a clean checkout of 8450882 built both sets in 17 minutes,
with every check of their read-back passed, LEF and Liberty views equal to
views/ as they stood then and both GDS files equal byte for byte to those of
the release build.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, then three jobs side by side: the
sign-off command's design, bench and mutant checks on the top, the same on
the partition with the pin-order check, and the partition's flow through
global placement with its equivalence proof and floorplan check, the
four-state reset run and the early sign-off run (constraints and taps) of
both levels.

`make signoff` builds both levels to GDS and both hand-off sets, runs the
whole sign-off of each level and then every own check (scan shift, clock
trunk, floorplan, pin order, hand-off read-back and port arcs with their bad
inputs, the four-state reset run of both netlists, flat timing, clock balance
and clock transition with their bad inputs). `make signoff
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
