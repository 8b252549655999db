.. ===========================================================================
.. r14_clock_transition.rst   Clock transition held by the ECO
.. ===========================================================================

======================================================================
Runs PR32, PR33 and TR39 to TR41: clock transition held by the ECO
======================================================================

The layouts of the clean run of e3d1056 (PR31, TR38) passed sign-off but
failed the project's clock-transition check at both levels: 60.6 ps at SS
in the partition and 72.9 ps at SS (61.2 ps at TT) at the top, against the
grade's 60 ps on clock nets (runs/r13_rtl_mends.rst, section 4). No stage
of the flow held a clock net to that limit (design review R40). The ECO
now has a clock-transition round (2799b55), and both levels were laid out
and signed off again from a clean checkout of 8b52432.

1. Cause
========

The machine was new, so both levels were first rebuilt from e3d1056's
files; both GDS files and sign-off's slack equalled PR31's and TR38's. In
scratch sessions on those databases, every clock net's slew was read at SS
twice, once on the flow's own extraction and once on sign-off's SPEF of
the same layout.

* At the top the miss is the driver's: ``clkbuf_4_7__f_clk``, a BUFx8,
  gives 58.5 ps at its own output and 71.4 ps at the far pin in the flow
  (58.9 and 73.0 ps at sign-off). Four more BUFx8 of that tree level read
  50 to 65 ps. The flow's view and sign-off's agree within 3.2 ps on every
  top net outside the partition branch.
* In the partition the miss is the wire's: ``clknet_0__11246_``, a BUFx24
  standing beside its clock gate, drives two BUFx8 84 um above and 82 um
  below it on M5 and M6. The driver's own slew is 28 ps; the far pin reads
  51.4 ps in the flow and 60.6 ps at sign-off. The nets' total resistance
  and capacitance agree within 2% between the two SPEF files, but sign-off's
  network has 26 resistors where the flow's has 86, and its coarser network
  gives the wire's share of the slew (the root of the difference of the
  squares of the pin's and the driver's slews) 1.28 times the flow's. On the
  partition's 86 trunk nets with more than 10 ps of wire share the ratio is
  up to 1.46 (``clknet_0__11233_``, 50.2 ps at sign-off); on other clock
  nets it is at most 1.11.

2. The ECO's clock round
========================

Ahead of the timing repair of its first round, the ECO judges every clock
net on the extracted layout. A load pin's estimate is the driver's slew and
the wire's share scaled by 1.3, so that the driver-dominated nets of the
top are not over-repaired while the long trunk nets carry most of the
sign-off gap; the 5 ps between the 55 ps target and the limit covers the
rest (at 1.46, a net estimated at 55 ps reads about 59 ps). A driver above
55 ps is made stronger step by step, tree buffers up the tree's list and
clock gates up their drives. A net still above 60 ps at its strongest driver
gets a repeater (BUFx16f) halfway to each far pin; its nets are marked as
clock nets and held to the trunk layers by the trunk hook. Nets into a
partition feed the balanced branch and are only reported. A later round
that still finds a clock net to mend is a timing round again, and the nets
left above 55 ps are listed in reports/eco_clock_slew.txt.

The first form marked every net of a repeater as a clock net, the supply
nets among them, and the router then judged the M6 supply straps as wires
(66,340 RightWayOnGridOnly and width violations). Only signal pins' nets are
marked now.

3. Trials
=========

