.. ===========================================================================
.. r13_rtl_mends.rst   RTL mends after freeze and new layouts
.. ===========================================================================

======================================================================
Runs PR29 to PR31 and TR33 to TR38: RTL mends, trunk through gates
======================================================================

Three faults of the RTL frozen at 58df573 and one of the clock-trunk rule
(design review R36 to R39) were mended after the clean run of 1dba0a5. The
RTL changes were laid out again as new runs of both levels, not as an ECO on
the frozen database, so no ECO script or patch belongs to them. Trials PR29
to PR30 and TR33 to TR37 led to the clean ``make signoff`` of PR31 and TR38.

1. RTL mends and their tests
============================

Each mend has a bench phase that fails on the RTL before it and passes
after it. The failing lines below are from the bench on the older RTL with
the new phases.

R36, admission after a discarded head frame (rtl/desc_queue.sv, dd5fc98).
A dropped head entry was freed the cycle after its drop was known, and the
reader passed it a cycle later. In that cycle the entry at the reader's
index was neither valid nor read, the needed word fell back to the write
pointer and a frame starting then was admitted whatever the buffer held. A
head entry now retires only once the reader has read it out or skipped it.
The ``full`` run's phase 10 sweeps the late frame's start over 16 offsets on
eight input pairs. On de475ee it failed exactly at the offset that meets the
discard:

.. code-block:: text

   ERROR cycle 45061: output 13: frame 329 (input 13, link 0394) not expected here
   ERROR cycle 45310: frame 329 (input 13, link 0394, 700 bytes): delivered to 2000, expected 0000
   ERROR cycle 48557: read 2a4: 00000003, expected 00000002
   ERROR cycle 48569: read 2a8: 00000001, expected 00000002

The same fault after a policing drop was not given a phase. It admits a
frame wrongly only when the head frame ended before its verdict and the
frames behind it hold at least 132 beats, which verdicts at most a few tens
of cycles after the link ID beat never leave.

R37, the scrub and waiting lookups (rtl/policer.sv, dd5fc98). The scrub set
every past credit to the current time, later than the stamp of a lookup
still waiting behind its port's earlier verdicts. It now moves only a
credit at least 2^19 ticks old, to T - 2^19. The ``police`` run's phase 8
sends 448 chains of three runts and a 64-byte frame, one table entry a
chain, climbing the table behind the scrub. On de475ee waiting frames were
dropped at every one of eight start offsets:

.. code-block:: text

   ERROR cycle 29951: frame 469 (input 2, link 01eb, 64 bytes): delivered to 0000, expected 0400
   ERROR cycle 30153: read 150: 00000002, expected 00000001
   ERROR cycle 33715: link 01a0: credit 31228, expected 30280 from frame 169's arrival

R38, the scrub held back under a steady load (rtl/policer.sv, 1df5420,
8a2eb14 and 30ecbcb). A free-cycle scrub whose write yielded was issued
again, but the completions of the scrubs issued behind it cleared the wait
for the urgent scrub, so the pointer stayed on one entry for as long as the
load lasted. A first mend (1df5420, the wait cleared only by completions)
and its registered form (8a2eb14) still failed the phase below. Since
30ecbcb completions in the three cycles after a yield do not count, no
free-cycle scrub issues in the last four cycles of the wait, and the urgent
scrub's own completion no longer clears the wait a second time. The
``police`` run's last phase writes stale credits into 32 entries of one
bank while four inputs load that bank every four cycles, and requires each
credit to be moved within a round of the table. On 13eabe6 and on 1df5420
it failed alike, at twelve start offsets each:

.. code-block:: text

   ERROR cycle 113413: credit 1614958 last moved to T - 524288 68852 ticks before T = 110946, more than 65600
   ERROR cycle 113467: credit 1614959 last moved to T - 524288 68905 ticks before T = 111000, more than 65600
   BENCH FAIL 11 errors

On 30ecbcb every run of the list passes, the latency run still reads 8
cycles and the workload 15.728 beats per cycle, and ``make bench-run
TEST=wrap`` passed on dd5fc98 (2,108,179 cycles). The wrap run was not
repeated on 30ecbcb.

2. Clock trunk through clock gates
==================================

The flow's trunk selection and the clock-trunk report took each clock gate
as a leaf. Both now follow the clock through gates (063080d). The partition's
trunk grew from 20 to 708 nets and the top's from 42 to 100. On PR29 the
report first read 41 misses, every one a net from a gate to the tree buffer
placed against it, with all its wire inside pin access. Such a net has no
trunk wire to judge, and the report now counts it apart when its pins lie
within the access reach of each other (6799388). Its bad input, a copy of the
partition's layout with the first net from a gate's buffer to further
buffers moved to M3 and M4, gives 1 miss (169.89 um off the trunk layers).

3. Trials
=========

PR29 (partition of 9b08217, new RTL, widened trunk). The sign-off subset
(parasitics, slack, electrical) failed setup at SS by 2.5 ps on two
top-facing inputs:

