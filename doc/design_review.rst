.. ===========================================================================
.. design_review.rst   Design review findings and their fixes
.. ===========================================================================

=========================================
Amsonia-SWC switching core: design review
=========================================

The plan (Amsonia-SWC architecture) was reviewed against the Amsonia-SWC
requirements before design work began. Concrete cases were worked through it
step by step and its area, pin and timing budgets were recomputed, so every
finding below comes with the case that fails.

1. Findings on the plan
=======================

The findings on the plan, their fixes and the runs that cover them are given
in the table below. Section numbers refer to the specification and the
interface document. Every bench run named in this document passes at RTL and
on the routed netlists of both levels (the sign-off command's gate-level runs
in runs PR10 and TR8).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - East-west wires at the top can use only M2, M4 and M6. A strip of
       24 um offers 875 tracks on M4 and M6, while about 1,800 wires cross the
       centre cut (640 crossbar inputs, 320 arbitration requests, 256 grants
       and drops, and the policing and age order).
     - High
     - The strip height is derived from the wire count (82 um, specification
       6.2), which gives partitions of about 141 x 204 um and a die of about
       588 x 294 um. The arrival time is stamped in the top, so no time base
       crosses the die.
     - First placement and first global route of the top (run P2): no
       overflow in the strip, and 2,128 nets across the centre cut on 63% to
       68% of the M4 and M6 tracks. Every later global route of the top,
       run TR8 among them, had no overflow either.
   * - R2
     - A low-priority FIFO has 16 words free and ``mac_tx`` is stalled. A frame
       of a link whose maximum length is 64 bytes is granted, but its source
       sends 1,518 bytes (95 words), and 79 words of committed frames are
       overwritten. Rollback cannot restore them. A free-word count that is
       two cycles old fails the same way with words still in flight.
     - High
     - The top keeps a free-word count per output FIFO and reserves R words at
       the grant. Words come back as they drain, and the unused part at commit
       or rollback. A frame is cut at its maximum length and marked bad.
     - ``+test=full`` (over-length frame into a nearly full FIFO with
       ``mac_tx`` stalled, committed frames leave intact),
       ``+test=errors``, ``+test=workload`` (back-to-back grants).
   * - R3
     - Two back-to-back 1,518-byte high-priority frames go to an idle output.
       The first reserves 191 of the 256 words and cannot drain before it
       commits, so the second finds 65 words free and is dropped at once.
     - High
     - A request without room waits while the output drains, and is dropped
       only after WAIT_LIMIT cycles (2,560 after reset), counted in
       DROP_WAIT. The second frame qualifies once 126 words have drained.
     - ``+test=full`` (both frames delivered, and with ``mac_tx`` stalled the
       second dropped after the limit and counted), ``+test=priority``.
   * - R4
     - A lookup of link 12 reads its entry in cycle 4. A register write
       changes the entry's destination mask in cycle 5 and is answered OKAY.
       The lookup's write-back of the whole word in cycle 7 restores the old
       mask.
     - High
     - Register reads and writes of the table take issue slots in the
       policer's stream, and forwarding orders them against lookups
       (interface 3.2).
     - ``+test=table_race`` (a write at every offset from cycle 3 to cycle 8
       of a lookup of the same entry, the written value stands and the credit
       is charged once).
   * - R5
     - Link 0x0409 indexes entry 9 and is forwarded with link 9's mask and
       credit. After power-up an unwritten entry holds a random mask.
     - High
     - The full 16-bit link ID is checked and 1,024 and above drop. Each entry
       has a valid bit, and a sweep clears every valid bit after each core
       reset before the readies rise.
     - ``+test=lookup`` (link IDs 1,024 and 0xFFFF, an unwritten entry),
       ``+test=core_reset`` (entries invalid after the reset).
   * - R6
     - A one-beat frame ends before its link ID is complete. It sends no
       policing request and gets no verdict, so its descriptor never leaves
       the head of the queue and the port stalls.
     - High
     - A fragment gets a local drop verdict, frees its descriptor and buffer
       space and is counted in DROP_ERROR.
     - ``+test=errors`` (one-beat, two-beat and 60-byte frames, then normal
       traffic on the same port).
   * - R7
     - A registered ready is still high in the first cycle of reset. An
       AXI4-Lite handshake completes on the edge where the core reset
       arrives. After the reset the rest of a cut frame is taken as a new
       frame.
     - Medium
     - The reset sequencer lowers the readies and ``cfg_run`` two core cycles
       (one ``axil_clk`` period) before the logic's reset, and raises them
       after the logic and the table sweep are done. A receive port discards
       up to the next ``mac_rx_tlast``. The transmit MAC treats a core reset
       as the end of a frame (integration notes).
     - ``+test=core_reset``, ``+test=axil_reset`` (each reset alone in
       mid-traffic, an access in the first cycle after it ends, a reset
       released inside a receive frame).
   * - R8
     - With every link ID in one bank, the read and the write-back share the
       bank and lookups run at one per two cycles.
     - Medium
     - The bank is chosen by a hash of link ID bit pairs, and the issue picks
       a request whose bank is free. The one-bank rate is stated (interface
       2.3). At 0.5 lookups per cycle it is above the 0.23 that 16 ports need
       at line rate (16 x 14.88 million minimum frames per second at
       1.031 GHz).
     - ``+test=lookup`` (one lookup per cycle with IDs spread over the banks,
       one per two cycles with all in one bank).
   * - R9
     - A ``core_clk`` register at an AXI4-Lite output launches at 970 ps and
       the ``axil_clk`` capture is at 1,940 ps, which leaves 970 ps, less than
       the 1,050 ps outside the core.
     - Medium
     - Every AXI4-Lite port is registered on ``axil_clk`` at the boundary,
       with a registered copy of the core reset state for the readies.
     - First placement of the top, and sign-off timing of the ``s_axil``
       ports in both modes (runs TR7 and TR8).
   * - R10
     - The outside divider delays ``axil_clk`` by its clock-to-output, about
       50 ps at FF and 100 ps at SS. Aligned waveforms hide this, so a
       ``core_clk`` to ``axil_clk`` path of 60 ps meets hold in the analysis
       but not against a 100 ps offset.
     - Medium
     - The integration notes state an offset of 30 ps to 120 ps, and every
       mode's constraints apply its mean as the source latency of
       ``axil_clk`` and the range as uncertainty between the two clocks
       (specification 7.4).
     - Sign-off timing with the offset applied (runs TR7 and TR8), hold
       between the domains repaired against it.
   * - R11
     - With the standard's gaps, all 1,024 links each sending a 1,518-byte
       frame every 1 ms offer 0.38 beats per cycle to the whole switch, so the
       workload cannot reach 15.0 without policing drops. Counted in core
       cycles, a 128 ms gap needs 27 bits and the entry cannot hold it.
     - Medium
     - A programmable tick (TICK_CYCLES) drives the time base. Gap and credit
       are held in ticks and fit the 64-bit entry, and a one-cycle tick gives
       gaps of a few cycles for test. The workload uses table settings under
       which no frame is policed away (specification 9).
     - ``+test=workload`` (no policing drops), ``+test=police`` (a gap
       violation is dropped and counted).

