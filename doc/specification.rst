.. ===========================================================================
.. specification.rst   Design specification of the switching core
.. ===========================================================================

=========================================
Amsonia-SWC switching core: specification
=========================================

Amsonia-SWC is the 16-port switching core of an ARINC 664 network switch. It is
built on ASAP7 for 1.031 GHz at the slow corner (SS, 0.63 V, 100 C) with the
long-life grade applied. The behaviour at its ports is given in the interface
document (Amsonia-SWC switching core: interface). This document gives the
structure that implements it: the levels, the units, the pipeline, the
memories, the clocks and the floorplan.

1. Levels and units
===================

The design has two levels. The partition ``port_group`` serves four ports. It is
hardened once and placed four times as ``u_port_group0`` to ``u_port_group3``,
instance g serving ports 4g to 4g+3. The top ``switch_core`` holds the
virtual-link table and its policer, the output arbiters, the crossbar, the
register block and the reset sequencer. The units are listed in the table
below, one module per file in ``rtl/``.

===========  ================  ===================================================
Level        Module            Function
===========  ================  ===================================================
port_group   port_group        Four port lanes, boundary registers
port_group   ingress           Receive register, CRC-32, link ID, buffer write
port_group   desc_queue        DESC_DEPTH frame descriptors, requests, verdicts
port_group   buffer_reader     Input buffer read behind the writer, crossbar send
port_group   egress            FIFO write with commit or rollback, priority drain
port_group   crc32_update      CRC-32 of one to four bytes
switch_core  switch_core       Partitions, top units, reset synchronizers
switch_core  policer           Request slots, issue pick, table pipeline, scrub
switch_core  output_arbiter    Age order, FIFO credits, 16-way grant per output
switch_core  crossbar          16 x 16 selection, registered above each output
switch_core  csr               Registers, counters, table commands (core_clk)
switch_core  axil_slave        AXI4-Lite protocol (axil_clk)
switch_core  reset_sequencer   Ready gating, logic reset, table sweep order
shared       sram_256x64       Wrapper of fakeram_256x64
shared       sram_256x128      Wrapper of fakeram_256x128
shared       clock_gate        Wrapper of the kit's ICGx1 clock gate
shared       reset_sync        Two-stage reset synchronizer
===========  ================  ===================================================

``DESC_DEPTH`` is a parameter of ``port_group`` (accepted range 4 to 16). It is
set from the first synthesis to the value that brings ``port_group`` nearest
22,000 cells, and is never overridden at instantiation. The first synthesis at
SS gave 37,797 cells at 4 and 42,337 at 8 (the run records give the table), so
``DESC_DEPTH`` is 4. The partition is well above the plan's estimate at every
value, because the boundary registers, the flat CRC-32 of four lanes and the
transmit queues do not scale with the descriptors.

2. Partition interface
======================

Every partition port is registered at the partition boundary, inputs and
outputs alike. Index k is the local port (0 to 3); a field of width w for port k
takes bits [w k + w - 1 : w k]. The ports are listed in the table below.

=====================  ===  =====  ===============================================
Port                   Dir  Width  Content
=====================  ===  =====  ===============================================
clk                    in   1      ``core_clk``
rst_n                  in   1      Logic reset from the sequencer, synchronous
frame_rst_n            in   1      Framing reset, low while both resets are active
scan_en                in   1      Scan shift enable
scan_in                in   2      Scan chain inputs
scan_out               out  2      Scan chain outputs
mac_rx_*               --   --     As the top's, four ports wide
mac_tx_*               --   --     As the top's, four ports wide
cfg_run                in   1      Readies and transmit valid may be high
cfg_rx_enable          in   4      Receive enable per port
pol_req_valid          out  4      Policing request, one-cycle pulse
pol_req_seen           out  4      Link ID complete, one-cycle pulse
pol_req_id             out  64     Link ID, 16 bits per port
pol_rsp_valid          in   4      Verdict, one-cycle pulse
pol_rsp_accept         in   4      Verdict is an accept
pol_rsp_mask           in   64     Destination mask
pol_rsp_prio           in   4      Priority, 1 high
pol_rsp_maxlen         in   44     Maximum length, 11 bits per port
arb_req_valid          out  4      Arbitration request, a level
arb_req_mask           out  64     Destination mask
arb_req_prio           out  4      Priority
arb_req_words          out  36     Reservation R in FIFO words, 9 bits per port
arb_gnt_done           in   4      Every output of the mask granted or dropped
arb_gnt_any            in   4      With done: at least one output granted
xbar_in_data           out  128    Frame beat toward the crossbar
xbar_in_keep           out  16     Valid bytes
xbar_in_valid          out  4      Beat valid
xbar_in_last           out  4      Last beat
xbar_in_good           out  4      With last: the frame is good
xbar_out_data          in   128    Frame beat from the crossbar
xbar_out_keep          in   16     Valid bytes
xbar_out_valid         in   4      Beat valid
xbar_out_last          in   4      Last beat
xbar_out_good          in   4      With last: the frame is good
xbar_out_prio          in   4      Priority of the frame, while valid
xbar_out_words         in   36     Reservation R of the frame, while valid
egr_return_hp          out  36     High-priority words returned, per cycle
egr_return_lp          out  36     Low-priority words returned, per cycle
evt_rx_frame           out  4      Frame received
evt_tx_frame           out  4      Frame sent
evt_drop_full          out  4      Outcome 1 of the interface's frame outcomes
evt_drop_error         out  4      Outcomes 2 and 4
evt_drop_police        out  4      Outcome 3
evt_pol_valid          out  4      A verdict was written
evt_pol_cycles         out  20     Its latency in cycles, stops at 31, 5 bits per
                                   port
