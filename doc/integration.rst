.. ===========================================================================
.. integration.rst   Chip integration notes for the switching core
.. ===========================================================================

=============================================
Amsonia-SWC switching core: integration notes
=============================================

Amsonia-SWC (``switch_core``) is delivered as one hard block on ASAP7. It
contains four hardened port partitions (``port_group``) and the top's own
logic, and is closed for 1.031 GHz at the slow corner (SS, 0.63 V, 100 C) with
the long-life grade applied. Its ports and registers are given in the
interface document (Amsonia-SWC switching core: interface). The chip must
provide the placement, clocks, resets, supplies and port timing given here.

Measured figures come from the layouts of runs TR46 (top) and PR36
(partition) at commit c501501, one ``make signoff`` from a clean checkout,
where they name those runs. The block is not signed off (section 10). Release 1.0 (commit 7a1fcfb,
runs TR23 and PR20) is an earlier layout, with its figures in its own
record. Figures that name runs TR20, TR11 (commit 762c8f7) and PR14 (commit
76f305d) are of earlier layouts, whose outline, pins and scan chain order the
current layouts keep. The top's grid and clock branch changed after TR20
(sections 5.3 and 8.2). The SRAM macros have a typical view and an abstract
only, so every figure that rests on their timing or power is marked as an
estimate.

1. Outline and placement
========================

The block is a rectangle twice as wide as it is tall. Its outline and that of
the partition inside it are given in the table below (both from the abstract
views of runs TR11 and PR14).

===========  ======================  ==============  =========================
Level        Outline (um)            Area (um2)      Core (um)
===========  ======================  ==============  =========================
switch_core  632.448 x 316.170       199,961         630.288 x 314.010
port_group   149.472 x 225.180       33,658          147.312 x 223.020
===========  ======================  ==============  =========================

The block's origin is its south-west corner. The MAC pin order of section 3
assumes the block placed unrotated (R0), with the MAC pins to the south, and a
mirrored placement reverses it. The abstract obstructs every routing layer
from M1 to M9 over the whole outline, so no chip wire may cross the block.

Inside the block the four partitions stand side by side along the south edge,
``u_port_group0`` at the west, above a band of rows that holds one buffer for
every MAC pin. The top's own logic fills a strip along the north edge. The
positions are given in the table below for reference, since the GDS contains
the partitions.

========================  ====================================================
Item                      Position (run TR11)
========================  ====================================================
u_port_group0 to 3        Origins at x = 5.616, 162.864, 320.112 and
                          477.360 um, y = 5.400 um, R0
Channels                  7.776 um between neighbouring partitions
MAC buffer band           4.32 um of rows below the partitions
Strip                     83.43 um high, from y = 231.66 um to the core's
                          north edge
Table banks               Four fakeram_256x64 at y = 272.160 um, centred on
                          the die, against the strip's north edge
========================  ====================================================

2. Pins
=======

The signal pins occupy two edges, as given in the table below. The figures are
read from the abstract of run TR11.

=====  =====  =================  ============================================
Edge   Pins   Layers             Content and span
=====  =====  =================  ============================================
South  1,264  M5                 MAC receive and transmit, x = 10.092 to
                                 622.284 um, in the order of section 3
North  133    M5 (81), M7 (52)   AXI4-Lite, clocks, resets and scan, x =
                                 276.240 to 380.176 um
West   none
East   none
=====  =====  =================  ============================================

The 106 AXI4-Lite pins, with ``axil_clk`` and ``axil_rst_n``, lie within
40 um either side of the north edge's centre, and the remaining 24 control
pins (``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``) in the 24 um east
of them. ``clk`` stands on M7 at x = 316.240 um and ``axil_clk`` on M7 at
x = 316.816 um. The pin placer puts each of the other north pins on M5 or M7,
as the abstract records. Every pin is a minimum-width shape at the edge
(0.024 x 0.084 um on M5, 0.032 um wide on M7), so the chip must reach it from
outside on the same layer. The supply pins are described in section 8.

3. MAC pin order
================

