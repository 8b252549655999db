.. ===========================================================================
.. r15_trunk_reroute.rst   Clock trunk nets routed again after the ECO
.. ===========================================================================

============================================================================
Runs PR34 to PR36 and TR42 to TR46: trunk reroute and partition branch delay
============================================================================

The layouts of the clean run of 8b52432 (PR33, TR41;
runs/r14_clock_transition.rst) held every clock net to the 60 ps
transition limit. Before their top sign-off had ended, the project's
clock-trunk report, run on the partition of that build, counted one miss.
The ECO now routes such nets again (design review R41). The top laid out
on the new partition views then missed setup on its MAC ready inputs, and
its ECO now delays the partition branch where those inputs miss. Both
levels were laid out again from clean checkouts.

1. Cause
========

The clock-trunk report on PR33's routed partition:

.. code-block:: text

   trunk nets                       711
   M4                              0.10  off
   M5                           6015.52  trunk
   M6                           3323.62  trunk
   share on trunk layers         100.0%
   MISS clknet_2_1__f__11259_: off the trunk layers 0.10 um
   clock_trunk_report: 1 misses

The net runs from a tree buffer below a clock gate to two leaf buffers,
28.986 um in all. After detailed route it lay on M5 and M6 alone; the ECO
moved its leaf buffers and routed it again, and the router then warned
that one net missed its layer range (DRT-9860) in both of the ECO's
routes. At x = 96.492 um the net's M5 track between y = 49.168 and
49.740 um was taken by ``net10172``, the net of a buffer that the ECO's
timing repair had added (``rebuffer10172``). The trunk net stepped aside
on M6 below that piece and came back on M4 above it, a 0.096 um jog. The
top's report had no miss.

2. The ECO's trunk reroute
==========================

Trials on PR33's ECO database, in a scratch session that loaded it,
removed the fill, ran the hook and filled again:

======================================================================  ==========================
Trial                                                                   Result
======================================================================  ==========================
The trunk net's wire destroyed and routed again, three times            the same jog each time;
                                                                        the hook stopped
The same, routed as ``-first_nets``                                     the same jog
The same, routed as ``-first_nets`` without timing                      the same jog
The trunk net and the 157 signal nets with trunk-layer wire within      on M5 and M6 at the first
1.5 um of the jog destroyed; the trunk net routed as ``-first_nets``    try, no violation
======================================================================  ==========================

The last form is the hook (tools/trunk_reroute.tcl). Each level's ECO runs
it once after its rounds, before the final slew check and reports. Where no
trunk net is off its layers it changes nothing. The first trials also show
that the hook stops a stage where the nets stay off their layers.

The top's stages did not all run again at first. Only the top's floorplan
listed the partition's views as inputs. The floorplan came out equal, so
the top's placement, tree and routes were kept although the partition's
timing views had changed. Every stage of the top now lists them (f4d8592).

3. Layouts
==========

PR34 (the partition of f4d8592, built on the earlier build's detailed
route). The ECO's rounds were those of PR33, line for line. The hook then
routed ``clknet_2_1__f__11259_`` and 157 neighbours again, and the
clock-trunk report reads 711 nets and 0 misses. The flow's extracted slack
is unchanged (setup +0.42 ps, hold +3.38 ps). The LEF abstract is
unchanged, but 790 of the 1,105 pins' arcs in the timing views moved,
the clock pin's among them, since the trunk net's wire changed.

TR42 (the top of f4d8592 on PR34's views, laid out again from the scan
swap). The new views changed the top's tree. Before its ECO the flow read
-11.7 ps of setup on the MAC ready inputs into the partitions. The ECO
strengthened nine tree drivers and put two repeaters on
``clknet_1_0__f_clk`` (70.8 ps on its estimate). It then routed one trunk
net, ``clknet_leaf_1_clk``, and 153 neighbours again. The flow read
-10.35 ps after the ECO, against -6.46 ps on TR40. One clock net stays
above the 55 ps target on the estimate (``clknet_4_16__f_clk``, 58.1 ps).
The clock-trunk report reads 88 nets and 0 misses.

