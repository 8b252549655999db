.. ===========================================================================
.. r11_trunk_and_adders.rst   Clock trunk held to its layers, exact MAC views
.. ===========================================================================

=========================================================================
Runs TR26 to TR31 and PR22 to PR26: clock trunk, views, port slew, delay
=========================================================================

Two of the project's own checks failed on the layouts of release 1.0
(runs/r8_release_run.rst, section 3): the clock-trunk report at the top (5
misses of 54 nets, the longest 31.0 um) and the partition's view arcs
(``mac_tx_tready[1]`` 4.4 ps easy on setup at SS). The trials below take
each at its cause. They ran on the flow of commit 4ac5e59 and the hook of
6ca6fe0, before those commits were made, each in a build folder of its own
under /var/cache. Their figures are the flow's own extraction after the ECO
stage unless sign-off is named. The flow's extraction reads the MAC ready
paths about 5 ps worse than sign-off does: TR23's flow report gave -3.4 ps
where its sign-off gave +2.0 ps.

1. Changes
==========

Trunk cells clear of the straps (top)
   Every cell with a pin on a trunk net (the drivers, and the buffers that
   the trunk feeds, leaf buffers among them) that stands under an M6 supply
   strap, or within one row of it, goes to the nearest row clear of every
   strap, fixed cell and other trunk cell, keeping its x. All trunk cells
   are then held ``FIRM``, so that legalization moves other cells out of
   their way. This runs at the tree's first legalization, after the tree's
   repair and at the legalization inside global route (procedures
   ``clear_trunk_cells`` and ``legalize_clear_of_straps`` in
   ``flow/common.tcl``). The cause was found in trial TR25
   (runs/r9_trunk_trial.rst): no via stack reaches M6 over a pin under an M6
   strap.

Trunk nets held to the trunk layers (both levels)
   Each level's global route sources ``tools/trunk_routing.tcl``, which
   gives the trunk nets the trunk layers (M5-M6 in the partition, M6-M7 at
   the top) in both routers, pin access aside. The layer range of
   ``set_routing_layers -clock`` binds only global routing's guides.

Full adders behind ``mac_tx_tready`` rebuilt (partition)
   The kit's full adder ``FAx1`` times its inverted sum from its own carry
   output, an arc from output pin to output pin, and the partition's timing
   view leaves paths through it out. The partition's floorplan stage now
   rebuilds the 32 full adders in the combinational fan-out of the four
   ``mac_tx_tready`` inputs, out of 1,432 in the netlist, from an XOR and an
   XNOR for the sum and a majority gate and an inverter for the carry, of
   the same threshold voltage (``split_port_adders``). The other full adders
   stay. In PR18 every full adder had been left out at synthesis, which grew
   the partition by 1,153 cells and its outline, and the top then did not
   route (runs/r5_closure.rst, section 2).

2. Runs
=======

=====  ====================================  ===========  ===========  =============  ============
Run    Layout                                Setup (ps)   Hold (ps)    Trunk misses   View misses
=====  ====================================  ===========  ===========  =============  ============
TR26   top, trunk cells clear and trunk      -5.9 (flow)  +10.8        1 (0.20 um)    --
       held; TR23's placement, release 1.0   +0.4 (sign-
       partition                             off, SS)
PR22   partition, full adders rebuilt        +2.2         +9.6         1 (1.90 um)    0 of 1,103
TR27   top on PR22's views, trunk cells      -5.1         +10.9        0              --
       clear and trunk held
PR23   PR22 with its trunk held              +2.4         +9.6         0              0 of 1,103
TR28   top on PR23's views, trunk cells      +0.3         +10.4        0              --
       clear and trunk held
=====  ====================================  ===========  ===========  =============  ============

TR26 started from the detailed placement of TR23's clean build and ran the
tree, global and detailed route and the ECO stage with eight threads. 62 of
the 170 trunk cells stood under an M6 strap or within a row of it and were
moved. Its sign-off subset (``--only slack,electrical``, stopped after the
``func`` corners) read setup +0.4 ps at SS, on ``mac_tx_tready[15]`` into
partition 3. Its one trunk miss is a step of 0.10 um on M5 and 0.10 um on
M4 in the middle of ``clknet_2_1_0_clk``, at x = 349.2 um, where the net
changes M6 tracks beside an M7 supply strap pair (347.760 to 349.296 um)
that leaves no room for the step on M7. Routing that net again on a copy of
TR26, first among the nets and then also without timing, gave the same
step.

PR22 ran every partition stage with six threads. Its views agree with the
timer on all 493 inputs and 610 outputs at SS, TT and FF. Its one trunk
miss is the clock port's own net: the port on M5 and the tree's root
buffer 2 um below it were joined by 1.9 um of M3. PR23 held the trunk nets
of the partition to M5 and M6 as well, from global route on, with eight
threads: no trunk miss, 100.0% of 1,525.7 um of trunk wire on M5 and M6,
and the views again exact (largest differences -0.00 and 0.66 ps at SS,
0.01 and 0.42 ps at TT, -0.01 and 0.31 ps at FF, inputs and outputs).

TR27 and TR28 ran every top stage from synthesis. The tree then has 43
trunk nets and 212 trunk cells, none under a strap after the first
legalization. Both have all 3,206 um of trunk wire on M6 and M7. TR28's
worst path is ``mac_tx_tready[12]`` into partition 3, +0.3 ps on the flow's
3. Clean build of 6ca6fe0 and the slew at a port
================================================