The 1,264 MAC pins take the south edge in the MAC array's order, port 0 at
the west and port 15 at the east. Each port has 79 pins at a pitch of
0.384 um, spanning 29.952 um in a lane of about 36.8 um, in the order of the
table below from west to east. Byte b of port p is bits
[32p + 8b + 7 : 32p + 8b] of the data bus, bit 0 at the west.

=========  =========================================================  =====
Position   Pins of port p                                             Count
=========  =========================================================  =====
0 to 7     ``mac_rx_tdata`` byte 0                                    8
8 to 15    ``mac_tx_tdata`` byte 0                                    8
16 to 31   Byte 1, receive then transmit                              16
32 to 47   Byte 2, receive then transmit                              16
48 to 63   Byte 3, receive then transmit                              16
64 to 71   ``mac_rx_tkeep`` bits 0 to 3, ``mac_rx_tvalid``,           8
           ``mac_rx_tlast``, ``mac_rx_tuser``, ``mac_rx_tready``
72 to 78   ``mac_tx_tkeep`` bits 0 to 3, ``mac_tx_tvalid``,           7
           ``mac_tx_tlast``, ``mac_tx_tready``
=========  =========================================================  =====

The hand-off view ``views/mac_pin_order.csv`` lists every MAC pin in this
order with its direction, port, partition and partition pin name. It is
generated by ``scripts/mac_pin_order.py`` and is not edited by hand. In the
abstract of run TR11 the 1,264 pins stand from west to east in exactly the
order of the view. Each die pin lies directly below the partition pin that it
serves, with one BUFx2 between them in the MAC buffer band.

4. Port timing
==============

4.1 Budgets
-----------

The block is closed against the port budgets in the table below. Every budget
counts from the mean clock arrival at the block's port registers, so the
chip's clock tree must bring the neighbour's clock to its registers at that
same instant. The outside share is the neighbour's, and the inside share is
what the block keeps after the 30 ps setup uncertainty.

================================  ========  ========  ========  ========  ===============
Ports                             Clock     Outside   Hold      Inside    Load on outputs
                                            (max)     (min)
================================  ========  ========  ========  ========  ===============
``mac_rx_*``, ``mac_tx_*``        core_clk  390 ps    0 ps      550 ps    5 fF
``s_axil_*``                      axil_clk  1,050 ps  0 ps      860 ps    10 fF
``scan_in``, ``scan_out`` [9:0]   core_clk  390 ps    0 ps      550 ps    5 fF
``scan_in``, ``scan_out`` [10]    axil_clk  390 ps    0 ps      1,520 ps  5 fF
================================  ========  ========  ========  ========  ===============

Every input, the clock ports included, is timed as driven by a
``BUFx2_ASAP7_75t_R`` of the kit. The neighbour must therefore drive each
input at least as strongly, and load each output with no more than the figure
in the table.

For an input, the neighbour's clock to output and its wire must arrive within
the outside figure, and must not change the input before the clock edge
(hold of 0 ps). For an output, the block's data arrives with the outside
figure left for the neighbour's wire and setup, and changes no earlier than the
clock edge, so any hold time that the neighbour's register needs beyond that
must come from its own wire or delay. Both hold figures apply at the mean
clock arrival, so the skew of the chip's clock between the block and the
neighbour counts against them.

