.. ===========================================================================
.. interface.rst   Ports, registers and behaviour at the pins
.. ===========================================================================

=====================================
Amsonia-SWC switching core: interface
=====================================

Amsonia-SWC (top level ``switch_core``) switches Ethernet frames between 16
ports. Frames enter on 16 receive streams from the MAC array, are checked and
policed by virtual link, cross a 16 x 16 crossbar and leave on 16 transmit
streams. An AXI4-Lite slave holds the configuration, the virtual-link table and
the counters. This document gives everything that can be seen at the ports and
registers, and is the reference for verification.

1. Ports
========

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the table below.

=============  ===  =====  ====================================================
Port           Dir  Width  Description
=============  ===  =====  ====================================================
clk            in   1      Core clock ``core_clk``, 1.031 GHz (970 ps)
axil_clk       in   1      AXI4-Lite clock ``axil_clk``, ``clk`` divided by two
rst_n          in   1      Core reset, active low, asserted asynchronously
axil_rst_n     in   1      AXI4-Lite reset, active low, asserted asynchronously
scan_en        in   1      Scan shift enable, 0 in functional mode
scan_in        in   11     Scan chain inputs
scan_out       out  11     Scan chain outputs
=============  ===  =====  ====================================================

``axil_clk`` has its rising edges on every second rising edge of ``clk``. The
allowed phase offset is given in the integration notes. Scan chains 0 to 7 run
through the port partitions (two each), chains 8 and 9 through the top's
``core_clk`` registers and chain 10 through the ``axil_clk`` registers. In
functional mode ``scan_en`` must be 0, ``scan_in`` is ignored and ``scan_out``
carries no meaning.

1.2 MAC receive
---------------

Each of the 16 receive ports is an AXI4-Stream slave on ``clk``. Port p uses
bits [32p+31:32p] of ``mac_rx_tdata``, bits [4p+3:4p] of ``mac_rx_tkeep`` and
bit p of the one-bit signals, as listed in the table below.

=============  ===  =====  ====================================================
Port           Dir  Width  Description
=============  ===  =====  ====================================================
mac_rx_tdata   in   512    Frame bytes, first byte in bits [7:0] of the lane
mac_rx_tkeep   in   64     Valid bytes of the last beat
mac_rx_tvalid  in   16     Beat valid
mac_rx_tlast   in   16     Last beat of a frame
mac_rx_tuser   in   16     MAC error, read on the last beat
mac_rx_tready  out  16     Beat accepted
=============  ===  =====  ====================================================

A beat is transferred in a cycle where tvalid and tready are both high. A frame
is the sequence of beats up to and including one with tlast. Every beat but the
last carries four bytes, and its tkeep is not read. On the last beat tkeep must
be 0001, 0011, 0111 or 1111 (one to four bytes in the low lanes); any other
value is taken as 1111. ``mac_rx_tready`` is high whenever the core domain is
out of reset and its table sweep is done, so the receive path never holds the
MAC back during traffic.

1.3 MAC transmit
----------------

Each of the 16 transmit ports is an AXI4-Stream master on ``clk``, laid out
like the receive ports, as listed in the table below.

=============  ===  =====  ====================================================
Port           Dir  Width  Description
=============  ===  =====  ====================================================
mac_tx_tdata   out  512    Frame bytes, first byte in bits [7:0] of the lane
mac_tx_tkeep   out  64     Valid bytes; all ones except on the last beat
mac_tx_tvalid  out  16     Beat valid
mac_tx_tlast   out  16     Last beat of a frame
mac_tx_tready  in   16     Beat accepted by the MAC
=============  ===  =====  ====================================================

A frame is sent unchanged, its FCS included. Once the first beat of a frame is
valid, ``mac_tx_tvalid`` stays high until the last beat has been transferred, so
the MAC never sees a gap inside a frame. The last beat's tkeep is 0001, 0011,
0111 or 1111.

1.4 AXI4-Lite slave
-------------------

The register block is an AXI4-Lite slave on ``axil_clk`` with 32-bit data and a
12-bit byte address, as listed in the table below. The protection signals are
not implemented.

==============  ===  =====  ===================================================
Port            Dir  Width  Description
==============  ===  =====  ===================================================
s_axil_awaddr   in   12     Write address
s_axil_awvalid  in   1      Write address valid
s_axil_awready  out  1      Write address ready
s_axil_wdata    in   32     Write data
s_axil_wstrb    in   4      Write byte strobes
s_axil_wvalid   in   1      Write data valid
s_axil_wready   out  1      Write data ready
s_axil_bresp    out  2      Write response: 00 OKAY, 10 SLVERR
s_axil_bvalid   out  1      Write response valid
s_axil_bready   in   1      Write response ready
s_axil_araddr   in   12     Read address
s_axil_arvalid  in   1      Read address valid
s_axil_arready  out  1      Read address ready
s_axil_rdata    out  32     Read data
s_axil_rresp    out  2      Read response: 00 OKAY, 10 SLVERR
s_axil_rvalid   out  1      Read data valid
s_axil_rready   in   1      Read data ready
==============  ===  =====  ===================================================

