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

![Top level after placement](runs/pictures/switch_core_placed.png)

## Targets and results

The figures below are from the runs named, at the commit given. Slack is at SS
with the long-life grade (1.06 aging derate on top of 5% OCV), 30 ps setup
uncertainty and ideal clocks, since no clock tree is built yet. Figures that
rest on the SRAMs' typical-only timing are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload | at least 15.0 beats per cycle | 15.728 | bench `+test=workload`, 7911479 |
| Policing verdict latency | at most 9 cycles | 8 | bench `+test=latency`, 7911479 |
| Partition setup WNS after placement | within 5% of 970 ps (-49 ps) | +34.0 ps | P1, 722db05 |
| Top setup WNS after placement, global route | within 5% of 970 ps (-49 ps) | +10.6 ps, +13.9 ps | P2, 722db05 |
| Top strip overflow at global route | none | 0 | P2, 722db05 |
| SLVT share of cells, partition | at most 28% | 4.5% | S1, 7723f7d |
| SLVT share of cells, top | at most 28% | 7.4% | S1, 7911479 |
| Partition cells (plan 22,000, DESC_DEPTH 4) | 44,000 x 1.5 | 37,797 | S1, 7723f7d |
| Top cells (plan 17,000) | 34,000 x 1.5 | 44,096 | S1, 7911479 |
| Partition utilization (outline sized at 53%) | 53% | 58.3% after scan and repair | P1, 722db05 |
| Outline | 2:1 | 613.44 x 306.72 um | P2, 722db05 |
| Top channels | at most 12 um | 7.78 um | P2, 722db05 |
| Partition setup and hold after routing (sign-off extraction) | no negative slack | setup -1.5 ps at SS, hold -60.8 ps at SS | PR5, 546f23f |
| Partition clock-pin slew at TT | at most 60 ps | 79.1 ps at 11 pins | PR5, 546f23f |
| Partition routing, LVS, equivalence, electrical | sign-off | pass | PR5, 546f23f |
| Top static IR drop (flow's own analysis, estimate) | at most 1.4% per rail | 1.14% VDD, 1.36% VSS | TR4, 546f23f |
| Clock wire on trunk layers (partition, top) | all, pin access aside | 99.2%, 99.6% | PR4 15e5064, TR4 546f23f |
| Mutants caught, top (all, control) | 85%, 70% | 29 of 30, 18 of 20 | bench at bc6e037 |
| Coverage, top (lines, branches) | 90% | 99.3%, 98.4% | bench at 78a00d3 |
| Power, DRC after the last change, whole sign-off run | sign-off | not run yet | |

## Status

Neither level is signed off.

Closed: the specification and interface (doc/), the reference model and its
tests, the self-checking testbench (twelve runs, all passing at both levels,
with mutants caught at both levels in CI), the full-size RTL of both levels,
synthesis at SS, placement of both levels on the designed floorplan within the
placement target, and the project's own scan shift, four-state reset and
clock-trunk scripts.

Open: both levels route to GDS, but the partition's hold on its top-facing
inputs misses by about 61 ps at SS, which its 150 ps share of the input budget
cannot hold (run record r1_first_routing). The top has not had a whole
sign-off run, the flat timing across the hierarchy has run only on the
project's own extraction, and power, gate-level simulation, crossings, DRC
after the last change and the hand-off views are not judged. RTL freeze is not
declared. signoff/pending lists each open sign-off item with its figure.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, the sign-off command's design, bench and
mutant checks on both levels, the partition's flow through global placement
with its equivalence proof and floorplan check, and the early sign-off run
(constraints and taps) of both levels. `make signoff` builds every level and
runs the full sign-off.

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
| signoff/ | Sign-off configurations, locked limits and pending items |
| views/ | Hand-off views kept in the repository (MAC pin order) |
| runs/ | Table of runs and a record of each run that decided something |
