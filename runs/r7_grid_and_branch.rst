.. ===========================================================================
.. r7_grid_and_branch.rst   Top grid over the partitions and the clock branch
.. ===========================================================================

==================================================================
Runs TR21 and TR22: the top's grid and the partition clock branch
==================================================================

The release candidate of run TR20 (commit 78d6841) failed sign-off on the
top's static drop alone, and the project's clock-transition and
clock-balance checks failed on the partition clock branch
(runs/r6_release_run.rst). This record gives the cause of each, the
layouts tried and the figures before and after. The whole sign-off of the
result is recorded in runs/r8_release_run.rst.

1. Static drop at the partitions' centres
==========================================

Failing lines of TR20:

.. code-block:: text

   fail drop/VDD: 2.2287 % (at most 1.4), 15.6 mV at u_port_group1 (237.6, 118.104)
   fail drop/VSS: 2.5839 % (at most 1.4), 18.1 mV at u_port_group2 (394.848, 117.72)

Cause. Sign-off takes each partition's power from the partition's own run
(83.9 mW, PR19) and draws it at the middle of each of the partition's supply
pins. Those pins are 52 M6 straps per rail across the partition, so the
whole current of a partition, about 120 mA per rail, enters the top's grid
along the partition's north-south centre line: TR20's current report holds
3.3 mA pieces of M6 that end on that line. From there it rises through the
few M7 straps nearest the line (0.544 um on a 10.8 um pitch) and spreads
on M8 and M9 (1.6 um on an 8.1 um pitch) to the bumps. The grid had been
sized for the top's own cells, about 40 mW over the strip.

Method. The variants below were compared on the top's floorplan database,
before placement, with OpenROAD's ``analyze_power_grid`` in the same release
of OpenROAD that sign-off runs, each partition given 83.9 mW and every other
cell none, the layer resistances of sign-off's extraction, and the bump feed
points that each floorplan wrote. On the grid of TR20 this gave 1.38%,
2.25%, 1.99% and 2.16% on VDD at partitions 0 to 3, against sign-off's 2.23%
at partition 1, so the comparison tracks sign-off. These are estimates for
choosing the grid, not sign-off figures; the script was a scratch one and is
not kept. The worst partition of each variant is given in the table below;
M7* is the pitch of the M7 straps over the partitions.

=======  ============  ==========  ===========  ============  ============
Variant  M8 and M9     M7*         Feed points  VDD, worst    VSS, worst
=======  ============  ==========  ===========  ============  ============
TR20     1.6 / 8.1 um  10.8 um     1 a strap    2.25%         --
A        2.0 / 6.0 um  10.8 um     1 a strap    1.97%         --
B        1.7 / 5.4 um  10.8 um     1 a strap    1.93%         --
C        2.0 / 6.0 um  5.4 um (1)  1 a strap    1.46%         --
D        1.6 / 8.1 um  5.4 um      1 a strap    1.64%         --
E        1.7 / 5.4 um  5.4 um      1 a strap    1.26%         1.60%
F        1.7 / 5.4 um  3.6 um      1 a strap    1.03%         1.38%
G        1.7 / 5.4 um  5.4 um      5 a strap    1.09%         1.25%
H        1.7 / 5.4 um  3.6 um      5 a strap    0.86%         1.05%
=======  ============  ==========  ===========  ============  ============

(1) In variant C the core's M7 pitch was halved over the whole die; in the
others only the straps over the partitions change, through the partitions'
macro grid, and the strip keeps its 10.8 um pitch for its signal routing.

M8 and M9 may be at most 2 um wide in the kit, and at that width need 1 um
of spacing, so they gain little (variants A and B). The M7 straps over the
partitions carry most of the gain, since the current rises through them
beside the centre line. Feeding each M9 strap at five points across the
16 um pad, instead of one at the bump's centre, models the pad as it joins
the straps over its width. Variant H was taken (commit 102b611): over the
partitions, M7 straps at a third of the core's pitch, tied to M8; M8 and M9
at 1.7 um on a 5.4 um pitch; five feed points a strap under each pad, 1,475
feed points on VDD and 1,450 on VSS. ``make power-sources`` renews sign-off's copy
of the feed points.

After, in trial TR22 (section 4), sign-off's drop check read:

.. code-block:: text

   pass drop/VDD: 0.86286 % (at most 1.4), 6.04 mV at u_port_group3 (552.096, 118.104)
   pass drop/VSS: 1.0473 % (at most 1.4), 7.33 mV at u_port_group3 (552.096, 117.72)

These equal the estimates of variant H to the hundredth of a percent. The
whole sign-off of the same layout is in runs/r8_release_run.rst.