Address bits [1:0] are ignored. The slave serves one transaction at a time.
When a complete write (address and data) and a read are both waiting, the write
is served first, so a read presented in the same cycle as a write to the same
register returns the written value. A write takes effect before its OKAY
response is given. Unmapped addresses read as 0 and ignore writes, with an OKAY
response. Byte lanes whose ``s_axil_wstrb`` bit is clear are not written.

2. Frame processing
===================

2.1 Frame format and checks
---------------------------

Bytes are numbered from 0 in the order received. Byte 0 to 5 are the
destination address, and the virtual link ID is bytes 4 and 5, byte 4 being
the more significant. The link ID is complete once byte 5 has been received,
which is on the second beat. The last four bytes are the FCS. The frame length
L counts every byte, FCS included. The checks applied to each frame are listed
in the table below.

=============  ==============================================================
Check          Failing condition
=============  ==============================================================
Fragment       The frame ends before byte 5 (no complete link ID)
Runt           L < 64
Over-length    L > 1,518
CRC            The last four bytes, as a little-endian word, differ from the
               CRC-32 of IEEE 802.3 over bytes 0 to L-5
MAC error      ``mac_rx_tuser`` is high on the last beat
Entry length   L exceeds the maximum length of the link's table entry
=============  ==============================================================

A frame longer than 1,518 bytes is stored only up to that length.

2.2 Admission
-------------

At its first beat a frame is admitted when the port's bit in RX_ENABLE is set,
the port has a free frame descriptor, and its 2 KB input buffer has room for a
frame of 1,518 bytes. Otherwise the whole frame is discarded. Each port has
DESC_DEPTH descriptors (4). Room is counted in 4-byte beats. The buffer has
room when at least 380 of its 512 beats are free, counted from the start of
the 8-byte word that holds the oldest beat not yet read out or skipped. Buffer
space is freed word by word as the frame
is read out or skipped, and the descriptor once the frame has been sent, or
dropped and skipped. Freeing the space only when the whole frame has gone would leave room
for less than one frame of backlog behind the 1,518-byte admission rule, and
the sustained workload would then lose whole frames at admission.

2.3 Policing
------------

When the link ID of an admitted frame is complete, the port sends a policing
request to the table. A port has at most one request outstanding, so a request
can wait in its descriptor for the previous verdict. Its arrival time below is
still taken from the cycle of its link ID beat. The verdict is an accept
when all of the following hold, and a drop otherwise:

- the link ID is below 1,024,
- the entry's valid bit is set and its destination mask is not zero,
- the account test below passes.

The time base ``T`` is a 21-bit counter that advances by one tick every
TICK_CYCLES core cycles and wraps. The frame's arrival time ``t`` is the value
of ``T`` in cycle 3, counted from cycle 0 in which the beat completing the link
ID is transferred. With ``B`` the entry's bandwidth allocation gap and ``C``
its account credit, and ``d`` the difference ``t - C`` taken modulo 2^21 as a
signed 21-bit number, the account test passes when ``d + B >= 0``. On an accept
the account credit becomes ``max(t, C) + B`` modulo 2^21, so a link may send one
frame up to one gap early and is then held to one frame per gap. A drop leaves
the entry unchanged. A gap of 0 disables the account test.

Requests for one link ID are tested in the order they reach the table. Requests
that reach it in the same cycle are tested in ascending port order. Each sees
the account credit left by the one before.

Without contention the verdict is written into the frame's descriptor in cycle
8, or in cycle 9 for a frame that directly follows a fragment on its port (at
most 9 is required). The register POL_CYCLES records this figure.
The table serves one lookup per cycle when lookups spread over its four banks,
and one per two cycles when they all fall in one bank. The bank of link ID n is
``n[1:0] ^ n[3:2] ^ n[5:4] ^ n[7:6] ^ n[9:8]``.

A background scrub visits every entry in the table cycles that lookups and
register accesses leave free, and at least one entry in every 64 cycles under
any load, so a round of the table takes at most about 65,536 cycles. Where an
entry's account credit lies at least 2^19 ticks in the past (``T - C`` is
between 2^19 and 2^20 - 1 modulo 2^21), the scrub sets it to ``T - 2^19``
modulo 2^21. A lookup issues within a few hundred cycles of its link ID beat,
so the credit that it meets lies in the past for its arrival time before and
after the scrub. This changes no verdict and no new credit, and keeps the
credit of a link that has been silent for a long time from wrapping round.