=====================  ===  =====  ===============================================

The request protocols are the following.

- A policing request is a one-cycle pulse. A port sends its next request only
  after the verdict of the previous one has arrived. ``pol_req_seen`` pulses
  for every admitted frame whose link ID completes, in the cycle in which a
  request without a wait would be sent, so the top stamps the arrival time at
  a fixed distance from the link ID beat and keeps the stamps of each port in
  order (up to DESC_DEPTH) until their requests come.
- An arbitration request is raised when ``arb_req_valid`` rises, with its mask,
  priority and reservation held until ``arb_gnt_done``. After done the partition
  takes the valid low for at least one cycle. The top ignores the valid from
  done until it has seen it low.
- An accepted frame other than a runt requests arbitration even when one of
  the interface's frame checks has already failed, and then crosses marked
  bad.
- After done with any set, the partition sends the frame on ``xbar_in``. Beats
  may have gaps where the reader has caught up with the writer. After done with
  any clear it discards the frame.
- ``xbar_in`` ends a frame at its entry's maximum length (one beat when that
  is under four bytes), marked bad.
- A port raises a request only under the rules of the interface's output
  arbitration, so at most two of its frames are granted and unfinished.
- The top counts, per input, the frames started (done with any set) and the
  frames whose last beat has passed the crossbar. An output granted to a frame
  takes that input's beats only once every earlier frame of the input has
  ended, and until the frame's own last beat.
- ``egr_return_hp`` and ``egr_return_lp`` carry, per output and cycle, the words
  drained from the FIFO plus, at commit, the reservation less the words used,
  or at rollback the whole reservation. Over a frame's life they return exactly
  its reservation.

3. Pipeline
===========

3.1 Policing latency
--------------------

The latency from the beat that completes a link ID to its verdict is budgeted
in the table below. Cycle 0 is the cycle in which that beat is transferred.

=====  =============================================================  ===========
Cycle  Stage                                                          Place
=====  =============================================================  ===========
0      Beat transferred, captured in the receive boundary register    partition
1      Link ID extracted, request registered in the descriptor queue  partition
2      Request in the partition's output boundary register            partition
3      Policer request register, arrival time stamped (from the
       ``pol_req_seen`` pulse)                                        top