Sign-off subsets on these layouts (parasitics, slack, electrical):

=====  =====================  =====================  ==========================
Run    Setup, SS (TT, FF)     Hold, worst            Clock trunk (own check)
=====  =====================  =====================  ==========================
PR34   +2.355 ps (pass)       +9.126 ps (SS)         711 nets, 0 misses
TR42   -9.9 ps (FAIL)         +10.4 ps (FF)          88 nets, 0 misses
=====  =====================  =====================  ==========================

PR34's own clock-transition check read 51.9, 46.6 and 45.5 ps at SS, TT
and FF on its worst clock net, as PR32 had.

4. The top's miss on the MAC ready inputs
=========================================

TR42 missed setup at SS on four of 18,459 endpoints, the worst
``mac_tx_tready[10]`` into ``u_port_group2`` at -9.9 ps. The path runs
from the top's input port into the partition; its budget is the port's
input delay, counted from the mean clock arrival at the top's registers,
against the partition's capture, which the view gives from its clock pin.
Against TR40, the reference of that mean at the top rose from 456.0 to
466.3 ps, while the partition clock pin's arrival stayed at 152.3 ps
(152.7 in TR40) and the view's setup at 222.7 ps (222.5). The top's tree
had moved by the ECO's clock round on a tree whose nets had all changed
with the new views, and the partition branch no longer came late enough
for these inputs.

TR43, the top of the clean run of 47a14a3 (PR35 below), was the same
layout as TR42 and was stopped after its first checks (lock and rebuilt
views passed).

The partition of that clean run, PR35, is the layout of PR34 byte for
byte (final DEF and GDS), and its whole sign-off passed:

.. code-block:: text

   PR35  port_group  SIGNOFF PASS  29 checks (lock compared)
   setup   +2.355 ps SS   +60.9 ps TT   +81.8 ps FF
   hold    +9.126 ps SS   +15.5 ps TT   +9.8 ps FF
   static drop 0.20% (1.4 mV)   power 84.2 mW (workload, TT, estimate)
   mutants 100% all, 95% control (survivor 105)
   coverage lines 99.47%, branches 99.08%
   61,005 placed cells, SLVT 5.8%, cell area 8,700 um2, wire 408,535 um

5. The partition branch delayed
===============================

The top's ECO now weighs, before its rounds, a buffer on the partition
branch (flow/switch_core/eco.tcl, ``delay_partition_branch``). Where the
MAC inputs into the partitions keep less than 5 ps of setup on the
extracted layout, it puts a buffer ``partition_clkbuf_delay`` between the
clock port's buffer and the branch's first buffer
(``partition_clkbuf_port``), so that the four partition pins are clocked
later together. It tries four cells and keeps the one with the most spare
over three margins: the MAC inputs less 5 ps, the paths launched by the
partitions less 3 ps, and hold into the partitions less 8 ps. It then
routes the two nets again and extracts the layout once more. Its report
on TR44 (build of e86c6e4; the clean run of c501501 below wrote the same
lines):

.. code-block:: text

   no buffer: spare -16.7 ps; MAC inputs into the partitions -11.7 ps, launched by the partitions 42.6 ps, hold into the partitions 38.0 ps
   BUFx2_ASAP7_75t_SL: spare 5.0 ps; MAC inputs into the partitions 10.0 ps, launched by the partitions 22.2 ps, hold into the partitions 25.2 ps
   BUFx4_ASAP7_75t_L: spare 10.0 ps; MAC inputs into the partitions 18.1 ps, launched by the partitions 13.0 ps, hold into the partitions 20.5 ps
   BUFx2_ASAP7_75t_L: spare 9.6 ps; MAC inputs into the partitions 14.6 ps, launched by the partitions 16.1 ps, hold into the partitions 23.2 ps
   BUFx2_ASAP7_75t_R: spare 3.2 ps; MAC inputs into the partitions 22.3 ps, launched by the partitions 6.2 ps, hold into the partitions 19.9 ps
   kept: BUFx4_ASAP7_75t_L