2. Transition on the branch's root net
======================================

Failing lines of TR20 (``make clock-transition``):

.. code-block:: text

   FAIL switch_core SS: 109.0 ps on clock net partition_clkbuf_root_clk at partition_clkbuf_pair_0/A
   FAIL switch_core TT: 105.0 ps on clock net partition_clkbuf_root_clk at partition_clkbuf_pair_0/A
   FAIL switch_core FF: 104.1 ps on clock net partition_clkbuf_root_clk at partition_clkbuf_pair_0/A

Cause. The branch's root buffer drove both pair buffers over 157 um of wire
each way. Fix (commit 5aacaea): a BUFx24 repeater midway along each arm,
so that the root, the arm repeaters and the pair buffers each drive about
78 um a side, and every pin still sees the same buffers and lengths of
wire. After, in trial TR22 on sign-off's extraction of that layout: the
top's worst clock net is 57.1 ps at SS (``axil_clk_delayed_0``), and the
branch's root net 37.4 ps at FF; the check passes at every corner.

3. Mean of the partition clock pins
===================================

Failing lines of TR20 (``make clock-balance``):

.. code-block:: text

   FAIL SS: mean 159.7 ps is -10.3 ps off the assumed 170.0 ps
   FAIL TT: mean 128.6 ps is +10.3 ps off the assumed 118.3 ps
   FAIL FF: mean 114.0 ps is +23.1 ps off the assumed 90.9 ps

Cause. The partitions' registers are clocked through the branch, whose
wire delay hardly changes from SS to FF, and the partition's own tree
(224.8 ps at SS, 146.3 ps at FF, a ratio of 1.54). The top's registers are
clocked through the top's tree and the delay cells before it, all cells,
whose delay falls by a ratio of about 1.65 from SS to FF. A mean that
matches at SS therefore leaves the partitions' registers later than the
top's at FF. In TR20 the layout also aimed at the view's insertion, and
its estimate of the branch at the tree stage ran 7.6 ps above the routed
arrival.

Trials at the tree stage (TR21, not taken). The tree stage printed the
offset of the partitions' mean register arrival against the top's, at SS
and FF, after each delay cell:

* SLVT BUFx4 delay cells in a column, added while they lowered the larger
  of the two offsets: 6 cells, +4.3 ps at SS and +20.3 ps at FF. Each cell
  moved SS by about 26 ps and FF by 16 ps.
* The same cells on a zig-zag 60 um wide, so that each net between them
  carries 68 um of trunk wire: 4 cells, -21.3 ps at SS and +8.5 ps at FF.
  Each cell moved SS by 48 ps and FF by 29 ps, the same ratio: the wire
  delays through the cells' drive, not as wire alone.

Neither closes the gap between SS and FF, which stays about 16 ps, so no
choice of delay cells meets 5 ps at both corners. The MAC inputs into the
partitions are timed against the top's mean at SS, where setup binds, so
the layout aims there (commit 5aacaea): SLVT BUFx4 and BUFx2 delay cells,
the one nearest the aim kept at each step and then swapped one by one where
that comes nearer, with the aim 5 ps later at the partitions to allow for
the estimate's error seen in TR20. The tree stage then read +5.8 ps at SS
and +25.9 ps at FF with seven cells.

After, in trial TR22 on sign-off's extraction: spread 1.2 ps at every
corner; mean -9.6 ps at SS, +6.0 ps at TT, +15.9 ps at FF against the
views' latency. The spread passes; the mean still fails at SS and FF. The
estimate at the tree stage ran 15 ps off at SS this time, so a trim on the
routed database, where the arrivals are extracted, is the next step for the
SS offset; the FF offset stays as long as the top's tree is all cells.

4. Trial TR22
=============

Trial TR22 built the top of commits 102b611 and 5aacaea from the
partition of run PR19, and ran sign-off's parasitics, slack, electrical,
power and drop checks on it (``--only``, so not a sign-off): slack 36 of 36
items, electrical 13 of 13 and power 4 of 4 passed, and both drop items
passed (section 1). The drop check still failed on one item, since the
trial's copy of signoff/pending held the row for the drop, which was then
removed (d61b500). Setup slack was +2.0 ps at SS (``mac_tx_tready[15]``
into partition 3, against +3.9 ps in TR20), and hold +12.0 ps at FF; the
power came to 375.6 mW (estimate).

Its clock-trunk report had 5 misses (the longest 31.0 um on M4 and M5, in
CTS-built nets of the top's tree), against 3 in TR20: the detailed router
still leaves clock wire below the trunk layers where the global route's
layer range gives none, and that is not fixed by this change.
