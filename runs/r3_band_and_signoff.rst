.. ===========================================================================
.. r3_band_and_signoff.rst   MAC buffer band, slew ECO and whole sign-off
.. ===========================================================================

==================================================================
Runs PR12 to PR14 and TR9 to TR10: MAC buffer band and slew repair
==================================================================

These runs closed the partition's sign-off and took the top through a whole
``signoff run`` with its DRC. Slack figures are sign-off's own; the SRAMs'
timing and power are typical-only, so every figure that rests on them is an
estimate.

1. Partition
============

The flow's report of the routed partition showed the SRAM clock buffers
(BUFx4, LVT) at 85 ps on the 25 fF SRAM clock pin, against the grade's 60 ps
clock transition. Sign-off's clock and electrical checks had passed them,
but the grade's limit stands, so the buffer was changed. With BUFx12f
(2.3 fF of input on the leaf's parent net) run PR12 (ce39f18) failed setup
at SS by 0.9 ps on two top-facing input registers, whose window between the
50 ps hold budget and the 790 ps setup budget is only a few ps wide at SS.

::

    FAIL  slack        fail setup/func/SS: -0.000902 ns (at least 0), pol_rsp_maxlen[37] to rsp_maxlen[37]$_DFF_P_/D; 2 of 21808 endpoints miss

A repair aimed at 8 ps of setup on the flow's extraction made it worse
(+3.1 ps to +1.2 ps on the flow's figure, 4,296 nets routed again), since
the repair resizes cells everywhere, and was dropped. BUFx6f (1.2 fF) gave
+1.8 ps at SS on a trial and passed the slack and electrical checks.

Run PR13 (0743a5f) passed every check of a whole sign-off run. Run PR14
(76f305d) is the same layout (the rebuilt DEF is identical) in a GDS written
without timestamps, run again so that the top's level check finds a run on
that very file. Its figures are in runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.001784 hold_slack_ns=0.009061 power_mw=84.242
    SIGNOFF PASS port_group: 27 passed

The partition's figures are given in the table below.

===============================  ==============  ==============  =====================
Figure                           PR10            PR13            Limit
===============================  ==============  ==============  =====================
SRAM clock buffer                BUFx4 LVT       BUFx6f SLVT     --
Setup slack, SS                  +3.8 ps         +1.8 ps         0
Hold slack, worst corner         +8.0 ps         +9.1 ps         0
Power (workload, TT)             84.1 mW         84.2 mW         estimate
Cell area                        8,534 um2       8,622 um2       --
===============================  ==============  ==============  =====================

2. Top
======

2.1 MAC buffer band
-------------------

TR8 had left the 1,264 MAC ports without a buffer, since each die pin stood
right below its partition pin with no row between. The partitions now stand
4.32 um higher, above a band of 16 rows fenced for the MAC buffers, and the
west and east margins grow by the same amount, so the die stays at 2:1
(632.448 x 316.170 um) and the strip keeps its 83.43 um (853d58b). Each
BUFx2 starts right above its die pin. The M5 straps that would stand on a
MAC pin's track were left out of the band (454 pieces), and the M3 and M4
pads of their via stacks with them, since the supply check found 1,368
unconnected pieces when only the vias had gone.

On the first trial (TR9) the placed top missed setup by 411 ps on MAC
outputs: repair had put buffers on the MAC buffers' nets, and the legalizer
had moved those buffers out of the fence, 225 um up into the strip. The
nets' dont-touch marks had not stopped the repair. The buffers now start in
place, and every cell that a repair puts in the band joins its fence before
each legalization (d7f7d98), which took 27 cells at detailed placement.

2.2 Slews
---------

The slews that TR8 left over 120 ps sit on nets of the strip's south edge,
routed up to four times their span around crowded pins (a 27 um net with
120 um of wire on M5 to M7). The flow's own extraction showed the same nets,
so the ECO stage now reads them there. It makes the driver of each data net
over 115 ps stronger: a buffer or inverter is resized, another cell or a
partition pin gets a BUFx12f beside it, and a strong driver that still
misses gets one halfway to the pin. The new routes bring a few misses of
their own, so the stage was given more rounds. On TR9's layout the misses went
from 56 to 16, 5 and 1, with setup at +12.5 ps and hold at +11.0 ps on the
flow's extraction. A target of 100 ps changed 142 drivers at once and left
the router with 1,722 violations. On the final layout the first round
(110 drivers, 1,203 nets routed again) closed in one call, but the third
round's router held at 108 violations over three calls, and taking away the
wires of the nets in them between calls (76f305d) gave 1,370 in the second
round. The top therefore takes the first round alone (8c2d7a7), which left
the flow's count at 25 of the 104 misses it found.

2.3 Whole sign-off
------------------

Run TR10 (8c2d7a7, the top's ECO at one slew round) is
the top's first whole sign-off run with its DRC, on PR14's partition. It
ran at ``-j 14`` in 1 h 48 min, of which the DRC took 26 minutes on 410 of
the die's 2,048 windows, the share that the command draws. The lines below
are from its log.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  drc          fail pending/*: nothing fails under the pending row switch_core:drc: remove the row
    FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row switch_core:electrical:port_buffers: remove the row
    FAIL  electrical   fail slew/func/SS: 17 pins over; worst buf35830/A 0.2212 ns (at most 0.12)
    OPEN  power        power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  ir           (the same)
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=0.019281 hold_slack_ns=0.010179 timed_endpoints=38248
    SIGNOFF FAIL switch_core (not signed off): 25 passed; failed: drc, electrical; open: power, ir

The DRC and the MAC port buffers passed: their only failures are the
pending rows written before the run, which had nothing left under them and
are now removed. The slews fell from 29 pins at SS to 17, 9 at TT and 7 at
FF, but the worst rose from 152.5 to 221.2 ps. That net is the input of a
BUFx12f that the ECO put halfway along a detour near the die's centre, which
the router then took around the crowded corner of two partitions again. The
misses sit where the strip meets the partitions' north pins near the centre,
and a cure there is a floorplan change (wider channels at the centre or a
lower pin density), not a repair.

The top's figures are given in the table below. The drop is the flow's own
static analysis at the 190 bump points, an estimate that stands in for the
sign-off check that could not run.

============================  ==============  ==============  =====================
Figure                        TR8             TR10            Limit
============================  ==============  ==============  =====================
Setup slack, SS               +23.0 ps        +19.3 ps        0
Hold slack, worst corner      +8.9 ps (FF)    +10.2 ps (FF)   0
Slews over 120 ps at SS       29 pins         17 pins         none
Worst slew                    152.5 ps        221.2 ps        120 ps
Ports without a buffer        1,264 (MAC)     0               none
DRC                           not run         pass            no marker
Static drop, flow's estimate  0.86%, 1.13%    0.79%, 0.91%    1.4% per rail
Placed cells                  73,814          76,187          --
SLVT share                    17.9%           15.4%           28%
Die                           623.8 x 311.9   632.4 x 316.2   2:1
============================  ==============  ==============  =====================

3. Flat timing and own checks
=============================

The flat timing script read both routed netlists (the top from TR10, each
partition instance from PR14) with sign-off's parasitics, in both modes at
every corner. No path fails anywhere. In mode ``func`` at SS the worst setup
slack is +39.6 ps inside the partitions, +19.3 ps in the top and +2.1 ps on
paths that cross a partition's edge; the worst hold slack is +9.1 ps at FF,
inside a partition. Each flat figure is at or above the level's own, so the
script ends in FLAT TIMING PASS. The crossing paths at SS are the thinnest
(+2.1 ps against the partition's +1.8 ps on its budgets), since the
partition's input budget is spent there almost whole.

On the same layouts the scan shift passes through both partition chains and
all 11 top chains, the floorplan check passes at both levels (its partition
height item now allows for the MAC band and was seen to fail with the band
set to zero), and the clock-trunk report finds 1 short miss in the partition
(1.83 um on M4 on the root net) and 10 at the top. Both levels' hand-off sets
were built and read back. The routed layouts are shown in runs/pictures.

4. Not run
==========

A sign-off run of the top with a clean pending list (the two stale rows above
fail their checks in TR10), and a DRC over windows other than the drawn 410.