.. code-block:: text

   fail setup/func/SS: -0.002471 ns (at least 0), xbar_out_valid[2] to out_valid[2]$_SDFF_PP0_/D; 2 of 21808 endpoints miss

The path carried a hold buffer (``hold19429``, 25.7 ps at SS), while sign-off
gave the endpoint 34.2 ps of hold slack at FF and the flow's own view 22 to
33 ps on the top-facing inputs within 3 ps of missing setup. The buffers were sized at
the tree stage from placement estimates. The ECO now takes out the hold
buffers on paths short of its setup margin whose endpoint keeps more than
the hold margin, before the setup repair, and the hold repair after it puts
back what the extracted layout needs (b8c3034).

PR30 (the same with that ECO rule): the ECO took out 16 buffers, the flow's
setup slack went from -1.42 to +0.56 ps, and the sign-off subset passed with
+2.4 ps of setup and +9.0 ps of hold.

The tops, each on PR30's views unless named:

====  ===========================  ===============  =============================================
Run   Policer                      Final HPWL (um)  Outcome
====  ===========================  ===============  =============================================
TR33  dd5fc98 (views of PR29)      825,950          Flow +1.06 ps after routing, trunk report 0
                                                    misses (subset stopped for the next trial)
TR34  1df5420                      995,281          Placement spread the output arbiter; 247 slew
                                                    misses after routing, and the ECO's reroute
                                                    stopped with 3,263 violations
TR35  dd5fc98                      828,814          Flow +12.2 ps, nothing to repair
TR36  8a2eb14                      959,769          Stopped when R38 needed another mend
TR37  30ecbcb                      832,630          Flow -1.2 ps, +0.94 ps after the ECO; subset
                                                    +8.1 ps setup, +11.1 ps hold, electrical pass
====  ===========================  ===============  =============================================

The global placement of the top is timing-driven. In TR34 and TR36 its
first timing pass found negative slack at an overflow of 0.3 (-57 ps and
-4.7 ps), where the other three found none, and the placement that followed
spread the output arbiter, so the top's timing
depends on where small RTL changes put the first timing pass. This was not
investigated further; TR37's placement is normal and the clean run repeats
its inputs.

4. Clean run
============

Commit e3d1056, which holds the views of PR30 and TR37, was cloned into an
empty folder with build/ linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_FLAGS="--record -j 14"`` was run there, from 04:38 to
07:16 UTC (2 h 38 min). Both GDS files equal byte for byte those of PR30 and
TR37, and the views in views/ equalled the rebuilt ones. The figures in
runs/signoff.csv are this run's. The run ended with make's error status
from two own checks, clock balance and clock transition.

.. code-block:: text

   SIGNOFF PASS port_group: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS switch_core: 30 passed; not applicable: frozen, antenna, faults, record

   port_group   setup/func/SS   0.002394 ns (at least 0), pol_rsp_maxlen[1] to rsp_maxlen[1]$_DFF_P_/D
   port_group   drop/VDD        0.20057 % (at most 0.6), 1.4 mV at clkbuf_leaf_64_clk (73.062, 125.01)
   switch_core  setup/func/SS   0.008076 ns (at least 0), mac_tx_tready[11] to u_port_group2/mac_tx_tready[3]
   switch_core  drop/VDD        0.86557 % (at most 1.4), 6.06 mV at u_port_group3 (552.096, 118.104)
   switch_core  drop/VSS        1.0504 % (at most 1.4), 7.35 mV at u_port_group3 (552.096, 117.72)

At SS with the long-life grade unless a corner is named, on sign-off's
extraction. Figures that rest on the SRAMs are estimates.

==========================================  ==================  ==================
Figure                                      PR31 (port_group)   TR38 (switch_core)
==========================================  ==================  ==================
Setup slack, func, SS / TT / FF (ps)        +2.4 / +61.5 /      +8.1 / +210.8 /
                                            +82.7               +294.1
Hold slack, worst corner (ps)               +9.0 (SS)           +11.1 (FF)
Worst MAC input, setup (ps)                 +19.9               --
Mean clock arrival, core_clk, SS / TT /     251.3 / 188.8 /     418.9 / 308.0 /
FF (ps)                                     159.4               253.5
Power, workload at TT (mW, estimate)        84.2                376.5
Static drop, VDD / VSS (estimate)           0.20% / 0.14%       0.87% / 1.05%
Mutants caught, all / control               96.7% / 95.0%       96.7% / 90.0%
Mutant survivors                            31, 105             16, 92, 106
Coverage, lines / branches                  99.5% / 99.1%       99.3% / 98.4%
Cells, synthesized / placed                 39,805 / 59,700     49,984 / 74,958
Die (um)                                    149.472 x 225.180   632.448 x 316.170
Wire length (m)                             0.408               0.914
==========================================  ==================  ==================

The partition's worst setup path is now a policing response input
(+2.4 ps, +3.1 ps in PR27), and the top's the MAC ready into partition 2
(+8.1 ps, +0.4 ps in TR32). The worst MAC input of the partition was taken
from sign-off's SS session with the same files (``report_checks -from
[get_ports mac_*]``).

The project's own checks on these layouts:

