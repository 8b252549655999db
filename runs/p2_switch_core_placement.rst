.. ===========================================================================
.. p2_switch_core_placement.rst   First placement and global route of the top
.. ===========================================================================

=================================================
Run P2: top placed and globally routed
=================================================

The top was placed at commit 722db05 (RTL at a415190) with the four
partitions as blocks from the partition's LEF and slow timing view, written
one corner per session after the partition's detailed placement. Timing is at
SS with the long-life grade and ideal clocks, as in run P1.

The die is 613.44 x 306.72 um (2:1), with the partitions side by side along
the south edge and 7.8 um channels. The strip of 83.16 um was sized from the
wire count at its centre cut: 1,800 wires at 21.9 wires per um on M4 and M6
at 60% use need 82.2 um. The 1,264 MAC die pins lie on M5, each exactly below
its partition pin.

The worst path at global route went through three layouts before it met, as
listed in the table below.

=========================================  ============  ====================
Layout                                     Placed WNS    Global route WNS/TNS
=========================================  ============  ====================
Output slices fenced above the partitions  +6.7 ps       -47.5 / -189 ps
Slices as 10.8 um bands                    +26.3 ps      -104.1 / -10,774 ps
No fences, repair on routed parasitics     +10.1 ps      +5.1 / 0 ps
Plus an incremental re-route               +10.6 ps      +13.9 / 0 ps
=========================================  ============  ====================

The fences held only the output slices' registers, and pulled the arbiter's
state away from the loop logic at the centre: the worst path with bands was
the grant index into the crossbar select (``xb_grant_input`` to
``select[13]``). Without fences the strip's logic gathers around the table
banks at the centre. The worst path at global route is now the partition's
``xbar_in_valid[3]`` to ``g_output[5].select[3]``, about 300 um through eight
repeaters and then the frame-end logic. The top has 71,272 cells at global
route.

Global routing left no overflow, in the strip or elsewhere. 2,128 nets cross
the strip's centre cut against the 1,800 of the estimate, and M4 and M6 carry
63% to 68% of their tracks there; the router's tightest spot is beside the
banks at 122% of what detailed routing can fill, a risk for detailed routing
(review finding R1).

Open after this run: 50 slew misses at global route (worst about 172 ps
against 120 ps), four hold endpoints under ideal clocks in the AXI4-Lite slave
(-64 ps), and the output slices that the plan places above their partitions.