4      Issue pick, bank address and enable presented                  top
5      SRAM data registered, forwarding applied                       top
6      Account test, verdict and write-back word registered           top
7      Verdict in the partition's input boundary register             partition
8      Verdict written into the descriptor                            partition
9      Verdict written, for a frame that directly follows a fragment  partition
       on its port (the fragment's descriptor is passed over first)
=====  =============================================================  ===========

The write-back is presented to the bank in cycle 7, three cycles after the
read. A single-port bank does one access per cycle, so the issue pick takes,
from the pending requests in age order, the oldest whose bank is free in its
read cycle (not taken by a write-back). Register operations and the scrub take
issue slots in the same stream. The scrub takes cycles that lookups leave
free, and its write-back then yields to a read of its bank, after which it is
issued again from that entry. The scrubs already issued behind it are repeated
as well, so their completions in the three cycles after the yield do not count
as progress. After 63 cycles without progress one scrub goes ahead of the
lookups with its write-back reserved, and no free-cycle scrub issues in the
four cycles before it, so that it takes the oldest entry not yet done. A round
of the table therefore takes at most about 65,536 cycles under any load, and
an uncontended lookup is never delayed by the scrub. A lookup reads the forwarded word of an
operation on the same entry that has not yet written back, at cycle 5 from the
write-back register and at cycle 6 from the newer one, so a write-back never
restores an old word. The sweep after each core reset writes zero to all 256
words of the four banks in parallel before the readies rise.

3.2 Arbitration
---------------

The arbiter holds one 16 x 16 age matrix shared by all outputs, and for each
output a free-word count per FIFO, a busy flag and its current input. The
waiting and qualified vectors of each output are registered one cycle ahead,
so the one-cycle loop is the pick of the oldest waiting request, the grant
register, the free-word update and the age update. A grant sets the output
busy until its frame's last beat leaves the crossbar register. A busy output
may hold one more grant, for the next frame of the input it is receiving from,
since that input sends its frames in order. That grant too goes only to the
output's oldest waiting request, so a grant ahead never passes an older
multicast request that waits at the same output. Back-to-back frames of one input to
one output then cross without a gap, which the sustained workload needs: with
frames of 64 to 1,518 bytes (198 beats on average) every cycle lost between
frames costs half a percent of throughput. An input's wait
counter starts when its request is raised, and its expiry drops the request at
every output that has not granted it.

3.3 Crossbar
------------

Each crossbar output selects one of 16 inputs of 39 bits (data, keep, valid,
last, good) by a one-hot select from its arbiter, and registers the result in
the top directly above the destination partition, together with the frame's
priority and reservation. The registered beat enters the partition's input
boundary register in the next cycle.

4. Memories
===========

Every SRAM is a kit macro behind a wrapper, as listed in the table below. The
macros are single-port, read in one cycle (218 ps from clock to output) and
have a typical view only, so figures that rest on their timing or power are
estimates.

==================  ===============  =====  ===================  ==================
Use                 Macro            Count  Size (um)            Access
==================  ===============  =====  ===================  ==================
Input buffer        fakeram_256x64   16     16.72 x 42.00        Write and read on
                                                                 alternate cycles
High-priority FIFO  fakeram_256x64   16     16.72 x 42.00        As above
Low-priority FIFO   fakeram_256x128  16     16.72 x 84.00        One write, one
                                                                 read in 4 cycles
Virtual-link table  fakeram_256x64   4      16.72 x 42.00        One access a cycle
==================  ===============  =====  ===================  ==================

An input buffer word holds two beats. A high-priority FIFO word holds two beats
and a low-priority word four. Each stored frame starts with a header word that
holds its length, written at commit.

5. Clocks, resets and modes
===========================

The clocks and modes are listed in the table below.

========  =========  =========  ========  ======================================
Clock     Port       func       shift     Domain
========  =========  =========  ========  ======================================
core_clk  clk        0.970 ns   10 ns     All switching logic, both levels
axil_clk  axil_clk   1.940 ns   10 ns     AXI4-Lite slave only (top)
========  =========  =========  ========  ======================================

``axil_clk`` is divided from ``clk`` outside the core. Both clocks are created on
their ports with aligned waveforms and no clock groups, so paths between them
are timed as synchronous. The mean phase offset of ``axil_clk`` is its source
latency in every mode, and the rest of the offset range is uncertainty between
the two clocks (7.4). Every AXI4-Lite port is registered on
``axil_clk``, and transfers between the domains run from register to register
through a request and acknowledge pair that each side holds until the other
has seen it.

``rst_n`` and ``axil_rst_n`` are each synchronized by a ``reset_sync`` wrapper and
drive synchronous resets, because the kit's scan flops have no asynchronous
reset. The reset sequencer drops ``cfg_run`` and the AXI4-Lite readies, waits two
cycles, then asserts the partitions' ``rst_n`` and the top's logic reset. On exit
it releases the logic reset, runs the table sweep and raises ``cfg_run`` and the
readies. ``frame_rst_n`` is low only while both resets are active.

Mode ``func`` is the functional mode. Mode ``shift`` holds ``scan_en`` at 1; every
clock gate passes the clock through its test enable and the resets are held
inactive. Scan chains are stitched per level and per clock domain, so no chain
needs a lockup latch.

6. Floorplan
============

6.1 Outline
-----------

The die is twice as wide as it is tall. The four partitions stand side by side
along the south edge, ``u_port_group0`` at the west, each above a band of
rows that holds one buffer for every MAC pin. The top's own logic fills a
strip along the north edge. Above
each partition the strip holds that partition's four output arbiters and
crossbar outputs. The policer, the table banks, the register block and the
AXI4-Lite slave sit at the centre of the strip, under the AXI4-Lite pins.

The main sizes are derived in the table below. The channels lie between
neighbouring partitions and between the partitions and the strip.

=====================  ==================  ========================================
Quantity               Value               Derivation
=====================  ==================  ========================================
SRAM per partition     11,236 um2          8 x 16.72 x 42.00 + 4 x 16.72 x 84.00
Cells per partition    about 4,000 um2     22,000 cells at about 0.18 um2
Partition core         about 29,000 um2    (11,236 + 4,000) / 0.53
Strip height           82 um               Wires at the centre cut (6.2)
Channel width          8 um                At most 12 um allowed
Partition outline      about 141 x 204 um  4 w + 3 x 8 = 2 (h + 8 + 82)
Die outline            about 588 x 294 um  Four partitions, channels and strip
MAC buffer band        4.32 um             16 rows, one BUFx2 per MAC pin
=====================  ==================  ========================================

The mean cell area of 0.18 um2 lies between the kit's two-input NAND (0.09 um2)
and its scan flop (0.36 um2). The outline equation makes the die's width (four
partitions and three channels) twice its height (one partition, one channel and
the strip), with w times h equal to the partition core. These figures are derived
again from the first placed netlists of both levels and are frozen at RTL
freeze.