The resets and ``scan_en`` carry no budget of the kind above. ``rst_n`` and
``axil_rst_n`` are asynchronous, with no hold relation to either clock. Each
enters a two-stage synchronizer, and the path from the port to its first
stage is bounded at 970 ps inside the block. ``scan_en`` is static in each
mode. It may change only between shift and capture, and must settle within
9,610 ps (one 10 ns scan period less the scan pins' 390 ps).

4.2 Margins at the ports
------------------------

Sign-off of run TR11 timed the block in both modes at every corner against
these budgets. The margins at the ports are given in the table below.

==============================  ==========  =========================================
Check (mode func)               Slack       Path
==============================  ==========  =========================================
Setup at SS, worst path         +17.7 ps    ``mac_tx_tready[4]`` into ``u_port_group1``
Output setup at SS              +174.9 ps   ``u_port_group3`` to ``mac_tx_tdata[481]``
Output hold at SS               +130.9 ps   ``u_port_group1`` to ``mac_tx_tdata[223]``
Output hold at FF               +59.2 ps    ``u_port_group1`` to ``mac_tx_tdata[223]``
Hold, worst path (FF)           +7.1 ps     Inside the top (``u_csr``)
==============================  ==========  =========================================

Note that the worst setup path of the block is a MAC input. The flat analysis
of section 10 finds less margin on the same paths.

5. Clocks
=========

5.1 Clock ports
---------------

The block takes two clocks, as listed in the table below.

========  ==========  ====================  ==========  =================================
Clock     Port        Mode func             Mode shift  Source
========  ==========  ====================  ==========  =================================
core_clk  clk         1.031 GHz (970 ps)    100 MHz     Chip clock
axil_clk  axil_clk    515.6 MHz (1,940 ps)  100 MHz     ``clk`` divided by two outside
                                                        the block
========  ==========  ====================  ==========  =================================

``axil_clk`` rises on every second rising edge of ``clk``. At the ports its
rising edge must arrive between 30 ps and 120 ps after the matching ``clk``
edge. This range covers the divider's clock to output, about 50 ps at FF and
about 100 ps at SS, with 20 ps either way for the chip's clock wiring between
the divider and the two ports. Both clocks are timed as synchronous, and the
block is closed against this range in every mode and corner, so the offset
must be held within it. An offset outside the range can break setup or hold
on the paths between the two domains.

The transition at both clock ports must be at most 60 ps, the grade's limit
on clock nets. Both clocks must run while either reset is asserted, because
the resets act synchronously inside the block. In mode ``shift`` both ports
take the 100 MHz scan clock with the same offset range.

5.2 Latency
-----------

The chip's clock tree must balance the block's insertion delay against the
neighbours' registers. The latency from each clock port to the registers is
given in the table below, for a rising edge at the port. The sign-off figure
is the mean arrival at the registers as sign-off reports it, timed with the
grade, and for ``axil_clk`` it includes the 75 ps source latency of the constraints. The
Liberty views give the earliest and latest clock tree paths without derate,
at an ideal edge. The views' tables give the growth with the input
transition, about 10 ps at SS for a 40 ps edge.

========  ======  =======================  ============================
Clock     Corner  Sign-off mean (TR46)     Liberty tree paths (TR46)
========  ======  =======================  ============================
core_clk  SS      416.5 ps                 361.3 to 428.8 ps
core_clk  TT      308.9 ps                 277.9 to 342.1 ps
core_clk  FF      256.6 ps                 233.0 to 297.5 ps
axil_clk  SS      490.0 ps                 374.7 to 392.9 ps
axil_clk  TT      361.9 ps                 268.7 to 281.5 ps
axil_clk  FF      297.3 ps                 209.6 to 219.6 ps
========  ======  =======================  ============================

The layout builds the ``axil_clk`` latency up with six delay cells at its
root (three LVT HB4 and three BUFx4 in a column about 8 um apart, each a row
clear of the M6 straps, run TR46), so that its insertion delay matches the
mean of ``core_clk`` and the offset at the ports reaches the registers
unchanged. The clock transition at the registers is at most 38.1 ps at TT
(sign-off, TR46). Every clock net is within 60 ps: at most 50.2 ps at SS at
the top (TR46) and 51.9 ps in the partition (PR36), by ``make
clock-transition``.

5.3 Partition clock pins
------------------------

Each partition has its own clock pin at the middle of its north edge. The
four pins are fed by a branch of their own: a buffer at the clock port, a
root buffer midway along the row of pins, a repeater midway along each arm
and a buffer midway between each pair, all BUFx24, with the same lengths of
wire to every pin. Eight SLVT delay cells (BUFx4 and BUFx2) before the top's
own tree root bring the top's registers to the partitions' mean at SS. The
layout's ECO adds one more buffer, ``partition_clkbuf_delay`` (a BUFx4, LVT,
in TR46), ahead of the branch's buffer at the clock port where the MAC
inputs into the partitions would keep less than 5 ps of setup; it delays
the four pins together (design review R42). The arrivals at the four pins,
from the routed top and sign-off's parasitics with the grade's derates
(``make clock-balance``, run TR46), are given in the table below.

