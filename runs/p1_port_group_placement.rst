.. ===========================================================================
.. p1_port_group_placement.rst   First placement of the port partition
.. ===========================================================================

=============================================
Run P1: port partition placed at full size
=============================================

The partition was taken from synthesis through floorplan, scan swap, global
placement, scan stitching and detailed placement at commit 722db05 (RTL at
a415190, DESC_DEPTH 4). Timing is at SS with the long-life grade, scan flops,
clock gates, 5% OCV, the 1.06 aging derate and 30 ps uncertainty, with ideal
clocks and placement parasitics. SRAM timing is typical-only, so slack on paths
through the SRAMs is an estimate.

The outline follows from the synthesized area: 11,236 um2 of SRAM and 5,491
um2 of cells at 53% give a core of 31,561 um2, and the top's 2:1 outline with
an 83 um strip and 7.8 um channels sets the aspect. The die is 146.88 x 220.32
um, with four lanes of 36.2 um, each holding its three SRAMs in one column at
its west edge, mirrored so their pins face east onto the lane's logic.

The results are given in the table below.

==========================  ==========  ==========  ========  ===========
Stage                       WNS (ps)    TNS (ps)    Cells     Utilization
==========================  ==========  ==========  ========  ===========
Synthesis                   --          --          37,919    --
Global placement            +21.1       0           51,555    57.6%
Detailed placement          +34.0       0           54,113    58.3%
==========================  ==========  ==========  ========  ===========

The worst path after detailed placement runs from the registered
``xbar_out_words[3]`` into the low-priority FIFO's data pointer
(``u_fifo_low.data_pointer[8]``); after global placement it was
``mac_tx_tready[3]`` into the transmit queue count. The cell count grows by
16,000 from synthesis, mostly the ``scan_en`` buffer tree, taps and the setup
repair's buffers. The utilization of 58.3% stands inside the floorplan check's
band of 52% to 59%, because scan flops and repair come after the outline is
sized. SLVT is 7.8% of cells. Both scan chains hold 4,864 flops each.

The floorplan check passes with no miss, and fails with 13 misses on its
deliberately bad input. The partition's early sign-off run passes lock,
placement (taps), sdc, constrained and exceptions in both modes. The netlist
after global placement with stitched chains is proved equal to the RTL.

Not run: clock tree, routing and hold repair.