2. Findings on the specification's choices
==========================================

The specification settles some points that the plan leaves open or words
differently. The cases that these choices answer were worked through in the
same way and are given in the table below. R16 and R17 follow from the
one-grant-ahead rule and the floorplan of specification section 6.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R12
     - The plan grants the oldest qualified request. Multicast frames A (older)
       and B both go to outputs X and Y. A is high priority with R = 191, and
       Y's high-priority FIFO has 100 words free. B is low priority with
       R = 96, and Y's low-priority FIFO has 200 words free. Y grants B and X
       grants A. A cannot start without Y, and B cannot start while X holds
       A. Both outputs stay idle until the wait limit (2,560 cycles) drops A
       at Y and, if B was raised within a frame time of A, B at X.
     - High
     - An output grants only its oldest waiting request, once that request
       qualifies, so a younger request never passes an older one
       (interface 2.4). Y then waits for room for A, and B follows.
     - ``+test=multicast`` (this case), ``+test=random``.
   * - R13
     - The sustained workload falls short of 15.0 beats per cycle when an
       output is granted only once it is free. From grant to first beat a
       frame takes about seven cycles through the boundary registers, which
       costs 3.5% at 198 beats per frame on average. The backlog then grows,
       and the admission rule (room for 1,518 bytes in a 2 KB buffer) turns it
       into whole-frame drops worth about another 3%, leaving about 14.96
       beats per cycle.
     - High
     - An output that is receiving from an input may hold one grant ahead, for
       that input's next frame, so such frames cross back to back
       (specification 3.2).
     - ``+test=workload`` (FIGURE beats_per_cycle at least 15.0).
   * - R14
     - The account credit is a 21-bit time. With a tick of 7.82 us
       (TICK_CYCLES of 8,060), a link with a 128-tick gap that is silent for
       8.3 s (1,061,700 ticks) finds t - C = 1,061,572, which reads as
       -1,035,580. Its next frame is dropped, and since a drop leaves the
       entry unchanged the link is dropped for about another 8.1 s.
     - High
     - A background scrub moves a credit that lies at least 2^19 ticks in
       the past to T - 2^19, so a silent link's credit stays in the past half.
       This changes no verdict and no new credit, also for a lookup that waits
       (interface 2.3).
     - ``+test=police`` (credits 1,000 and 2^19 - 8,000 ticks behind left
       alone, one 2^19 + 1,000 behind moved, and 448 frames that wait behind
       runts accepted with their own credits while the scrub passes).
   * - R15
     - A runt can only be known after its link ID has gone out for policing.
       A 60-byte frame completes its link ID on beat 2 (cycle 0) and ends on
       beat 15. Holding the request until the frame is known to reach 64
       bytes (beat 16) would put the verdict at cycle 22, against the 9
       required.
     - Low
     - No fix. The specification departs from the plan here: a runt whose
       link ID is complete is policed, and an accept charges its credit. It
       is then dropped locally and counted in DROP_ERROR (interface 2.6).
       A good frame on the same link within one gap can be policed away.
     - ``+test=errors`` (a runt followed by a good frame on the same link).
   * - R16
     - Output X is receiving frame F1 from input 0. Input 5 raises G (outputs
       X and Z), then input 0 raises F2 (outputs X and Z). If X grants F2
       ahead, Z grants G, its oldest. F2 waits for Z and G waits for X, which
       holds F2's grant, until the wait limit drops both.
     - High
     - The grant ahead goes only to a request that is the oldest waiting at
       that output (interface 2.4). In the workload each output has one
       input, so the rule costs no throughput there.
     - ``+test=multicast`` (this case), ``+test=random``.
   * - R17
     - The four table banks obstruct M1 to M4 over 42 um of the 82 um strip.
       A cut through them keeps 2,110 tracks on M4 and M6 for about 1,780
       wires, 84% against the 60% that sized the strip.
     - Medium
     - The banks stand in one row at the strip's north edge. No change to the
       outline yet, because the row spans only 67 um and the 60% is a
       planning figure. The strip grows to 106 um if the route overflows
       there (specification 6.2).
     - First global route of the top (run P2) and every later one, run TR8
       among them: no overflow across the bank row. Up to run TR10 the
       layout placed the banks halfway up the strip, not at its north edge;
       that fault is R25. From run TR11 they stand at the north edge.

