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

![Top level after routing, run TR10](runs/pictures/switch_core_routed.png)

## Targets and results

The figures below are from the runs named, at the commit given. Slack is
sign-off's own, at SS with the long-life grade (1.06 aging derate on top of 5%
OCV) unless a corner is named, on sign-off's extraction. The SRAMs have only a
typical view and an abstract, so every figure that rests on their timing or
power is an estimate. Run records are in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload | at least 15.0 beats per cycle | 15.728 | bench `+test=workload`, PR14 76f305d |
| Policing verdict latency | at most 9 cycles | 8 | bench `+test=latency`, PR14 76f305d |
| Partition sign-off, every check | SIGNOFF PASS | PASS (27 checks) | PR14, 76f305d |
| Partition setup slack, routed | no negative slack | +1.8 ps at SS | PR14, 76f305d |
| Partition hold slack, routed | no negative slack | +9.1 ps worst | PR14, 76f305d |
| Partition static drop | at most 0.6% | 0.20% (estimate) | PR14, 76f305d |
| Partition power, workload at TT | none set | 84.2 mW (estimate) | PR14, 76f305d |
| Top sign-off, every check | SIGNOFF PASS | FAIL: slews, and two stale pending rows; power and drop open | TR10, 8c2d7a7 |
| Top setup slack, routed | no negative slack | +19.3 ps at SS (+207 TT, +283 FF) | TR10, 8c2d7a7 |
| Top hold slack, routed | no negative slack | +10.2 ps worst (FF) | TR10, 8c2d7a7 |
| Top slew limit | 120 ps | 17 pins over at SS, worst 221.2 ps | TR10, 8c2d7a7 |
| Top MAC port buffers | every port | all 1,264 buffered | TR10, 8c2d7a7 |
| Top DRC (410 of 2,048 windows, as drawn by the command), LVS, routing | sign-off | pass | TR10, 8c2d7a7 |
| Top static drop (flow's own analysis at the bump points, estimate) | at most 1.4% per rail | 0.79% VDD, 0.91% VSS | TR10, 8c2d7a7 |
| Top equivalence, gate-level runs, crossings, clocks, grid, macros, placement | sign-off | pass | TR10, 8c2d7a7 |
| Top cells (plan 17,000) | 34,000 x 1.5 | 49,752 logic, 76,187 placed | TR10, 8c2d7a7 |
| Partition utilization (outline sized at 53%) | 53% | 61.0% after scan, tree and repair | PR14, 76f305d |
| Outline | 2:1 | 632.448 x 316.170 um | TR10, 8c2d7a7 |
| Top channels | at most 12 um | 7.78 um | TR10, 8c2d7a7 |
| SLVT share of cells, partition and top | at most 28% | 7.2% of 59,798, 15.4% of 76,187 routed cells | PR14 76f305d, TR10 8c2d7a7 |
| Partition cells (plan 22,000, DESC_DEPTH 4) | 44,000 x 1.5 | 39,910 logic, 59,798 placed | PR14, 76f305d |
| Clock wire on trunk layers (partition, top) | all, pin access aside | 99.9% (1 miss, 1.83 um), 99.3% (10 misses) | own report on PR14 and TR10 layouts, 8c2d7a7 |
| Scan shift through every chain (partition, top) | every chain | 2 of 2, 11 of 11 | own check on PR14 and TR10 layouts, 8c2d7a7 |
| Four-state reset run, control outputs known | all | all, both levels | own check at RTL freeze |
| Mutants caught, top | 85% all, 70% control | 96.7%, 90.0% (survivors 16, 92, 101) | TR10, 8c2d7a7 |
| Mutants caught, partition | 85% all, 70% control | 93.3%, 85.0% (survivors 2, 18, 99, 105, 108) | PR14, 76f305d |
| Coverage, top (lines, branches) | 90% | 99.3%, 98.3% | TR10, 8c2d7a7 |
| Coverage, partition (lines, branches) | 90% | 99.5%, 99.1% | PR14, 76f305d |
| Flat timing across the hierarchy | no negative slack | pass: setup +19.3 ps (top), +2.1 ps (crossing), +39.6 ps (partition) at SS; hold +9.1 ps worst at FF | own script on TR10 and PR14 sign-off parasitics, 8c2d7a7 |

## Status

The partition is signed off: run PR14 passes every check of a whole
sign-off run (SIGNOFF PASS). The top is not signed off.

Closed: the specification, interface, integration notes and design review
(doc/), the reference model and its tests, the self-checking testbench (twelve
runs at both levels, all passing at RTL and gate level), the full-size RTL of
both levels, and the partition's sign-off. Both levels route to GDS with no
router violation, through an ECO stage that repairs timing and slews on the
extracted routed layout. The top's MAC ports are buffered in a fenced band of
rows below the partitions (R23), and the SRAM clock pins are driven within
the grade's 60 ps at both levels (R24). The top's whole sign-off run TR10
passes equivalence, the bench and gate-level runs, coverage, mutants,
crossings, placement, grid, parasitics, setup and hold in both modes at every
corner, LVS, routing, clocks and DRC on the 410 windows that the command
draws. Both levels' hand-off sets (`make handoff-only` at each level) were
built from these layouts and read back.

RTL freeze: the RTL is frozen at 58df573; nothing in the RTL has changed since.
The die was 623.808 x 311.850 um at freeze and is now 632.448 x 316.170 um,
since the MAC buffer band (853d58b) raised the partitions by 4.32 um and the
west and east margins grew by the same amount. Each partition is 149.472 x
225.18 um. Later RTL changes need a reason from a report, a review finding or
a failing test.

Open, each with its figure in signoff/pending or below:

- The top's power and drop checks stop on a locked SRAM power that names
  fakeram_256x128 for the top, where no such macro stands (all 48 are in the
  partitions). The limits misstate the top; the partition's run and the flow's
  own drop analysis stand in (0.79% on VDD and 0.91% on VSS in run TR10,
  estimate).
- 17 pins at SS (9 at TT, 7 at FF) exceed the 120 ps slew limit on
  sign-off's extraction, worst 221.2 ps, on nets at the strip's south edge
  near the die's centre that route far around crowded partition pins. The
  ECO's slew round took the flow's count from 104 to 25; further rounds left
  the router unable to close that area.
- The top's run ends in FAIL on two further items that are no misses: the
  pending rows for its DRC and its MAC port buffers were written before the
  run, both checks passed, and a row with nothing under it fails its check.
  Both rows are now removed; no run with the cleaned list has been made.
- The flow's routed report of the top reads one clock-tree pin
  (clkbuf_5_1_0_clk/A) at 72.6 ps against the grade's 60 ps for clock paths.
  Sign-off's clock check passes (clock slew 38.4 ps at the registers).
- The clock-trunk report finds short pieces off the trunk layers: 1 in the
  partition (1.83 um on M4 at the root), 10 at the top (the longest 10.1 um;
  four of them are trunk nets with no wire beyond pin access, which the
  report counts as misses).
- The partition's utilization is 61.0% after scan, tree and repair against
  the 53% at which its outline was sized; the floorplan check, which judges
  the placed netlist, passes.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, then three jobs side by side: the
sign-off command's design, bench and mutant checks on the top, the same on
the partition with the pin-order check, and the partition's flow through
global placement with its equivalence proof and floorplan check, the
four-state reset run and the early sign-off run (constraints and taps) of
both levels. `make signoff`
builds both levels to GDS and runs the whole sign-off and the project's own
checks; `make handoff-all` gathers each level's views for chip integration;
`make bench-run TEST=wrap` runs the time-base wrap test that the sign-off list
leaves out.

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
| views/ | Hand-off views kept in the repository (MAC pin order) |
| runs/ | Table of runs, a record of each run that decided something, sign-off figures |