These are the flow's figures on its own extraction. The buffer moves slack
from the paths that the partitions launch to those that they capture: the
partition-launched paths give up 29.6 ps of their 42.6 ps. After the
ECO's rounds the flow read +16.8 ps of setup and +10.4 ps of hold. The
ECO's clock round left one clock net above its 55 ps target on the
estimate (``clknet_4_16__f_clk``, 58.1 ps), within the 60 ps limit.

TR44's sign-off subset (parasitics, slack, electrical) passed:

.. code-block:: text

   setup   +20.2 ps SS   +229.9 ps TT   +307.9 ps FF
           next path: u_port_group2 into u_policer.slot_in_range[10], +21.0 ps
   hold    +10.4 ps FF   +15.5 ps TT   +23.1 ps SS

6. Clean run of c501501 (PR36, TR46)
====================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of c501501,
with build/ linked to an empty folder and the locked limits beside the
clone, so that the lock check compared them. Commit c501501 differs from
18fd4ad (the views of TR44) only in this record and the pictures. Both
levels were built from synthesis on: the partition's final DEF and GDS
equal PR34's and PR35's, and the top's equal TR44's, byte for byte
(md5 of the final DEF: partition 88911caf..., top 27bc4c88...). A
first clean run of 18fd4ad (TR45) was cut off with its machine after its
mutant check, with no verdict.

.. code-block:: text

   PR36  port_group   SIGNOFF PASS  29 passed; not applicable: frozen, antenna, levels, faults, record
   TR46  switch_core  SIGNOFF PASS  30 passed; not applicable: frozen, antenna, faults, record

============================  ============================  ============================
Figure                        PR36 (partition)              TR46 (top)
============================  ============================  ============================
Setup, SS / TT / FF           +2.4 / +60.9 / +81.8 ps       +20.2 / +229.9 / +307.9 ps
Worst setup path, SS          input ``pol_rsp_mask[21]``    ``mac_tx_tready[10]`` into
                                                            ``u_port_group2``
Hold, SS / TT / FF            +9.1 / +15.5 / +9.8 ps        +23.1 / +15.5 / +10.4 ps
Static drop, VDD / VSS        0.20% / 0.14%                 0.87% / 1.05% (limit 1.4%)
Power, workload at TT         84.2 mW                       376.8 mW
Mutants, all / control        100.0% / 95.0%                96.7% / 90.0%
Coverage, lines / branches    99.5% / 99.1%                 99.3% / 98.4%
Placed cells                  61,005                        75,496
Cell area                     8,700 um2                     9,851 um2
Wire                          408,535 um                    911,227 um
DRC windows drawn             69 of 345                     410 of 2,048
============================  ============================  ============================

The top's figures other than the verdict equal TR44's subset where both
ran. Power, drop and every SRAM path are estimates, since the SRAMs have
only a typical view. The run took 13 minutes for the partition and 98
minutes for the top's sign-off. ``make signoff`` then ran the own checks and
ended with exit status 2, from the clock-balance check alone (section 7).
The layout pictures in runs/pictures/ were drawn from this build.

7. The project's own checks on PR36 and TR46
============================================

``make signoff`` ran every own check after both sign-off runs, in the same
clean clone. The clock-transition, clock-balance and flat-timing checks
also ran once earlier, from the working checkout on the same build, while
the top's sign-off was still running: flat timing then failed for want of
the top's sign-off report, as it must, with every path figure equal to the
later run's.

==========================  ==================================================================  =======
Check                       Result                                                              Verdict
==========================  ==================================================================  =======
scan-shift                  partition 2 chains, 10,092 flops; top 11 chains, 48,455 flops,      pass
                            5,101 shift cycles; no miss
clock-trunk                 partition 711 nets, top 89 nets, 100.0% on the trunk layers,        pass
                            no miss; the bad input gives 1 miss