2.4 Output arbitration
----------------------

An accepted frame requests every output of its destination mask. Each output
keeps, for each of its two FIFOs, a count of free words. A frame of priority P
reserves R words at an output, with R = ceil(M / 8) + 1 for high priority and
R = ceil(M / 16) + 1 for low priority, M being the entry's maximum length (a
value above 1,518 is taken as 1,518). An output receives one frame at a time,
and its requests are ordered by age: a request is younger than every request
raised before it, and requests raised in the same cycle are ordered by
ascending input port. An output grants its oldest waiting request once its
FIFO of that priority has at least R free words and the output is free. An
output that is receiving a frame may also grant the next frame of the same
input, which then follows the current one without a gap. A younger request
never passes an older one at the same output.

An input raises one request at a time. A frame's request is raised once its
verdict is an accept, its 17th beat has arrived or it has ended and is not a
runt, the input's previous request has been granted or dropped at every
output, and at most one earlier frame of the input is granted and not yet
sent. A request that an output has not granted in the WAIT_LIMIT cycles after
it was raised is dropped at that output and counted in that output's
DROP_WAIT. A change of WAIT_LIMIT applies at once, to requests already waiting
as well.

A frame is sent over the crossbar once every output of its mask has granted or
dropped it, and reaches all granting outputs at once. A frame that every
output dropped is discarded. Because all outputs share one age order, a
multicast frame that holds some grants while it waits for others cannot
deadlock with another frame. An input sends its frames in the order received.

2.5 Output FIFOs and transmit
-----------------------------

Each output has a high-priority FIFO of 256 words of 8 bytes and a
low-priority FIFO of 256 words of 16 bytes. A frame of L bytes stored there
takes ceil(L / 8) + 1 or ceil(L / 16) + 1 words. A frame is ended at its
entry's maximum length and marked bad. A frame is committed to the FIFO
when it arrives whole and good (it passes every check of 2.1). A bad frame is
removed from the FIFO and never sent. An output sends committed frames whole,
one at a time. The next frame sent is the oldest committed high-priority frame if there is
one, else the oldest committed low-priority frame. It is chosen as soon as the
16-beat transmit queue behind the MAC (the beat presented on ``mac_tx`` not
counted) has room for its first beat, which can be while the current frame
waits on a stalled MAC. A high-priority frame committed
after that choice follows the frame already chosen, so at most one
lower-priority frame is sent ahead of it.

2.6 Frame outcomes and counters
-------------------------------

Every received frame has exactly one outcome at its input, decided in the
order given in the table below, and is counted once in RX_FRAMES of its input
port.

=====  =================================================  ===================
Order  Condition                                          Counter (input)
=====  =================================================  ===================
1      Not admitted (2.2)                                 DROP_FULL
2      Fragment or runt                                   DROP_ERROR
3      Policing verdict is a drop                         DROP_POLICE
4      Over-length, CRC, MAC error or entry length        DROP_ERROR
5      Otherwise: forwarded                               none
=====  =================================================  ===================

A runt whose link ID was complete has sent its request, and an accept verdict
charges the account credit. A forwarded frame counts once in TX_FRAMES of every
output that sends it, and once in DROP_WAIT of every output that dropped it
after the wait. A frame of outcome 4 may have crossed the crossbar, and is
removed at every output.

3. Registers
============

3.1 Register map
----------------

The registers are listed in the table below. All sit in the core domain, are
reset by the core reset and keep their values through an AXI4-Lite reset.

======  ===========  ====  ===========  =========================================
Offset  Name         Type  Reset        Description
======  ===========  ====  ===========  =========================================
0x000   ID           RO    0x53574331   Identification
0x008   TICK_CYCLES  RW    0x00000001   [15:0] core cycles per time base tick
0x00C   WAIT_LIMIT   RW    0x00000A00   [15:0] cycles a request may wait
0x010   RX_ENABLE    RW    0x0000FFFF   [15:0] receive enable per port
0x014   TIME         RO    0            [20:0] time base T
0x018   POL_CYCLES   RC    0            [4:0] largest verdict latency
0x020   TBL_INDEX    RW    0            [9:0] table entry (link ID)
0x024   TBL_DATA_LO  RW    0            Entry bits [31:0]
0x028   TBL_DATA_HI  RW    0            Entry bits [63:32]
0x02C   TBL_CMD      WO    0            [1:0] 1 read entry, 2 write entry,
                                        reads as 0