The utilization of 53% is that of the synthesized netlist, before scan
replacement, taps, the clock tree and repair. It is the area of the
netlist's cells and SRAMs at their LEF sizes over the partition's core area.

The MAC buffer band lies between the die's south edge and the partitions, and
the same margin is kept at the west and east edges, so the die stays at 2:1
and the strip keeps its height. The band's rows are fenced for the MAC
buffers alone. The M5 straps that would stand on a MAC pin's track are left
out of the band, and its rails are fed from the straps between the ports'
lanes and in the channels.

6.2 Top strip
-------------

The strip's height is set by the wires that run east to west through it. Over
the partitions M1 to M6 belong to the partitions, M7 runs north to south and
M8 and M9 carry power, so the long east-west wires of the top use M4 and M6
in the strip. M2 is left to the strip's own cells. The wires at the centre cut
are counted from the partition interface of section 2 in the table below.

================================  ==============================================  =====
Group                             Count                                           Wires
================================  ==============================================  =====
Crossbar inputs                   16 inputs x 39 bits                             624
Arbitration requests              16 x (8 far mask bits, valid, priority, 9-bit   304
                                  reservation)
Grants and drops                  128 input-output pairs x 2                      256
Policing of the far half          8 ports x (17 request and 30 verdict bits)      376
Age order                         Upper triangle of the 16 x 16 matrix            120
Events and configuration          8 ports x 11 event bits, and configuration      100
Total                                                                             1,780
================================  ==============================================  =====

M4 has a 48 nm pitch (20.8 tracks per um) and M6 a 64 nm pitch (15.6 tracks per
um), together 36.5 tracks per um of strip height. Long wires are planned at 60%
of the tracks, because pin access, the strip's own cells and the vias to the
power mesh need the rest. The 1,780 wires then need 81 um, and the strip is
planned at 82 um.

The four table banks obstruct M1 to M4 over their full 42 um height. A cut
through a bank keeps 82 x 15.6 + 40 x 20.8 = 2,110 tracks, so the same wires
take 84% of them. The banks are placed in one row at the strip's north edge,
centred on the die, so that the 40 um below them keep M4. The first global
route of the top must show no overflow across the bank row. If it does, the
strip is raised to 106 um, which restores 60% through the banks.

6.3 Partition
-------------

Each port has a lane from south to north, 35 um wide (141 um over four ports).
Its three SRAMs stand in one column of 42 + 42 + 84 = 168 um at the east side
of the lane. The macros are placed unrotated (R0), because their pins lie on
M4 along the west edge and must face the lane's logic, which has the remaining
18 um of the lane's width. The column stands at the lane's south end and
leaves about 36 um at the north. The ingress sits at the south, next to the
MAC pins. The descriptor queue (the largest unit), the buffer reader and the
egress write sit at the north, next to the crossbar pins. The egress drain
returns south to ``mac_tx``.

6.4 Pins
--------

The pin sides of both levels are listed in the table below. The MAC pin order
is a hand-off view, described in the integration notes.

===========  =====  =====  ======  ================================================
Level        Edge   Pins   Layer   Content
===========  =====  =====  ======  ================================================
switch_core  South  1,264  M5      MAC receive and transmit, port 0 at the west
switch_core  North  133    M5      AXI4-Lite (106), clocks and resets, scan, at the
                                   centre
port_group   South  316    M5      MAC pins of its four ports, each directly above
                                   its die pin and its buffer
port_group   North  785    M3, M5  Top-facing ports of section 2, clock, resets
                                   and scan
===========  =====  =====  ======  ================================================

The south edge holds 79 pins per port in a 35 um lane, one pin per 0.45 um. The
partition's north edge holds 5.6 pins per um, so its pins alternate between
M3 and M5.

6.5 Layers and clock trunks
---------------------------

The routing layers and the clock trunk layers of each level are given in the
table below.

===========  ========  ============  =================================================
Level        Signals   Clock trunks  Power
===========  ========  ============  =================================================
port_group   M1 to M6  M5, M6        Rails on M1 and M2, straps on M5 and M6, pins
                                     on M6
switch_core  M1 to M7  M6, M7        Mesh on M7 to M9 landing on the partitions' M6
                                     pins, fed at bump points on M9
===========  ========  ============  =================================================

M8 and M9 carry power only. The ``clk`` pin is at the centre of the north edge.
The top's trunk runs south on M7 into the strip, east and west along it on M6,
and drops to the ``clk`` pin at the middle of each partition's north edge.
Inside a partition the trunk runs south on M5 and branches east and west on M6
to the four lanes. ``axil_clk`` has a short trunk on M6 and M7 from its pin,
next to ``clk``, to the AXI4-Lite slave. Clock wire from the root to the last
buffer level stays on the trunk layers, apart from vias and pin access.