======  =======  =======  =======  =======  ======  =====  ============  ========
Corner  Pin 0    Pin 1    Pin 2    Pin 3    Spread  Mean   Assumed by    Offset
                                                           the views
======  =======  =======  =======  =======  ======  =====  ============  ========
SS      190.2    189.8    189.0    189.3    1.2     189.6  178.5         +11.1
TT      148.5    148.1    147.3    147.6    1.2     147.9  128.5         +19.4
FF      128.7    128.3    127.6    127.9    1.1     128.1  102.9         +25.2
======  =======  =======  =======  =======  ======  =====  ============  ========

All figures are in ps. The assumed latency is the mean arrival at the top's
registers less the partition's own insertion at that corner (238.0 ps at SS,
180.4 ps at TT and 153.7 ps at FF). The spread meets its 5 ps aim at every
corner, and the mean misses it at every corner. The partitions' registers
are clocked through the branch's wire and the partition's own tree, which
scale less from SS to FF than the top's tree and delay cells, all of them
cells, so a mean that matches at SS leaves the partitions' registers later
than the top's at FF; no choice of delay cells closes that gap
(runs/r7_grid_and_branch.rst). The ECO's branch buffer then moves the mean
later at every corner, since the MAC inputs into the partitions are timed
from the top's mean to the partitions' registers. The partitions' registers
therefore stand 11.1 ps after the top's at SS, 19.4 ps at TT and 25.2 ps at
FF. Flat timing across the hierarchy passes at every corner and mode with
this offset (setup +8.6 ps at SS, hold +9.8 ps at FF, run TR46).

6. Resets
=========

The block takes two active-low resets, as listed in the table below.

==========  =========  ============  =====================  ========================
Port        Domain     Assertion     Release                Minimum low time
==========  =========  ============  =====================  ========================
rst_n       Core       Asynchronous  Synchronized inside    16 ``clk`` cycles
axil_rst_n  AXI4-Lite  Asynchronous  Synchronized inside    16 ``axil_clk`` cycles
==========  =========  ============  =====================  ========================

The testbench asserts the core reset for as few as 8 ``clk`` cycles and the
AXI4-Lite reset for as few as 6 ``axil_clk`` cycles, half the minimum or
less.

At power-up both resets are asserted together and held until both clocks are
stable. The table sweep clears the valid bit of every table entry after each
core reset, and the core reset returns every register to its reset value, so
the configuration and the table must be written again after every core reset.

Each reset may also be asserted alone, with the outcomes given in the
interface document, section 4. An AXI4-Lite reset alone keeps the
configuration, the table and the counters, and frames are switched without
interruption. Every AXI4-Lite ready and valid output is low within 4
``axil_clk`` cycles of ``axil_rst_n`` falling, and stays low until 8
``axil_clk`` cycles after it rises. A core reset alone needs the following
from the MACs.

- The transmit MAC must treat a core reset as the end of a frame, because a
  frame being sent on ``mac_tx`` is cut off without its last beat.
- The receive MAC keeps its framing through a core reset and is not reset
  with the block. Which receive ports then discard beats up to the next
  ``mac_rx_tlast`` is given in the interface document, section 4.1.

Asserting both resets together also resets the receive framing of the block,
which then takes the next beat on every port as the start of a frame. Both
resets are therefore asserted together only at power-up, or while every
receive MAC is itself at a frame boundary.

The first access after either reset may be presented in the first cycle after
the reset ends. It waits for its ready and is then served normally. After a
core reset the readies rise within 300 core cycles of ``rst_n`` rising, once
the sweep is done. The figures measured by the testbench in sign-off run TR11
are given in the table below.