3. Findings of the second review
================================

A second reading of the plan worked five more cases through it. Each was run
as a directed phase of the bench on the design as it stood, and two of them
failed there. The cases, their fixes and the runs that cover them are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R18
     - Outputs 1 and 2 are free. Low-priority multicast frame A (input 0) and
       then high-priority B (input 1) request both. Output 2's low-priority
       FIFO has no room for A. Under the plan output 1 grants A and output 2
       grants B, and once the FIFO drains neither frame can start.
     - High
     - None needed: an output grants only its oldest waiting request once it
       qualifies (R12), so output 2 waits for room for A.
     - ``+test=multicast`` (A and B delivered whole to both outputs in age
       order, no DROP_WAIT).
   * - R19
     - Under the plan a frame under 64 bytes sends no policing request. A
       20-byte frame whose request has already left is dropped, and its
       verdict is taken by the next frame, which is forwarded with the runt's
       mask and priority.
     - High
     - None needed: a runt whose link ID is complete is policed and keeps its
       descriptor until its verdict (R15).
     - ``+test=errors`` (runts followed at once by frames of other links, a
       policed runt, two runts in a row).
   * - R20
     - A good 400-byte frame waits in the input buffer. The next frame is
       2,000 bytes long, and under the plan its tail overwrites the waiting
       frame, which is then sent with its good CRC status.
     - High
     - None needed: the ingress stores at most 380 beats (1,520 bytes), which
       is the room that admission checked, and the frame ends as over-length.
     - ``+test=errors`` (2,000 and 6,000-byte frames behind a waiting frame,
       which leaves byte for byte).
   * - R21
     - All 16 inputs receive back-to-back 64-byte frames on links of one
       bank. No request was lost, since a port waits for its verdict, but a
       request that waited was stamped when it reached the table, up to 15
       ticks late at one tick a cycle, so early frames were accepted.
     - Medium
     - The partition announces each completed link ID on ``pol_req_seen``,
       and the top stamps the time then and keeps each port's stamps in order
       until the requests come (specification 2).
     - ``+test=lookup`` (the flood, with every outcome counted, and a frame
       early by 4 to 24 ticks behind a chain of waiting requests).
   * - R22
     - The time base wraps after 2^21 ticks. The scrub of R14 kept silent
       links' credits current, but in an idle table each scrub write-back met
       the scrub read of the entry three ahead, and in one case of three the
       same bank took the read. Those 340 entries were never refreshed, and a
       link silent for over 2^20 ticks had its next frame dropped. Under
       sustained lookups the scrub could also be kept out indefinitely.
     - High
     - The scrub gives way to every write-back, retries an entry whose write
       yielded to a lookup, and goes ahead of the lookups once after 63
       cycles without a slot, so a round takes at most about 65,536 cycles
       (interface 2.3).
     - ``+test=police`` (credits 2^20 - 3,000 ticks behind and ahead in each
       bank, refreshed or left alone over two idle rounds), ``+test=wrap``
       (links silent across 2^20 and 2^21 ticks, run by hand).