check-layout-final          floorplan, scan chains, layers: no miss at either level;            pass
                            partition utilization 53.0% synthesized, 61.2% routed
slvt-share                  partition 5.8%, top 15.7%; the all-SLVT copy gives 100.0%           pass
check-pin-order             1,264 pins, no miss; the swapped copy gives 1 miss                  pass
check-handoff-bad           the shifted tree paths are caught                                   pass
check-view-ports            partition 493 inputs and 610 outputs, top 716 and 676, no miss      pass
                            at SS, TT or FF, largest difference 0.84 ps; bad input caught
reset-x-gates               both levels, 516 cycles, no miss                                    pass
flat-timing                 setup +8.6 ps at SS (``mac_tx_tready[10]`` into partition 2),       pass
                            hold +9.8 ps at FF, no failing path in either mode
clock-balance               spread 1.2 / 1.2 / 1.1 ps; mean +11.1 / +19.4 / +25.2 ps at         FAIL
                            SS / TT / FF against 5 ps
clock-transition            worst clock net: partition 51.9 / 46.6 / 45.5 ps, top               pass
                            50.2 / 45.2 / 44.6 ps at SS / TT / FF, against 60 ps
==========================  ==================================================================  =======

The clock-balance figures at the four pins:

.. code-block:: text

   clock_balance: corner=SS pins=190.2,189.8,189.0,189.3 spread=1.2 mean=189.6 top_register_mean=416.5 partition_insertion=238.0 assumed=178.5 offset=+11.1 result=FAIL
   clock_balance: corner=TT pins=148.5,148.1,147.3,147.6 spread=1.2 mean=147.9 top_register_mean=308.9 partition_insertion=180.4 assumed=128.5 offset=+19.4 result=FAIL
   clock_balance: corner=FF pins=128.7,128.3,127.6,127.9 spread=1.1 mean=128.1 top_register_mean=256.6 partition_insertion=153.7 assumed=102.9 offset=+25.2 result=FAIL

On TR38 the offsets were -13.7, +3.4 and +14.6 ps and the spread 5.1 ps at
SS. With the branch buffer and the new tree the mean moved 24.8 ps later
at SS, and both the spread and the gap between the SS and FF offsets
(14.1 ps, from 28.3) narrowed. The spread now meets its 5 ps; the mean
misses at every corner where it met at TT before. The branch buffer was
chosen for the MAC inputs' setup, not for the mean: the BUFx2 SLVT of the
trial table would have left the MAC inputs +10.0 ps on the flow's figures
and the mean nearer the views at SS, but it was not laid out, so its
offsets are not known.

The clock-balance row in signoff/pending is renewed with these figures.

8. Weaknesses and what was not run
==================================

- The branch buffer moves slack from the paths that the partitions launch
  to those that they capture (29.6 ps on the flow's figures), and moves the
  clock-balance mean later at every corner.
- The top's tree is rebuilt on every change of the partition's views. Its
  slack on the MAC inputs moved by 11 ps between TR40 and TR42 with no
  change of the top's own design; the branch buffer now absorbs such moves
  only where they cost setup, and only up to its largest cell.
- The ECO's branch-buffer trials judge the new buffer's two short nets
  without extraction; sign-off then read +20.2 ps on the MAC inputs,
  against 18.1 ps in the kept trial.
- Flat timing counts the port budgets from the mean clock arrival over
  every register, which the partitions' later registers pull later, where
  the top's sign-off counts from the top's own registers. The MAC ready
  inputs into partition 2 therefore read +8.6 ps flat against +20.2 ps in
  the top's sign-off: the clock-balance offset costs the chip's budgets
  that much.
- The ECO's clock-transition round scales the wire's share by 1.3, a factor
  taken from one layout's comparison; the partition's repeaters still hold
  1,301 more hold delay cells than before them.
- Mutant survivors 16, 92 and 106 (top) and 105 (partition) are as before.
- Not run: a release run (``--release``) on these layouts, the wrap run and
  the mutant proofs on the current RTL.