================================  ====================
Case                              Readies high after
================================  ====================
Both resets at power-up           265 cycles
Core reset alone, in mid-traffic  284 to 285 cycles
================================  ====================

7. Scan
=======

The block is fully scanned, with clock gating, and has two modes, as listed
in the table below.

=====  ========  ============================  ====================  ======================
Mode   scan_en   Clocks                        Resets                Clock gates
=====  ========  ============================  ====================  ======================
func   0         970 ps and 1,940 ps           Functional            Functional
shift  1         10 ns on both ports           Held inactive inside  Pass the clock through
                                                                     their test enable
=====  ========  ============================  ====================  ======================

Capture cycles run with ``scan_en`` at 0 and are covered by the timing of mode
``func``. The 11 chains are stitched per level and per clock domain, so no
chain needs a lockup latch. They are assigned as in the table below, with
their lengths as stitched in the layouts of runs PR36 and TR46.

=======  =================  =================  ==========  ================
Chain    Ports              Level              Clock       Flops per chain
=======  =================  =================  ==========  ================
0, 1     scan_in/out [0:1]  ``u_port_group0``  core_clk    5,046
2, 3     scan_in/out [2:3]  ``u_port_group1``  core_clk    5,046
4, 5     scan_in/out [4:5]  ``u_port_group2``  core_clk    5,046
6, 7     scan_in/out [6:7]  ``u_port_group3``  core_clk    5,046
8        scan_in/out [8]    ``switch_core``    core_clk    3,966
9        scan_in/out [9]    ``switch_core``    core_clk    3,966
10       scan_in/out [10]   ``switch_core``    axil_clk    155
=======  =================  =================  ==========  ================

The block holds 48,455 scan flops in all. The longest chains set a load or
unload of 5,046 shift cycles, 50.5 us at the 100 MHz scan clock. Chain 10
shifts on ``axil_clk``, so both clock ports must take the scan clock during
shift. A shift through all 11 chains of the stitched netlist of run TR46's
layout passed in simulation (5,101 shift cycles).

8. Power
========

8.1 Supplies
------------

The block has one supply, ``VDD``, and its ground ``VSS``, at the corners in
the table below.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

8.2 Hookup
----------

Both rails enter through a mesh on M7 to M9, whose layers are given in the
table below. The M9 straps are the block's supply pins in its abstract.

=====  ===========  ========  ========  =====================================
Layer  Direction    Width     Pitch     Use
=====  ===========  ========  ========  =====================================
M9     North-south  1.7 um    5.4 um    Supply pins, fed at the bumps
M8     East-west    1.7 um    5.4 um    Mesh
M7     North-south  0.544 um  10.8 um   Mesh over the strip, lands on its M6
                                        straps
M7     North-south  0.544 um  3.6 um    Over each partition, lands on the
                                        partition's M6 pins and ties to M8
=====  ===========  ========  ========  =====================================

