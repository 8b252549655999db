.. ===========================================================================
.. s1_first_synthesis.rst   First synthesis of the partition, DESC_DEPTH choice
.. ===========================================================================

=========================================
Run S1: first synthesis and DESC_DEPTH
=========================================

The partition was synthesized at SS (0.63 V, 100 C) with LVT, RVT and SLVT
cells and the long-life grade, from the RTL at commit 79137be, once for each
DESC_DEPTH value that the specification accepts. The value was passed to
synthesis as a parameter in the build folder only, never as an override in the
RTL. Slack is synthesis' own estimate with ideal clocks and no wires.

The counts are given in the table below.

==========  ==============  ===========  ==================
DESC_DEPTH  Standard cells  SLVT share   Setup WNS (ps)
==========  ==============  ===========  ==================
4           37,797          4.5%         +56.0
8           42,337          4.4%         +40.3
12          46,915          3.5%         +63.6
16          52,449          3.4%         +63.6
==========  ==============  ===========  ==================

Every value is far above the plan's 22,000 cells. Each step of four
descriptors per port adds about 4,500 cells (about 280 a descriptor), while
the rest does not scale with them: the boundary registers of about 1,100 partition ports, the
flat CRC-32 of four lanes (about 1,100 cells each) and the 16-beat transmit
queues (about 600 registers each). DESC_DEPTH 4 is nearest 22,000, so it is the
design's value (commit 7723f7d). All twelve testbench runs pass at that depth,
with FIGURE beats_per_cycle 15.728 and FIGURE policing_cycles 8.

An earlier snapshot of the same RTL (commit c1578a9) gave 35,544, 38,847,
43,307 and 47,594 cells at 4, 8, 12 and 16. The growth since then came from
the transmit queue and the buffer reader's prefetch, which the sustained
workload needed.

The top, synthesized with the partition as a black box at commit 7911479, has
44,096 standard cells (SLVT 7.4%, setup WNS +107.6 ps by the same estimate) against the plan's
17,000. The output arbiter's registered qualification comparators (about
17,600 cells with the arbiter), the crossbar (about 10,100) and the 96 drop
counters of the register block account for most of it. The locked size limit
of the top (34,000 cells, with 1.5 times that allowed) holds.

Not run here: placement, and any timing with wires; those follow in the
placement records.