Two rules of the flow keep it there. Global routing gives each level's trunk
nets its trunk layers in both routers, pin access aside. At the top, every
cell with a pin on a trunk net stands at least one row clear of the M6
supply straps, whose pairs cover 0.672 um of every 4.32 um, because no via
stack reaches M6 over a pin under a strap. The tree's cells are moved clear
at each legalization from the tree on and are then held in place.

7. Timing budgets
=================

7.1 Cycle
---------

Every level is closed at the slow corner with the figures in the table below.
The SRAM figures rest on the typical-only view and are estimates.

=============================  ==========  ======================================
Item                           Value       Note
=============================  ==========  ======================================
Core clock period              970 ps      ``axil_clk`` 1,940 ps
Setup uncertainty              30 ps       Hold uncertainty 8 ps
Late cell derate               1.113       OCV of 5% times the aging derate 1.06
Cell delay available           about 845   (970 - 30) / 1.113, in ps at nominal
Maximum transition             120 ps      60 ps on clock nets
SRAM clock to output           240 ps      218 ps typical, derated by 10%
SRAM setup and hold            55 ps       50 ps typical, derated by 10%
=============================  ==========  ======================================

7.2 Port budgets
----------------

The port budgets are counted from the mean clock arrival at the port registers,
so the clock tree balances those registers and their skew from the mean counts
against the budget. Every port of both levels is registered. The budget of
each interface is split between the levels as in the table below, where the
inside figure is the time left from the pin to the first register, or from the
last register to the pin, after the uncertainty.

=======================  ===========  ========  ========  ===================================
Interface                Level        Outside   Inside    Derivation
=======================  ===========  ========  ========  ===================================
MAC, per port            switch_core  390 ps    550 ps    970 - 390 - 30
MAC, per port            port_group   430 ps    510 ps    Top's 40 ps from die pin to
                                                          partition pin
AXI4-Lite                switch_core  1,050 ps  860 ps    1,940 - 1,050 - 30
Top-facing ports         port_group   790 ps    150 ps    970 - 30 - 150
=======================  ===========  ========  ========  ===================================

The top's share of a MAC path is short because each die pin lies directly below
its partition pin. A top-facing partition port leaves 790 ps to the top
between a partition's boundary register and the top's register.

Hold at the top-facing inputs is split as well. The partition's tree is about
290 ps long at SS, and the aging and OCV derates open about 47 ps between its
early and late arrivals. With the uncertainty and the scan flop's hold, an
input that changed at the mean arrival would need about 60 ps of delay inside
the partition, which its 150 ps share cannot give beside setup. The top
therefore holds every top-facing input for 50 ps after the partition's mean
arrival (minimum input delay 50 ps). Its launching register's clock to output
and its wire provide this, and the top's hold at these pins is timed against
the partition's own views.

7.3 Long routes
---------------

The longest route is a crossbar input. It leaves a partition's boundary
register, runs up to about 500 um along the strip to the slice of its
destination, passes a 16:1 selection and is registered there. The kit gives M4
about 20 ohm and 0.19 fF per um. A repeater every 100 um then drives about
20 fF, which takes about 70 ps at the slow corner, and the wire adds about
20 ps. The 500 um cost about 450 ps, or 500 ps with the derate. With about
150 ps for the four levels of the selection and 20 ps of setup, the path takes
about 670 ps of the top's 790 ps. This is an estimate until the first
placement of the top.

The policing request and verdict cross between a partition and the policer at
the centre in cycles 2 to 3 and 6 to 7 of section 3.1, over at most about
320 um from lane 0 of ``u_port_group0``. The arbiter's one-cycle loop of
section 3.2 and the policer's issue pick stay inside the strip.

7.4 AXI4-Lite crossing
----------------------

Paths between ``core_clk`` and ``axil_clk`` are timed as synchronous, with
``axil_clk`` arriving at its port 30 ps to 120 ps after ``clk``. The mean
offset, 75 ps, is the source latency of ``axil_clk``, and the 45 ps either side
is added to the uncertainty from ``core_clk`` to ``axil_clk`` and back (75 ps
for setup, 53 ps for hold). A path that starts and ends on ``axil_clk`` sees a
single offset, so none of the range applies to it. This gives the windows in
the table below.

================================  =============================  ================================
Direction                         Setup                          Hold
================================  =============================  ================================
``core_clk`` to ``axil_clk``      970 + 30 - 30 = 970 ps         At least 120 + 8 = 128 ps of path
``axil_clk`` to ``core_clk``      970 - 120 - 30 = 820 ps        30 - 8 = 22 ps of margin from the
                                                                 offset
================================  =============================  ================================

Hold buffers on the ``core_clk`` to ``axil_clk`` paths are expected, because
the late ``axil_clk`` edge can take data launched by the same ``clk`` edge.
Every crossing runs from register to register within one core cycle through
the request and acknowledge pair of section 5, so the crossing needs no
multicycle or false path.