VDD and VSS alternate on M8 and M9, 2.7 um apart. The chip's supply must land
on the M9 straps at the bump points that the block's analysis uses. The bumps
stand on a square grid of 32.4 um with 16 um pads, VDD and VSS in a
checkerboard. The bump of row r and column c is centred at
((c + 0.5) x 32.4, (r + 0.5) x 32.4) um from the block's origin, and carries
VDD where r + c is even. The block takes 20 columns by 10 rows, 200 bumps in
all. Each bump's pad joins the M9 straps of its rail that pass under it, and
the analysis feeds each such strap at five points across the pad (the
bump's centre and 3 um and 6 um to either side), which gives 1,475 feed
points on VDD and 1,450 on VSS (commit 102b611). The layout writes these
points into ``power_sources.toml`` in its build folder, and ``make
power-sources`` copies them into sign-off's configuration.

The M7 straps over the partitions are three times as dense as over the
strip, because sign-off draws each partition's current at the middle of its
supply pins, along the partition's centre line, and that current rises
through the M7 straps there (runs/r7_grid_and_branch.rst).

Inside each partition the supply pins are 52 straps per rail on M6, 0.288 um
wide, across the partition's core. The partition's SRAMs take their supply
from the M5 straps over their M4 bars.

8.3 Static drop
---------------

The static IR drop inside the block is at most 2% per rail, counted from the
bump points. The drops of the two levels add, so the limit is shared as in
the table below, with the figures measured. Any drop outside the block comes
on top of it.

===========  =====  ===============  =============================  ===================
Level        Share  At 0.63 V        Measured (estimate)            Run, analysis
===========  =====  ===============  =============================  ===================
port_group   0.6%   3.8 mV per rail  0.20% (1.40 mV), worst rail    PR36, sign-off
switch_core  1.4%   8.8 mV per rail  VDD 0.87% (6.06 mV), VSS       TR46, sign-off
                                     1.05% (7.36 mV)
===========  =====  ===============  =============================  ===================

The partition's figure takes its 52 M6 pin shapes per rail as ideal
supplies. The top's figure is sign-off's, at the feed points of section
8.2, and counts the four partitions' current from the partition's own run
(84.2 mW each) as well as the top's cells and table banks, 376.5 mW in all.
Its worst point is the middle of partition 3, where sign-off draws that
partition's current. The sum of the two levels' worst drops, 1.25%, stays
inside the 2% budget. The layout's own analysis leaves the partitions'
current out and serves only as a cross-check.

Sign-off's power and drop analyses take every macro as active, at the powers
in the table below. These powers rest on the SRAMs' typical-only views, so
the drop figures are estimates.

===========  =========================  ===========================  ======
Level        fakeram_256x64 at 2.0 mW   fakeram_256x128 at 3.5 mW    Total
===========  =========================  ===========================  ======
port_group   8, 16.0 mW                 4, 14.0 mW                   30 mW
switch_core  4, 8.0 mW (own)            none                         8 mW
Block        36, 72.0 mW                16, 56.0 mW                  128 mW
===========  =========================  ===========================  ======

The power of one partition in the sustained workload at TT is 84.2 mW
(sign-off, PR14, estimate).

9. Hand-off views
=================

Both levels are delivered from their routed databases. ``make LEVEL=port_group
handoff`` and ``make LEVEL=switch_core handoff`` build the level up to its GDS
and gather its views in ``build/handoff/<level>``, and ``make handoff-all``
does both. The files of each level are listed in the table below.

==============  ===============================  ===========  ==================================
View            File                             Corners or   Made by
                                                 modes
==============  ===============================  ===========  ==================================
GDS             ``<level>.gds``                               GDS merge of the routed layout
LEF abstract    ``<level>.lef``                               ``write_abstract_lef``, occupied
                                                              layers blocked
Liberty         ``<level>_ss.lib``,              SS, TT, FF   ``write_timing_model``, one corner
                ``<level>_tt.lib``,                           a session, SS with the grade's
                ``<level>_ff.lib``                            aging derate
Netlist         ``<level>.v``                                 ``write_verilog`` of the routed
                                                              database, without supply pins
SPEF            ``<level>_ss.spef``,             SS, TT, FF   ``extract_parasitics`` with the
                ``<level>_tt.spef``,                          kit's rules, one corner a session
                ``<level>_ff.spef``
SDC             ``sdc/constraints/``             func, shift  Copied as written, with the
                ``<level>.func.sdc``,                         grade in ``sdc/grade``
                ``.shift.sdc``, ``.common.sdc``
MAC pin order   ``mac_pin_order.csv``                         Copied from ``views``
Manifest        ``MANIFEST``                                  Size and SHA-256 of each file
==============  ===============================  ===========  ==================================

The LEF abstract and the three Liberty views of each level are also committed
under ``views/``, in a folder per level, so that the chip's floorplan and
timing can start without a build. The GDS of ``switch_core`` contains the
four partitions. Every port of both levels is registered, so no timing arc of
the Liberty views passes through an SRAM.

The Liberty views are timed on the extracted wires with the grade's derates of
their corner. They are written from the layout constraints, which leave
``scan_en`` free, so the shift paths have arcs at the functional period too.
The constraints are read without ``set_driving_cell``, because the timing
model would otherwise count the driver of each clock port (about 25 ps) into
every arc. The source latency of ``axil_clk`` is not part of the views, so the
chip's own clock timing supplies it. The clock tree paths of the views carry
no derate.

The kit's full adder times its inverted sum from its own carry output, an
arc from one output pin to another, and the written timing model leaves
paths through such an arc out. The MAC transmit ready is the one port whose
path runs through logic in its cycle, to the egress counts, so the
partition's floorplan stage rebuilds the 32 full adders in the fan-out of
the four ``mac_tx_tready`` inputs from an XOR, an XNOR, a majority gate and
an inverter each. Every other port is registered at the partition's edge.
``make check-view-ports`` compares each port's arcs in the views with the
timer on the delivered netlist and parasitics.

The netlist leaves out the tap, fill and decap cells. The SPEF of
``switch_core`` covers the top's own nets, and each partition instance takes
the SPEF of ``port_group`` under its instance path. The kit's extraction rules
hold a single RC model, so the three SPEF files of a level carry the same
parasitics, apart from run-to-run differences below 0.1% on a few nets.

The SDC files are the sign-off constraints. The common file sources the grade
by a path relative to its own folder, which the copy keeps. It also sources
the SDC helper of the sign-off installation for the port budgets, which the
chip's timing must provide.

``make handoff-only`` gathers the views from a routed database and GDS that
already exist, in ``HANDOFF_SOURCE`` (by default the level's build folder),
into ``HANDOFF_DIR``, and stops if either input is missing or empty, or if the
GDS is older than the database. Each delivered file is then read back once
per corner, and the target fails on any of the checks in the table below.
The manifest is written last, so a folder without one is incomplete.

===================  ===========================================================
Check                Condition
===================  ===========================================================
Files                Every file present and not empty
Ports                The netlist, the abstract and the Liberty cell name the
                     same ports
Corner               The Liberty view has the kit's voltage and temperature of
                     its corner
Parasitics           The SPEF names only nets and pins of the netlist, and
                     annotates every net with a load
Clock tree           Each clock's tree paths in the Liberty view lie between the
                     earliest early and the latest late arrival at the
                     registers, timed on the netlist and SPEF
Constraints          Both modes read with every object found
===================  ===========================================================

The state of the two sets is given in the table below.

===========  ======  ==============================================================
Level        Run     Read-back
===========  ======  ==============================================================
port_group   PR36    Every check at SS, TT and FF passed, manifest written
switch_core  TR46    Every check at SS, TT and FF passed, manifest written
===========  ======  ==============================================================

10. Known limits
================

The limits below are open. Each names the run that showed it.

- The block is not signed off. The sign-off command passes at both levels
  (PR36 and TR46, from a clean checkout of c501501), but the project's
  clock-balance check fails and stands in the block's pending list. No
  release run has been made on these layouts.
- The partitions' registers stand 11.1 ps after the top's at SS, 19.4 ps at
  TT and 25.2 ps at FF, against 5 ps; the spread of the partition clock pins
  is 1.2 ps (section 5.3, TR46).
- The partition keeps +2.4 ps of setup on its top-facing inputs in its own
  run (PR36), against an aim of 10 ps. The top keeps +20.2 ps, on the MAC
  ready ``mac_tx_tready[10]`` into partition 2 (TR46), and flat timing
  across the hierarchy keeps +8.6 ps on the same inputs, since its port budgets count from
  the mean over every register, the partitions' later registers included.
- Sign-off's DRC draws a share of each die's windows (69 of 345 in the
  partition, PR36, and 410 of 2,048 at the top, TR46); the other windows
  were not checked.
- A chip session that sources the grade applies its cell derates again to the
  delay arcs of the block's Liberty views, which already carry the derates of
  their corner. The top's own sign-off times the partitions' views the same
  way. This margin is counted twice and is pessimistic. It follows from how
  the derates are set, and was not measured.
- Every figure that rests on the SRAMs' timing or power is an estimate, as
  listed in the table below.

==========================================  ================================================
Figure                                      Basis
==========================================  ================================================
Timing of paths into and out of the SRAMs   Typical view with a 10% derate, at every corner
(both levels)
Static IR drop of both levels               2.0 mW per 256x64 and 3.5 mW per 256x128, typical
Power of the block                          The same macro powers, and the workload's activity
==========================================  ================================================

11. Long-life grade
===================

11.1 Applying the grade
-----------------------

The long-life grade is a set of timing derates, transition limits and clock
layers laid over the installed ASAP7 kit. It is the file
``grade/long_life.tcl`` (``sdc/grade/long_life.tcl`` in the hand-off set). It
copies and changes no file of the kit, so the kit's Liberty, LEF and
extraction rules are read as installed.

Every timing session of the block or of the chip around it sources the grade
after its clocks are created, and the grade stops with an error if no clock
exists yet. The common SDC of each level does this by a path relative to its
own folder, so reading a mode's SDC applies the grade. A chip that times the
block under its own constraints sources the grade the same way, after its
``create_clock`` commands. A session at SS takes the following form, with the
kit's SS libraries, the block's SS view and the chip's own netlist and SDC.

::

    set grade_role slow
    read_liberty <each SS library of the kit>
    read_liberty switch_core_ss.lib
    read_verilog chip.v
    link_design chip
    read_sdc chip.sdc
    source sdc/grade/long_life.tcl

The grade takes its factors from the corner role of the session, which is
found in the order of the table below. Without a role it takes the slow
corner's factors and prints a message, and an unknown role stops it.

========================  =======================================================
Source                    Use
========================  =======================================================
``SIGNOFF_ROLE``          Environment variable, set by the sign-off command
``grade_role``            Tcl global variable, set by the layout scripts
``GRADE_ROLE``            Environment variable, for any other session
========================  =======================================================

The role is ``slow``, ``typical`` or ``fast``, and must match the corner of
the libraries read (SS, TT or FF). OpenSTA holds one set of derates per
session, so each corner is timed in a session of its own. A session that
holds several corners takes the slow factors, which is pessimistic at the
fast corner.

11.2 Changes
------------

The grade sets the values in the table below.

====================================  ===========  ==========  ==========
Item                                  SS           TT          FF
====================================  ===========  ==========  ==========
Cell delay, late                      1.113        1.05        1.05
Cell delay, early                     0.95         0.95        0.95
Net delay, late and early             1.05, 0.95   1.05, 0.95  1.05, 0.95
SRAM macro delay, late                1.166        1.10        1.10
SRAM macro delay, early               0.90         0.90        0.90
Transition limit, whole design        120 ps       120 ps      120 ps
Transition limit, clock paths         60 ps        60 ps       60 ps
====================================  ===========  ==========  ==========

The late cell derate at SS is the 5% OCV times the aging derate 1.06.
The aging applies to late cell delays at the slow corner only. The SRAM
macros take 10% instead of 5% either way, because they have a typical view
only, and take the aging on top at SS.

The grade also names the clock trunk layers of each level, as given in the
table below. The layout scripts route the clock trees on them and estimate
the clock wires on the lower one, and the clock trunk report judges the routed
layouts against them. Clock wire from the root to the last buffer level stays
on these layers, apart from vias and pin access.

===========  ============
Level        Trunk layers
===========  ============
port_group   M5, M6
switch_core  M6, M7
===========  ============

11.3 What it leaves alone
-------------------------

The grade leaves the following as the kit and the constraints give them.

- The kit's files, its corners' voltages and temperatures, its cell
  capacitance limits and its extraction rules.
- The clock periods, the clock uncertainty (30 ps at setup, 8 ps at hold),
  the ``axil_clk`` offset and the port budgets, which the constraints set.
- Early delays and net delays, which take the OCV factors alone, with no
  aging.
- Fanout, which no limit of the kit or the grade bounds.
- The clock tree paths of the Liberty views, which carry no derate.