4. Findings of the sign-off runs
================================

The whole sign-off runs of both levels showed three faults of the
implementation that no review case had named. They are given in the table
below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R23
     - The 1,264 MAC ports meet the partitions' pins with no buffer at the
       top, since each die pin stands right below its partition pin and the
       partitions start at the core's edge. A MAC array's load and wire then
       reach the partition's input buffer and output driver directly.
     - Medium
     - A band of 16 rows below the partitions holds one buffer for each MAC
       pin in a fence of its own, and the die grows at its south, west and
       east edges to stay at 2:1 (specification 6.1).
     - Sign-off's electrical check of the top (port buffers), run TR10.
   * - R24
     - Each SRAM's clock pin loads 25 fF, on which the BUFx4 beside it gave
       85 ps of transition against the grade's 60 ps for clock paths. Sign-off
       passed it, but the SRAM's clock edge was slower than the grade allows.
     - Low
     - A BUFx6f in the partition and a BUFx12f at the top drive the SRAM
       clock pins.
     - The flow's routed reports of both levels, runs PR13 and TR10.
   * - R25
     - The top's floorplan placed the table banks halfway up the strip, not
       at its north edge as specification 6.2 plans. Their south edge then
       stood 18 um above the partitions' north pins, and nets that passed
       under them routed up to five times their span: 17 pins at SS over the
       120 ps slew limit in run TR10, worst 221.2 ps.
     - Medium
     - The banks stand against the strip's north edge (800a994).
     - Sign-off's electrical check of the top, run TR11: no slew over the
       limit at any corner.

