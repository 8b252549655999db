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

``DESC_DEPTH`` is a parameter of ``port_group`` (default 8, accepted range 4 to
16). It is set once from the first synthesis to bring ``port_group`` nearest
22,000 cells, and is never overridden at instantiation.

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
frame_rst_n            in   1      Receive framing reset, low only at power-up
scan_en                in   1      Scan shift enable
scan_in                in   2      Scan chain inputs
scan_out               out  2      Scan chain outputs
mac_rx_*               --   --     As the top's, four ports wide
mac_tx_*               --   --     As the top's, four ports wide
cfg_run                in   1      Readies and transmit valid may be high
cfg_rx_enable          in   4      Receive enable per port
pol_req_valid          out  4      Policing request, one-cycle pulse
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
evt_pol_cycles         out  20     Its latency in cycles, 5 bits per port
=====================  ===  =====  ===============================================

The request protocols are the following.

- A policing request is a one-cycle pulse. A port sends its next request only
  after the verdict of the previous one has arrived.
- An arbitration request is raised when ``arb_req_valid`` rises, with its mask,
  priority and reservation held until ``arb_gnt_done``. After done the partition
  takes the valid low for at least one cycle. The top ignores the valid from
  done until it has seen it low.
- After done with any set, the partition sends the frame on ``xbar_in``. Beats
  may have gaps where the reader has caught up with the writer. After done with
  any clear it discards the frame.
- A port raises a request only while at most one earlier frame of that port
  is still unsent, so at most two of its frames are granted and unfinished.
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
3      Policer request register, arrival time stamped                 top
4      Issue pick, bank address and enable presented                  top
5      SRAM data registered, forwarding applied                       top
6      Account test, verdict and write-back word registered           top
7      Verdict in the partition's input boundary register             partition
8      Verdict written into the descriptor                            partition
9      Spare                                                          --
=====  =============================================================  ===========

The write-back is presented to the bank in cycle 7, three cycles after the
read. A single-port bank does one access per cycle, so the issue pick takes,
from the pending requests in age order, the oldest whose bank is free in its
read cycle (not taken by a write-back). Register operations and the scrub take
issue slots in the same stream. A lookup reads the forwarded word of an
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
since that input sends its frames in order. Back-to-back frames of one input to
one output then cross without a gap, which the sustained workload needs: with
frames of 64 to 1,518 bytes (198 beats on average) every cycle lost between
frames costs half a percent of throughput. An input's wait
counter starts when its request is raised, and its expiry drops the request at
every output that has not granted it.

3.3 Crossbar
------------

Each crossbar output selects one of 16 inputs of 38 bits (data, keep, valid,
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
are timed as synchronous. The phase offset of ``axil_clk`` is applied as early
and late source latency in every mode. Every AXI4-Lite port is registered on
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
