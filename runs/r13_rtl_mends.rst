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

The clean ``make signoff`` of PR31 and TR38 is recorded below.

5. Not run
==========

* No release run (``--release``) was made on these layouts.
* The wrap run was not repeated after dd5fc98.