======================================  ==========================================================
Check                                   Result
======================================  ==========================================================
Scan shift                              Pass: 2 of 2 chains (10,092 flops), 11 of 11 (48,455)
Clock trunk (and bad input)             Pass at both levels: 100.0% on the trunk layers, 708
                                        nets in the partition (41 with pins within access) and
                                        81 at the top (2); the lowered copy gives 1 miss
SLVT share (and bad input)              Pass: partition 5.9%, top 15.6% of the routed layout's
                                        cells (3.8% and 9.3% synthesized); the all-SLVT copy
                                        reads 100.0%
Floorplan, final layouts                Pass at both levels; partition 53.0% on the synthesized
                                        netlist (57.9% placed, 61.0% routed)
Pin order (and its bad input)           Pass, 1,264 pins; the swapped copy is caught
Hand-off read-back (and bad input)      Pass at SS, TT and FF, both levels; the moved tree path
                                        is caught
Views' port arcs (and bad inputs)       Pass: no miss on 1,103 partition and 1,392 top ports at
                                        SS, TT or FF; the moved arcs are caught
Four-state reset, both netlists         Pass, 0 misses
Flat timing, every corner and mode      Pass: setup +12.6 ps at SS on paths that cross into the
                                        partitions, hold +9.4 ps at FF
Clock balance (and bad input)           Fail: spread 5.1 / 5.0 / 4.7 ps, mean -13.7 / +3.4 /
                                        +14.6 ps off at SS / TT / FF; the weak buffer is caught
Clock transition (and bad input)        Fail: worst clock net partition 60.6 / 56.6 / 55.1 ps,
                                        top 72.9 / 61.2 / 57.0 ps at SS / TT / FF; the weak
                                        buffer is caught
======================================  ==========================================================

.. code-block:: text

   clock_transition: level=port_group corner=SS worst_pin=50.2 pin=clockgate$_140/CLK kind=clock_gate worst_net=60.6 net=clknet_0__11246_ at=clkbuf_2_1__f__11246_/A limit=60 result=FAIL
   clock_transition: level=switch_core corner=SS worst_pin=46.3 pin=u_crossbar.g_output[2].select[0]$_DFF_P_/CLK kind=register worst_net=72.9 net=clknet_4_7__f_clk at=u_policer.u_bank2.u_macro_clock/A limit=60 result=FAIL
   clock_balance: corner=SS pins=170.7,169.6,165.6,165.8 spread=5.1 mean=167.9 top_register_mean=418.9 partition_insertion=237.3 assumed=181.6 offset=-13.7 result=FAIL

The partition's miss is on a net below a clock gate: a BUFx24 driving two
BUFx8 over 46 um of M5 and M6, which the widened trunk holds to those
layers. The top's is on a BUFx8 that drives twelve leaf buffers and the
clock buffers of policer banks 1 and 2 over 36 um of M6 and M7. Whether the
trunk rule caused either was not established. The flow repairs slews of
data nets only, so nothing in it holds a clock net to 60 ps. In a scratch
session on TR37's database (equal to TR38's) the flow's own extraction read
71.4 ps at ``u_policer.u_bank2.u_macro_clock/A``, and 53.7 ps with the
driver ``clkbuf_4_7__f_clk`` replaced by a BUFx16f, without rerouting. No
layout with such a change was made. Both misses stand in signoff/pending. The clock-balance spread at SS now also misses,
by 0.1 ps.

5. Mutant draw 31 of the partition
==================================

PR31's mutant check left draw 31 of ``port_group`` as a new survivor: the
granted flag inverted in the count of sent frames that wait to retire. A
probe showed that a sent frame then retires as soon as the reader has passed
it, a few cycles before its last beat crosses, so that a frame arriving in
those cycles with every other descriptor held is admitted where it would be
refused. The priority run's new second phase (9c9aae2) sends the same frames
on every input and requires every input to meet the same admission outcome
as the first, frame by frame. On a copy with the mutation it failed on
inputs 3, 7, 11 and 15:

.. code-block:: text

   ERROR cycle 14085: same admission: frame 783 (input 3, number 24) sent where the first input's was refused
   BENCH FAIL 8 errors

The bench, coverage and mutant checks alone were then run on b8fa50c (runs
PM2 and TM2, ``signoff run ... --only bench,coverage,mutants``):

===========  ===============  ================  ===================  ===========
Run          Mutants, all     Mutants, control  Survivors            Bench
===========  ===============  ================  ===================  ===========
PM2          100.0%           95.0%             105                  25.8 s
TM2          96.7%            90.0%             16, 92, 106          26.1 s
===========  ===============  ================  ===================  ===========

Draw 106 of the top is the scrub-wait mutation that was draw 101 before the
policer changed. The check relies on lanes behaving alike, so a fault
shared by all 16 lanes would not show in it.

6. Not run
==========

* No release run (``--release``) was made on these layouts.
* No whole sign-off ran on the bench of b8fa50c; PM2 and TM2 ran its bench,
  coverage and mutant checks alone.
* The wrap run was not repeated after dd5fc98.