5. Findings of the closure runs
===============================

The project's own checks on the layouts of TR11 and PR14 showed
four more faults (R26 to R29), the release candidate of TR20 three more
(R30 to R32), and the layouts after release 1.0 three more (R33 to R35).
Nine of them changed the design, and one stays open. They are given in
the table below with their fixes (runs/r5_closure.rst,
runs/r7_grid_and_branch.rst and runs/r11_trunk_and_adders.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R26
     - The top hung each partition clock pin on the tree net nearest its
       target arrival. The four pins stood at 166.8, 144.2, 151.3 and
       168.3 ps at SS (spread 24.1 ps), and flat timing failed by 8.1 ps on
       MAC inputs into the earliest partition.
     - High
     - The pins are fed by a balanced branch of their own from a buffer at
       the clock port, and delay cells before the top's tree root bring the
       top's registers to the partitions' mean (0126ce1).
     - ``make flat-timing`` passes and ``make clock-balance`` gives a
       spread of 3.0 to 3.4 ps, run TR20; the pins' mean is still off the
       views' latency (runs/r6_release_run.rst).
   * - R27
     - The partition's timing views leave out paths through a full adder's
       carry-to-sum arc, so the SS view read the setup of
       ``mac_tx_tready[0]`` 12.1 ps easier than the timer on the delivered
       netlist, and the top's sign-off read those paths as easy.
     - High
     - The partition's floorplan stage rebuilds the 32 full adders in the
       fan-out of the four ``mac_tx_tready`` inputs from an XOR, an XNOR, a
       majority gate and an inverter each, of the same threshold voltage;
       the other full adders stay (4ac5e59). Leaving out every full adder
       (PR18) had grown the partition until the top did not route (TR19).
     - ``make check-view-ports``: no miss among 1,103 ports at SS, TT and
       FF, trial PR22 and the clean run PR27
       (runs/r11_trunk_and_adders.rst).
   * - R28
     - The MAC transmit ready, the one MAC input that passes through logic
       in its cycle, had the default RVT BUFx2 as its port buffer, 39.5 ps
       of its path.
     - Medium
     - A BUFx4f of the SLVT library buffers that port (8c7f89d).
     - Sign-off slack of the partition (MAC inputs +8.4 ps, run PR19) and
       flat timing (pass, run TR20).
   * - R29
     - The axil_clk delay cells stood 4 um apart along the die's north row,
       where the legalizer packed them side by side, so seven nets of the
       clock trunk had no wire beyond pin access.
     - Low
     - The delay cells stand in a column 8 um apart, two long delay cells
       taking the bulk of the delay (0126ce1).
     - ``make clock-trunk``, run TR20: no delay-cell net is a miss.
   * - R30
     - Sign-off counts each partition's power (83.9 mW) at the middle of
       its M6 supply pins, so the partitions' current rises into the top's
       grid along their centre lines, where the grid had the strip's
       density: 2.23% on VDD and 2.58% on VSS against 1.4% (TR20).
     - High
     - M7 straps over the partitions at a third of the core's pitch and
       tied to M8, M8 and M9 at 1.7 um on a 5.4 um pitch, and five feed
       points a strap under each bump pad (102b611).
     - Sign-off's drop check of the top (runs/r8_release_run.rst).
   * - R31
     - The partition branch's root buffer drove 157 um of wire to each
       pair buffer: 109.0 ps of clock transition at SS against 60 ps.
     - Medium
     - A repeater midway along each arm (5aacaea).
     - ``make clock-transition`` passes, trial TR22 and run TR23
       (runs/r8_release_run.rst).
   * - R32
     - The partitions' registers are clocked through the branch's wire and
       the partition's tree, which scale less from SS to FF than the top's
       cells, and the layout aimed the delay before the top's tree at the
       views' insertion: mean -10.3 ps at SS and +23.1 ps at FF (TR20).
     - Medium
     - Open. SLVT delay cells aimed at the SS mean (5aacaea) narrow it to
       -9.6 ps at SS and +15.9 ps at FF (TR22); no choice of delay cells
       closes the gap between SS and FF (runs/r7_grid_and_branch.rst).
     - ``make clock-balance``; flat timing judges the paths that cross.
   * - R33
     - Where a tree buffer of the top stood under a pair of M6 supply
       straps, no via stack reached M6 over its pin, and the detailed
       router left global routing's M6 and M7 guides: 5 of 54 trunk nets
       carried clock wire on M4 and M5, the longest 31.0 um (TR23).
     - Medium
     - Every cell on a trunk net is moved to a row clear of the straps at
       each legalization from the tree on and then held, and both levels'
       trunk nets are given their trunk layers in both routers (4ac5e59,
       6ca6fe0).
     - ``make clock-trunk``: no miss at either level, trials PR23 and TR28
       and the clean run (runs/r11_trunk_and_adders.rst).
   * - R34
     - The port ``mac_rx_tdata[54]`` drove 112 um of wire to a buffer that
       timing repair had placed beside its far register, 160 ps of
       transition at the port and 181 ps at the buffer at SS; the ECO's
       slew round resized only the buffer (PR24).
     - Medium
     - The ECO buffers an input port whose own wire misses the slew limit,
       and stops where any slew miss is left after its rounds (63ced6c).
     - Sign-off's electrical check of the partition, PR25 and the clean
       run.
   * - R35
     - With the axil_clk delay cells held to rows clear of the straps and
       their nets on M6 and M7, the RVT ``HB4xp67`` drove its trunk wire to
       60.3 ps at the next cell at SS, against the 60 ps clock transition
       limit (TR30).
     - Low
     - The coarse delay cells are the LVT ``HB4xp67`` (c7316eb).
     - ``make clock-transition``: 54.6 ps at SS on TR31's layout
       (runs/r11_trunk_and_adders.rst).

6. Findings on the frozen RTL
=============================

Four faults were found in the RTL frozen at 58df573 and in the clock-trunk
rule after the clean run of 1dba0a5. Each changed the RTL or the flow, and
each has a bench phase or a check that fails without the fix. The new
layouts are recorded in runs/r13_rtl_mends.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R36
     - A dropped head frame's descriptor was freed a cycle before the
       buffer reader passed it. In that cycle the entry at the reader's
       index was neither valid nor read, the needed word fell back to the
       write pointer and admission saw an empty buffer. A frame starting in
       that cycle was admitted without room, and one longer than the unread
       beats of the frame behind the dropped one overwrote them, after which
       that frame never crossed and its grants held every output.
     - High
     - A head entry retires only once the reader has read it out or
       skipped it (interface 2.2).
     - ``+test=full``, phase 10: 16 offsets around the discard on eight
       input pairs, every late frame refused.
   * - R37
     - The scrub set any past credit to the current time, which can be
       later than the arrival time of a lookup still waiting behind its
       port's earlier verdicts. A frame that met its full credit was then
       dropped, and an accepted one left T + B in place of max(t, C) + B.
     - High
     - The scrub moves only a credit at least 2^19 ticks old, to T - 2^19
       (interface 2.3). Every waiting stamp is later than that, so both
       credits are in the past for it.
     - ``+test=police``, phase 8: 448 chains of three runts and a frame
       climbing the table behind the scrub, every frame forwarded and its
       credit read back.
   * - R38
     - A free-cycle scrub whose write yielded to a lookup was issued again,
       but its issue, and the completions of the two scrubs issued behind
       it, cleared the wait for the urgent scrub. Under a steady load on
       one bank the pointer stayed on one entry for as long as the load
       lasted, against one entry in every 64 cycles.
     - Medium
     - Completions in the three cycles after a yield do not count, no
       free-cycle scrub issues in the last four cycles of the wait, and the
       urgent scrub's completion does not clear the wait again
       (specification 3.1).
     - ``+test=police``, last phase: every stale credit of a block moved
       within a round of the table while a one-bank load runs.
   * - R39
     - The flow's trunk selection and the clock-trunk report took each
       clock gate as a leaf, so the nets from a gate's tree buffer to the
       buffers below it (gates of 89 to 122 flops) were neither held to the
       trunk layers nor judged.
     - Medium
     - Both follow the clock through gates. A net whose pins lie within
       pin-access reach of each other (a gate and the buffer against it)
       has no trunk wire to judge and is counted apart.
     - ``make clock-trunk`` on both levels, and ``make clock-trunk-bad``.
   * - R40
     - No stage of the flow held a clock net to the grade's 60 ps clock
       transition: the tree builder and the repairs sized clock buffers
       from placement estimates, and the ECO repaired data nets only. With
       the trunk widened through clock gates (R39), a net below a gate in
       the partition and a tree net at the top exceeded the limit. The
       flow's extraction also reads the wire's share of a long trunk net's
       slew up to 1.46 times lower than sign-off's extraction.
     - Medium
     - The ECO judges every clock net on the extracted layout, with the
       wire's share scaled by 1.3, ahead of its timing repair: a driver
       above 55 ps is made stronger, and a net still above 60 ps at its
       strongest driver gets a repeater halfway to each far pin, held to
       the trunk layers.
     - ``make clock-transition`` on both levels, with its bad input, and
       ``make clock-trunk`` for the repeaters' nets.
   * - R41
     - The trunk routing rule holds the clock trunk nets to the trunk
       layers only as far as the router can. In the partition's ECO, a
       buffer net that the timing repair added took the M5 track of a
       trunk net, which then jogged 0.10 um on M4; the clock-trunk report
       counted one miss on that layout (PR33), and no stage mended it.
     - Medium
     - After its rounds the ECO routes again every trunk net that the
       router reports off its layers, with the wires of the signal nets
       within 1.5 um of the off-layer pieces taken up, and routes the
       trunk nets first; a net still off its layers after three tries
       stops the stage.
     - ``make clock-trunk`` on both levels, and ``make clock-trunk-bad``.
   * - R42
     - The MAC inputs' budgets count from the mean clock arrival at the
       top's registers, so the setup of those that enter the partitions
       rests on the partition branch arriving late enough against the top's
       tree.
       No stage held that margin: the tree stage balances the branch to the
       views' mean, and the ECO's clock round, which changes the top's tree,
       left the branch unchanged. On new partition views the top's layout
       missed setup on ``mac_tx_tready[10]`` into partition 2 at SS
       (-9.9 ps, TR42).
     - Medium
     - Before its rounds, where the MAC inputs into the partitions keep less
       than 5 ps, the top's ECO puts one buffer ahead of the partition
       branch, of the cell that leaves the most spare over those inputs
       (less 5 ps), the paths launched by the partitions (less 3 ps) and
       hold into the partitions (less 8 ps), and routes and extracts again.
     - Sign-off's slack check of the top, ``make flat-timing``, and
       ``make clock-balance``, which reads the partition pins' arrival
       that the buffer moves.