7.5 Policing latency
--------------------

The policing verdict must be in the descriptor within 9 cycles of the beat
that completes the link ID, without contention. The budget of section 3.1
writes it in cycle 8, and in cycle 9 for a frame that directly follows a
fragment, so no cycle is left for one more register on the request or the
verdict crossing.

8. Power and IR drop
====================

The core has one supply, ``VDD``, with ``VSS`` as its ground. The corners are
listed in the table below.

======  =======  ===========  =================================
Corner  Supply   Temperature  Use
======  =======  ===========  =================================
SS      0.63 V   100 C        Setup closure, long-life derate
TT      0.70 V   25 C         Typical views, SRAM models
FF      0.77 V   0 C          Hold closure
======  =======  ===========  =================================

Static IR drop is limited to 2% per rail. The drops of the two levels add, so
the limit is shared as in the table below. The top takes the larger share,
because its mesh carries the current of the whole die from the bump points to
every partition, while a partition's straps carry only its own current from
the pins above them.

===========  =====  ================
Level        Share  At 0.63 V
===========  =====  ================
port_group   0.6%   3.8 mV per rail
switch_core  1.4%   8.8 mV per rail
===========  =====  ================

The analysis takes every macro as active, at the powers in the table below.
These powers rest on the SRAMs' typical-only views, so the IR-drop figures are
estimates.

===========  ======================  ========================  ======
Level        256x64 at 2.0 mW        256x128 at 3.5 mW         Total
===========  ======================  ========================  ======
port_group   8, 16.0 mW              4, 14.0 mW                30 mW
switch_core  4, 8.0 mW (own)         none                      8 mW
Die          36, 72.0 mW             16, 56.0 mW               128 mW
===========  ======================  ========================  ======

The power of the logic is taken from the activity of the sustained workload.

9. Verification
===============

The reference model in ``model/`` implements the rules of the interface
document and generates the test cases in ``tests/cases/``. The self-checking
testbench drives the top ``switch_core`` and is written from the interface
document and this specification. Its runs are listed in the table below. All
runs together must finish within 40 s, because the gate-level simulation and
the mutant runs repeat them.

======================  ==============================================================
Run                     Checks
======================  ==============================================================
``+test=workload``      Sustained workload, throughput, activity for power
``+test=latency``       Policing latency without contention, POL_CYCLES
``+test=police``        Account test, gap violations, gap 0, credits moved by the
                        scrub only when stale (kept in reach, left alone in the
                        future), frames that wait behind runts keeping their accept
                        and credit while the scrub passes, every stale credit moved
                        within a round of the table under a steady load on one bank
``+test=lookup``        Link IDs of 1,024 and above, invalid entries, bank rates, all
                        inputs flooding one bank, arrival time of a request that
                        waited for its port's previous verdict, early on one input
                        and just on time on every input, a verdict beyond cycle 31
                        on every descriptor entry of the first partition
``+test=multicast``     Frames to several outputs, age order across outputs, an
                        older request without room holding back a younger one
``+test=priority``      Equal timing on every lane, equal admission on every lane as
                        the head frame's descriptor is freed, strict priority drain
``+test=full``          Admission drops, FIFO reservation, wait limit with mac_tx
                        stalled, a full buffer refusing frames that start around
                        the discard of the frame ahead
``+test=errors``        Fragment, runt, over-length, CRC, MAC error and entry length,
                        runts followed at once by good frames, over-length frames
                        behind a frame waiting in the input buffer, the reader
                        coming round a full descriptor queue to a sent frame
``+test=core_reset``    Core reset alone in mid-traffic, first access after it, an
                        OKAY answer to a cut read only within six cycles, TIME
                        counted from 0 again after each core reset
``+test=axil_reset``    AXI4-Lite reset alone in mid-traffic, first access after it
``+test=table_race``    Register accesses that meet a lookup of the same entry
``+test=random``        Random traffic, masks, priorities and register accesses
``+test=wrap``          Links silent across a wrap of the time base (over 2^21
                        cycles, run by hand and not in the sign-off list)
======================  ==============================================================

The workload offers back-to-back low-priority unicast frames on all 16 inputs,
each input sending to its own fixed output, with lengths uniform from 64 to
1,518 bytes and table settings under which no frame is policed away. Its
settings are given in the table below.

=====================  ======================================================
Setting                Value
=====================  ======================================================
Link of input p        0x100 + 17 p
Output of input p      (5 p + 3) mod 16
Table entry            Valid, low priority, maximum length 1,518, gap 8 ticks,
                       account credit 0
Registers              Reset values (TICK_CYCLES 1, WAIT_LIMIT 0x0A00)
Frames                 At least 8,000 beats per input, no idle between frames
Window                 5,000 cycles from cycle 1,800 after the readies rise
=====================  ======================================================