PR32 (the partition ECO of 2799b55 on PR31's routed database; the layout
that 2799b55 builds). Round 1 put two repeaters below the clock gate of
``clknet_0__11246_`` and resized three drivers; round 2 put a repeater on
``clknet_leaf_3_clk`` and resized the driver of ``clknet_2_1__f__11123_``
once more, and round 3 found nothing to mend. The sign-off subset passed with
+2.4 ps of setup and +9.1 ps of hold, and the own check read the worst
clock net at 51.9 ps at SS (``_11609_``, a clock gate's output), 46.6 ps at
TT and 45.5 ps at FF.

TR39 (the top ECO of 2799b55 on TR38's routed database, PR31's views): five
drivers resized and two repeaters (on ``clknet_4_7__f_clk`` and
``clknet_leaf_3_clk``); the flow's setup slack went from -1.2 ps to
+15.4 ps, and one net was left at 57.2 ps on the estimate. It was not
signed off, since the top is laid out again on the new partition views.

TR40 (the top of 2799b55 on PR32's views, the layout that the clean run
rebuilds). The partition's new views changed the top's tree. Its ECO
resized three drivers (``clknet_4_8__f_clk``, ``clknet_leaf_1_clk``,
``clknet_4_16__f_clk``) and left four nets above 55 ps on its estimate; the
worst of them reads 53.2 ps on the flow's own extraction. The flow's setup
slack went from -3.0 to -6.5 ps on the MAC ready inputs into the
partitions. The sign-off subset passed with +1.1 ps of setup
(``mac_tx_tready[10]`` into partition 2), +11.2 ps of hold at FF, and the
own check read 52.8 ps at SS. The top keeps one ECO round.

4. Clean run
============

Commit 8b52432, which holds the views of PR32 and TR40, was cloned into an
empty folder with build/ linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_FLAGS="--record -j 14"`` was run there from 21:13
UTC. The session ended at about 01:10 UTC with the top's sign-off still in
its routing check, so the top's verdict, the record of figures and the
project's own checks of this run were not reached, and runs/signoff.csv
was not renewed. Both GDS files equal byte for byte those of the build of 2799b55 (PR32,
TR40). The clone has no locked limits beside it, so sign-off's lock check
had nothing to compare (N/A); ``signoff lock`` in the working checkout
passed (0 of 2 locked files missing or changed).


.. code-block:: text

   SIGNOFF PASS port_group: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   port_group   setup/func/SS   0.002363 ns (at least 0), pol_rsp_mask[21] to rsp_mask[21]$_DFF_P_/D
   port_group   hold/func/SS    0.009125 ns (at least 0), xbar_out_data[67] to out_data[67]$_DFF_P_/D
   port_group   drop/VDD        0.20071 % (at most 0.6), 1.4 mV at clkbuf_leaf_64_clk (73.062, 125.01)
   port_group   mutants all     100 % (at least 85), 30 of 30 caught
   port_group   mutants control 95 % (at least 70), 19 of 20 caught (survivor 105)

The top (TR41) passed, in the order reported: rebuilt, size, design,
structure, bench, equiv, coverage, crossings, placement, gatesim, rtl,
mutants (survivors 16, 92 and 106), grid, lvs, macros, drc, electrical,
parasitics, slack, corners, power, exceptions, constrained, clocks, sdc and
ir, 28 checks with none failed; routing, levels, goals and record had not
reported. Its slack equals TR40's (same layout and extraction): setup
+1.1 ps at SS (+218.0 ps TT, +300.7 ps FF), hold +11.2 ps at FF.

==========================================  ==================  ==================
Figure                                      PR33 (port_group)   TR40/TR41 (top)
==========================================  ==================  ==================
Setup slack, func, SS / TT / FF (ps)        +2.4 / +62.2 /      +1.1 / +218.0 /
                                            +81.7               +300.7
Hold slack, worst corner (ps)               +9.1 (SS)           +11.2 (FF)
Worst clock net, SS / TT / FF (ps)          51.9 / 46.6 / 45.5  52.8 / 48.4 / 48.5
Power, workload at TT (mW, estimate)        84.2                not read
Static drop, VDD / VSS (estimate)           0.20% / 0.14%       passed, not read
Cells, synthesized / routed layout          39,805 / 61,005     49,984 / 74,977
SLVT share of the routed layout             5.8%                15.1%
==========================================  ==================  ==================

The worst clock nets are from the own check ``make clock-transition`` on
sign-off's extraction of PR32 and TR40, whose layouts equal PR33's and
TR41's; the SLVT shares from ``make slvt-share`` on the build of 2799b55.

5. Weaknesses
=============

* The partition's repeaters delay the registers below them, and the hold
  repair that follows in the same round added delay cells: the routed
  partition holds 9,004 of them against 7,703 in PR31 (1,301 more).
* The top's setup margin fell from +8.1 ps (TR38) to +1.1 ps. The new
  partition views changed the top's tree; the flow read -3.0 ps before the
  ECO and -6.5 ps after it, on the MAC ready inputs. TR39, the same ECO on
  TR38's tree, gained 14 ps, so the loss follows the new tree rather than
  the clock round itself. This was not investigated further.
* The wire factor of 1.3 and the 55 ps target come from one layout's
  comparison of the two extractions; a net with the largest ratio seen
  (1.46) and an estimate at the target would read about 59 ps at sign-off.

6. Not run
==========

* The top's whole sign-off did not finish, and the own checks (clock
  balance, clock trunk, flat timing, scan shift, hand-off read-back, view
  arcs, pin order, floorplan, four-state reset) were not run on PR33 and
  TR41.
* No release run (``--release``) was made.