0x100   RX_FRAMES    RC    0            Port p at 0x100 + 0x20 p
0x104   TX_FRAMES    RC    0            Port p at 0x104 + 0x20 p
0x108   DROP_FULL    RC    0            Port p at 0x108 + 0x20 p
0x10C   DROP_ERROR   RC    0            Port p at 0x10C + 0x20 p
0x110   DROP_POLICE  RC    0            Port p at 0x110 + 0x20 p
0x114   DROP_WAIT    RC    0            Port p at 0x114 + 0x20 p
======  ===========  ====  ===========  =========================================

Unused bits read as 0. TICK_CYCLES of 0 acts as 1, and WAIT_LIMIT of 0 acts as
1. A new TICK_CYCLES takes effect when the tick under way ends. A write to an
RC register, whatever its data and strobes, clears it. A read does not clear
it. The counters are 16 bits wide and stop at 0xFFFF. POL_CYCLES stops at 31
and holds the largest latency, in the cycles of 2.3, of any verdict since it
was cleared. Where a counter event and
a read of that counter meet in one cycle, the read returns either value. Where
an event and a clearing write meet in one cycle, the counter is cleared and the
event is lost.

3.2 Virtual-link table
----------------------

The table holds 1,024 entries of 64 bits, indexed by link ID, in the format of
the table below.

=======  =================  ===================================================
Bits     Field              Description
=======  =================  ===================================================
63       Valid              The entry may forward
62:47    Destination mask   Bit 47 + j selects output j
46       Priority           1 high, 0 low
45:35    Maximum length     M, bytes, FCS included
34:21    Gap                B, bandwidth allocation gap, in ticks
20:0     Account credit     C, in ticks of the time base
=======  =================  ===================================================

The table is reached indirectly. Writing TBL_CMD with 1 copies entry TBL_INDEX
into TBL_DATA_HI and TBL_DATA_LO. Writing 2 stores TBL_DATA_HI and TBL_DATA_LO
into the entry. Other values do nothing. Only bits [1:0] are decoded, and a
write whose byte 0 strobe is clear issues no command. The write response to
TBL_CMD is given after the operation has taken its place in the table's order.

Table operations and policing lookups are ordered as one stream. A lookup
takes its place in the stream when it issues, and a register operation goes
ahead of lookups still waiting to issue. A register write that is ordered
after a lookup of the same entry replaces the word that the lookup wrote back,
so the written value always stands. A lookup ordered after the write is tested
against the written value and charges its account credit once. A register read
returns the entry as left by every operation ordered before it, the scrub
included.

The standard's gaps of 1 to 128 ms fit the 14-bit gap field with a tick of 7.8
us or more (TICK_CYCLES of 8,060 or more at 970 ps). For test a tick of one
cycle gives gaps of a few cycles.

4. Resets
=========

4.1 Core reset
--------------

``rst_n`` resets the core domain: the partitions, the table pipeline, the
registers and the counters. Within 6 core cycles of ``rst_n`` falling,
``mac_rx_tready``, ``mac_tx_tvalid``, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low, and they stay low until the core domain is out of
reset and the sweep below is done. The logic's reset takes effect at least two
core cycles after these have fallen, so no transfer completes on a port whose
logic is in reset. Frames held in the core are lost, and a frame being sent
on ``mac_tx`` is cut off without its last beat, so the transmit MAC must treat
a core reset as the end of a frame.

When the reset ends, the table sweep clears the valid bit of all 1,024 entries
in 256 cycles. The readies rise within 300 core cycles of ``rst_n`` rising. An
access presented in the first cycle after the reset ends waits for its ready
and is then served normally. A receive port whose last beat taken before
``mac_rx_tready`` fell had ``mac_rx_tlast`` low discards all beats up to and
including the next one with ``mac_rx_tlast``. These beats are not counted. Any
other port takes its first beat after the reset as the start of a frame.

An AXI4-Lite transaction that was accepted and not yet answered when ``rst_n``
fell is answered OKAY if the core domain completes it before the AXI4-Lite
readies fall (within 6 core cycles), and with SLVERR otherwise, in which case
it may or may not have taken effect. Either way, the logic reset and the table
sweep then undo its effect, as they undo every earlier write.

4.2 AXI4-Lite reset
-------------------

``axil_rst_n`` resets the AXI4-Lite domain alone: the bus protocol state. Within
4 ``axil_clk`` cycles of ``axil_rst_n`` falling, every AXI4-Lite ready and valid
output is low, and stays low until 8 ``axil_clk`` cycles after ``axil_rst_n``
rises (and the core domain is ready). A transaction in progress is abandoned
without a response; a table operation that had already reached the core domain
completes there. Configuration, table and counters keep their values, and
frames are switched without interruption. An access presented in the first
cycle after the reset ends waits for its ready and is served normally.

4.3 Both resets
---------------

At power-up both resets are asserted together. No receive port is then inside
a frame, so every port takes its first beat after the reset as the start of a
frame.