A frame of 64 bytes takes 16 cycles, so a gap of 8 ticks at one tick a cycle
never refuses a frame. Frames refused at admission are allowed, and each must
be counted in DROP_FULL; DROP_POLICE, DROP_ERROR and DROP_WAIT must stay 0.
The two figures that sign-off judges are given in the table below.

=======================  ========  ===================================================
Line printed             Limit     Measured
=======================  ========  ===================================================
FIGURE beats_per_cycle   >= 15.0   Beats sent on ``mac_tx`` per cycle, summed over the
                                   16 outputs, in the workload's steady state
FIGURE policing_cycles   <= 9      Largest verdict latency in the latency run
=======================  ========  ===================================================

The measurement window lies inside the steady state, which runs from the
cycle in which every output has sent its first frame to the cycle in which the
last frame is offered; the run fails if any input is idle inside the window. Only the latency run
prints ``FIGURE policing_cycles``, because a figure printed by the workload run
would be taken first. Each finding of the design review names the run that
covers it.

The priority run begins with the same two streams on all 16 inputs, each
input to an output of its own and each four cycles after the one before, so
that no two lookups meet in a table bank. The first stream holds 13
back-to-back low-priority frames of 119 to 1,487 bytes, the second 13
high-priority frames of 64 to 594 bytes. Their entries are limited to 640
bytes, so three reservations fit in a FIFO and no frame waits for room.
Every lane starts from reset and sees the same traffic, so every frame must
take as many cycles from its link-ID beat to ``mac_tx`` as the frame of the
same number on input 0. A lane whose FIFO scheduling differs from the
others shows up as a frame that starts late.

The lookup run also holds a verdict that comes later than POL_CYCLES can
count. Eleven inputs start a 64-byte frame in table bank 0 together, and one
cycle later an input of the first partition starts an 8-byte runt in the
same bank, followed at once by a 64-byte frame. The runt's lookup is the
youngest of twelve in one bank, so by the table's rate its verdict comes in
cycle 27 or later, counted from the runt's link-ID beat. The frame's request
waits for that verdict and its own verdict comes at least seven cycles after
it, which is cycle 32 or later of the frame. POL_CYCLES must then read
exactly 31. In the design the runt's verdict comes in cycle 27 and no other
verdict of the batch comes later. A lone frame ahead of each round moves the
input's descriptors on by one, so that in four rounds the late verdict falls
on every entry, and the four inputs of the first partition take their turn.

The sign-off command draws mutants of the RTL and runs this bench on each,
at both levels. The survivors of the last whole sign-off are listed in the
table below with what each changes and what now answers it. The
configuration's ``mutants.keep`` takes whole modules out of the draw, so no
survivor is kept there.

A mutant that no input sequence brings to the outputs is answered by a proof
in ``tests/cases/mutant_formal``. Its ``prove.py`` builds a miter of the
original modules and a copy that carries the mutation, and SymbiYosys runs
ABC's PDR on it to prove that every compared output agrees in every cycle.
Both sides start from zero. A unit without the mutation (the receive path,
the descriptor queue, the reset sequencer or the register block) is shared
and takes the original's outputs, which the miter holds equal to the
mutant's. The input buffer and the table banks are cut out, with their read
data an input of both sides and their pins compared while enabled. Every
input is free apart from what the top guarantees:

- a framing reset is followed by the logic reset within three cycles,
  because both come from the same synchronized resets (section 5);
- no lookup request or link announcement reaches the policer before
  ``cfg_run`` has been high for five cycles, because the readies rise two
  cycles after it and a link ID crosses three more registers;
- no register request reaches the register block before ``core_ready`` has
  been high for a cycle, because the AXI4-Lite side raises it only at an
  ``axil_clk`` edge that saw ``core_ready``.

The descriptor gates are taken as the enables that they pass, since every
register behind them names its own write condition, except in the miter of
draw 16, which steps on both clock edges with the kit's gate model. Each
miter has a control row in ``proofs.csv`` whose mutation a bounded search
must find. The queue's was found at cycle 5, the lane's at step 9 of the
two-edge miter, the policer's at cycle 5 and the reader's, an inverted
output, at once. A bounded search for a wrong second-last beat in the
reader, which needs a frame granted and read, ended without a trace after
800 s, as did one for a carry without the follow-on frame in the lane miter
after 500 s. Where PDR ended without an answer, it was run once more on the
model that ``prove.py`` writes, with ABC's signal correspondence
(``&scorr``) ahead of it, which merged 42% of the registers of the policer's
miter but few of the others. For draws 106 and 105 a check on the original
alone was run as well (``scrub_check.sv`` and ``carry_check.sv``). It
asserts that the mutated term never matters, which makes the mutant equal
wherever it holds, and needs one copy of the logic instead of two. These
checks have no control row of their own, because a fault in them shows only
after the table sweep or once two frames are granted and read, deeper than a
bounded search reached. The sign-off's own proof works on the whole level
and does not finish there, so a proved mutant still counts as a survivor in
its report. An undecided proof proves nothing, so draws 16, 106 and 105
stand as survivors, with the reasons given. The proofs of the scrub's wait
ran on the policer before the scrub changes of design review R37 and R38,
where the same mutation was draw 101, and were not repeated.