PR24 and TR29 are one ``make signoff SIGNOFF_FLAGS="--record -j 14"`` from a
clean checkout, with its build folder empty: the layouts were built from
6ca6fe0 and, since sign-off's ``rebuilt`` check compares views/ with the
rebuilt hand-off set, the run was made again on 1ddda3f, which holds those
views. Both levels' clock-trunk reports gave no miss (partition 100% of the
trunk wire on M5 and M6, top 100% on M6 and M7). The flow's extraction gave
+2.43 ps setup and +9.60 ps hold in the partition and +0.08 ps setup at the
top.

The partition's sign-off failed one check, ``electrical``, on two slew misses
at SS, both on one wire: ``rebuffer10406/A`` at 181 ps and the port
``mac_rx_tdata[54]`` at 160 ps. The port drove 112 um of wire to a buffer
that timing repair had put beside the far register ``rx_data[54]``; the
ECO's slew round resized that buffer, which drives the rest of the net, and
left the port's own wire as it was. Each of the partition's other 28 checks
passed. The top's sign-off had passed 14 checks (lock, rebuilt, size,
design, structure, bench, equiv, coverage, gatesim, rtl, grid, crossings,
placement and mutants) when the machine was stopped; its later checks and
the project's own checks did not run, and the partition's sign-off figures
were lost with the machine, so they are not in this record.

The ECO stage now puts a ``BUFx4f_ASAP7_75t_SL`` at an input port whose own
wire misses the slew limit, and stops with an error where any slew miss is
left after its rounds (63ced6c). The stop was seen to fire once on PR24's
layout, before the port buffer was added (``eco: 1 slew misses left after
the ECO: rebuffer10406/A``). PR25 is the partition rebuilt on that
flow: the buffer stands at the port, the flow's figures are unchanged
(+2.43 ps, +9.60 ps), the trunk report has no miss, and sign-off's
``electrical`` check alone (``--only electrical``) passed, 13 of 13 items.
A top laid out on PR25's views was stopped with the machine before its ECO.


4. The build of 63ced6c and the axil_clk delay cells
=====================================================

PR26 and TR30 are every stage of both levels built from 63ced6c with eight
threads, and their hand-off sets; the views of 92f3d90 were taken from
them. The partition's figures equal PR25's to the digit (flow +2.43 ps
setup, +9.60 ps hold, and a GDS equal byte for byte to the one rebuilt in
a second folder). The top's flow extraction gave -3.86 ps setup after its
ECO, on ``mac_tx_tready[12]`` into partition 3, and +11.43 ps hold.
Sign-off subsets (``--only parasitics,slack,electrical``) then gave:

=====  ============  ===========  ===========  ========================
Run    Level         Setup (ps)   Hold (ps)    Electrical
=====  ============  ===========  ===========  ========================
PR26   port_group    +3.1         +9.1         pass, 13 of 13 items
TR30   switch_core   +4.2         +11.3        pass, 13 of 13 items
=====  ============  ===========  ===========  ========================

On those parasitics, both trunk reports had no miss and the views agreed
with the timer on every port at SS, TT and FF. The clock-transition check
failed at the top at SS::

    clock_transition: level=switch_core corner=SS worst_pin=50.7 ...
      worst_net=60.3 net=axil_clk_delayed_0 at=axil_clk_delay_1/A limit=60 result=FAIL

The net joins the first two of axil_clk's delay cells, ``HB4xp67`` in RVT,
8.7 um apart on M6 and M7. That cell's output transition at SS is 49.5 ps
at 1.44 fF before the grade, and the trunk wire with its via stacks up to
M6 comes on top; in TR23, with the cells not yet moved clear of the straps
and the net not held to the trunk layers, it read 57.1 ps. The coarse delay
cell is now the LVT ``HB4xp67``, whose output transition is 40.2 ps at the
same load and whose delay there is about 90 ps in place of 120 ps
(c7316eb). TR31 is the top laid out again on PR26's views with that
change: three LVT delay cells and three ``BUFx4`` in the column, where
TR30 had two and four. On sign-off's parasitics of TR31 its worst clock net
is 54.6 ps at SS (``clknet_2_0__f_clk``), the trunk report has no miss, the
flow's extraction gave -3.65 ps setup and +11.62 ps hold, and the clock
pins' spread is 4.0, 3.9 and 3.7 ps at SS, TT and FF with their mean 11.6
ps before, and 6.0 and 17.4 ps after, the views' latency. The views of
1dba0a5 are TR31's.


extraction, against -3.4 ps for TR23 on the same extraction.

5. Not taken, and not run
=========================

* TR27's and TR28's sign-off subsets were not read in full, and TR31 had no
  sign-off of its own beyond its parasitics; the whole sign-off of TR31's
  layout is the clean run TR32 (runs/r12_clean_run.rst).
* The step on M4 and M5 in TR26 was not cured; TR27, TR28 and every later
  top, on the rebuilt partition, have none.
* One axil_clk delay cell in each of TR30 and TR31 (the third and the
  fourth) moved the estimated mean arrival by under 2 ps, where the other
  fine cells moved it by about 30 ps. The cause was not looked into; the loop adds cells until the
  offset is met, so the mean is reached either way.
