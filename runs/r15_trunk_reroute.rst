.. ===========================================================================
.. r15_trunk_reroute.rst   Clock trunk nets routed again after the ECO
.. ===========================================================================

==============================================================================
Runs PR34, PR35 and TR42 to TR45: clock trunk routed again after the ECO, and
the partition branch delayed
==============================================================================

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

===================================================================  ==========================
Trial                                                                Result
===================================================================  ==========================
The trunk net's wire destroyed and routed again, three times         the same jog each time;
                                                                     the hook stopped
The same, routed as ``-first_nets``                                  the same jog
The same, routed as ``-first_nets`` without timing                   the same jog
The trunk net and the 157 signal nets with trunk-layer wire within   on M5 and M6 at the first
1.5 um of the jog destroyed; the trunk net routed as ``-first_nets``  try, no violation
===================================================================  ==========================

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