===========  ====  ===========================================  ==================================================
Level        Draw  Mutation                                     Answer
===========  ====  ===========================================  ==================================================
switch_core  16    Clock inverted at the gate of descriptor     Not proved. The entry's wide fields take their
                   entry 2 of port 15                           values half a cycle early. Every reader of them
                                                                waits for a flag that is set at the normal edge,
                                                                and a frame is admitted only into a free entry,
                                                                because admission is judged from the next cycle's
                                                                count. ``entry_gate_clock`` gave no answer in
                                                                4,000 s, nor in 2,700 s behind signal
                                                                correspondence.
switch_core  92    Long flag of entry 0 of port 8's queue set   Proved by ``long_flag``: no output of the
                   whenever any entry takes its 17th beat       descriptor queue changes (PDR, 1,576 s). Only the
                                                                entry being received can be valid and not yet
                                                                ended, and an ended entry raises its request
                                                                without the long flag.
switch_core  106   Scrub wait counted during the table sweep    Not proved. The first scrub after the sweep is
                                                                issued as an urgent one, in the same cycle as
                                                                before, so its bank is closed to lookups and
                                                                register operations three cycles later. None of
                                                                them can reach the policer that early.
                                                                ``scrub_wait_sweep`` gave no answer in about
                                                                3,800 s, nor in 3,000 s behind signal
                                                                correspondence, and ``scrub_wait_condition`` on
                                                                the original alone none in 2,400 s, nor in 1,000 s
                                                                behind signal correspondence.
port_group   2     Age of entry 1 of port 1 cleared in every    Caught by the lookup run, which reads POL_CYCLES
                   cycle that writes it no other value, so      as 27 where 31 is required.
                   that it restarts from 0 instead of holding
                   at 31
port_group   105   Carry to the next frame without the          Not proved. The next frame starts right after the
                   last-beat term                               last stored beat, and a frame's last beat lies at
                                                                or before it, so the next frame's start is one
                                                                beyond the read position only at the last beat.
                                                                ``carry_last`` gave no answer in 4,000 s, nor in
                                                                3,000 s behind signal correspondence,
                                                                ``carry_last_lane`` on the whole lane none in
                                                                3,000 s, and ``carry_last_condition`` on the
                                                                original alone none in 2,400 s, nor in 1,000 s
                                                                behind signal correspondence.
===========  ====  ===========================================  ==================================================

The sign-off's bench and mutant checks on these runs pass at both levels.
At ``port_group`` 30 of 30 mutants and 19 of 20 in control logic are caught,
with draw 2 caught by the lookup run, draw 31 by the priority run and draw
105 the one survivor (run PM2). At ``switch_core`` 29 of 30 and 18 of 20 are
caught, with draws 16, 92 and 106 surviving (run TM2). The draws are those
of the last whole sign-off (PR31 and TR38), in which draw 31 of
``port_group`` still survived, since the priority run's equal-admission
phase came after it.

Draw 31 of ``port_group`` inverts the granted flag in the count of sent
frames that wait to retire. A sent frame then retires as soon as the reader
has passed it, a few cycles before its last beat crosses, and its
descriptor is freed early. No rule of the interface fixes that cycle, so the
priority run sends the same frames on every input and requires every input
to meet the same admission outcome, frame by frame, as the first.

The sequential equivalence runs of the tools document (section 4) remain
undecided. Their control mutation, which ends every entry at once, changes
no output under the top's reset order either, for the reason given for
draw 92, so those runs could not have shown a difference on it. That
mutation was not proved.

Three survivors of the draws before these runs are now caught. The errors
run catches draw 99 of ``port_group`` (entries never marked as read) when
the reader comes round the full queue. The priority run catches draw 18
(every pending high-priority data word counted as waited) and draw 108
(low-priority FIFO writes always ahead of reads) by frames that start one
and two cycles late on lane 3.

A fault in a reset value can stay hidden, because the bench starts every
register at zero, so the reset at power-up gives the same values with the
fault as without it. A fault in the time base's reset (the policer's
``time_now`` left out of the core reset) is one such: the time base would
then run on from its count before a core reset. The core reset run therefore
reads TIME after each of its nine core resets and requires a value between
the ticks counted from the reset's latest end to the request and those
counted from ``rst_n`` rising to the answer. The reset's end follows
``rst_n`` rising by at most 44 cycles, since the readies rise within 300
cycles and the sweep takes 256 (interface, section 4.1). On the RTL of
e6b9162 the run reads 285 or 286 ticks at 284 to 297 cycles after ``rst_n``
rose, and passes. With that reset removed it fails at the first core reset,
where TIME reads 1,296 against 239 to 297; with the time base's increment
removed it fails there too, reading 0.
