.. ===========================================================================
.. r4_bank_row.rst   Table banks at the strip's north edge, top sign-off
.. ===========================================================================

========================================================
Runs TR11 to TR13: table banks at the strip's north edge
========================================================

These runs took the top's last electrical misses away and gave the top its
first whole sign-off run in which every check that can run passes. The
partition is PR14's (76f305d), unchanged; its GDS was rebuilt byte for byte
from the committed files.

1. Cause of the slew misses
===========================

Run TR10 left 17 pins at SS over the 120 ps slew limit, all on nets between
x = 258 and 368 um and y = 249 and 267 um. A probe of TR10's routed database
gave each net's pins, driver and wire:

====================  ========  ========  =========================================
Load pin              Span um   Wire um   Driver
====================  ========  ========  =========================================
buf35830/A            29.2      181.9     rebuffer33098 (BUFx12f) at (303.8, 253.9)
load_slew32153/A      26.7      197.5     buf35822 (BUFx12f) at (281.9, 249.3)
rebuffer4011/A        55.7      196.8     load_slew27988 (BUFx12f) at (258.3, 255.3)
load_slew27444/A      43.2      134.5     rebuffer4896 (BUFx3) at (307.6, 253.1)
rebuffer359/A         41.0      142.2     load_slew28255 (BUFx5) at (263.4, 257.2)
====================  ========  ========  =========================================

Every such net joins pins on the two sides of the west bank pair (x = 266.5
to 300.5 um) at a height just below or inside its lower end. The floorplan
script placed the banks halfway up the strip (y = 250.6 to 292.6 um), not at
its north edge as specification 6.2 plans (design review R25). The banks
obstruct M1 to M4, so a net that passes them must go under them, through an
18 um band above the partitions' north pins that the pins' own nets already
fill, or over them on M6 alone. The router took such nets around, up to five
times their span.

2. Change
=========

Commit 800a994 places the banks against the strip's north edge (y = 272.2 to
314.2 um), so that the 40 um below them keep every routing layer. Nothing
else changed. The flow's figures after routing, on its own extraction:

============================  ==============  ==============
Figure                        TR10            TR11
============================  ==============  ==============
Slew misses before the ECO    104             0
Setup slack before the ECO    +9.6 ps         +17.5 ps
Hold slack before the ECO     +5.1 ps         +5.5 ps
ECO                           110 drivers,    nothing to
                              1,203 nets      repair
Static drop (estimate)        0.79%, 0.91%    0.86%, 0.99%
============================  ==============  ==============

The drop figures are the flow's own static analysis at the 190 bump points
for VDD and VSS; they stand in for sign-off's drop check, which the locked
limits stop at the top (signoff/pending).

3. Sign-off run TR11
====================

Run TR11 is a whole sign-off run of the top at 762c8f7 (layout of 800a994),
at ``-j 14``, in 1 h 45 min. Excerpts of its log:

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
        slew/func/SS pass 0 pins over; worst rebuffer21569/A 0.09527 ns (at most 0.12)
        port_buffers pass 0 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
        setup/func/SS pass 0.017735 ns (at least 0), mac_tx_tready[4] to u_port_group1/mac_tx_tready[0]
        hold/func/FF pass 0.007092 ns (at least 0), u_csr.pol_cycles_q[48]$_DFF_P_/QN to u_csr.pol_cycles_q[45]$_DFF_P_/SI
    PASS  drc          3 of 3 items passed
        note: the deck ran on 410 of the die's 2048 windows; --seed draws others
    OPEN  power        power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  ir           (the same)
    PASS  clocks       16 of 16 items passed
        slew/func/TT pass 36.175 ps (at most 60); 0 of 8082 pins over
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN switch_core (not signed off): 27 passed; open: power, ir;
      not applicable: frozen, antenna, rebuilt, faults, record

Every check that runs passes. The two open items are the pending rows for
the top's power and drop: the locked limits give fakeram_256x128 a power at
the top, where no such macro stands (all 48 are in the partitions), and the
command stops before it judges. The limits misstate the top; the item stays
open.

============================  ==============  ==============  =====================
Figure                        TR10            TR11            Limit
============================  ==============  ==============  =====================
Setup slack, SS               +19.3 ps        +17.7 ps        0
Setup slack, TT and FF        +207, +283 ps   +200.6, +275.4  0
Hold slack, worst corner      +10.2 ps (FF)   +7.1 ps (FF)    0
Slews over 120 ps at SS       17 pins         none            none
Worst slew, SS                221.2 ps        95.3 ps         120 ps
Clock slew, TT                --              36.2 ps         60 ps
DRC (410 windows)             pass            pass            no marker
Wire length                   1.010 m         0.898 m         --
Placed cells                  76,187          73,851          --
SLVT share                    15.4%           16.3%           28%
Coverage, lines / branches    99.3 / 98.3%    99.3 / 98.3%    90%
Mutants, all / control        96.7 / 90.0%    96.7 / 90.0%    85 / 70%
============================  ==============  ==============  =====================

TR11's SLVT share counts the standard cells of the routed DEF, taps and fill
left out (12,041 of 73,851).

4. Trial TR12: axil_clk delay cells in a column
===============================================

With the banks at the north edge, the delay cells at the root of
``axil_clk`` (twelve BUFx4, stepped 4 um apart from the root) are legalised
onto the east edge of the west bank pair and beyond its west edge, so that
seven of the nets between them have no wire beyond pin access and one
crosses the bank pair. The clock-trunk report counts these as misses (19 at
the top, against 10 in TR10). A trial (on 762c8f7, its change left uncommitted) stepped the cells
south from the root instead, in the gap between the bank pairs: the report's misses fell to 9,
but the flow's setup slack fell from +17.5 to +7.9 ps, on a policer path
(u_policer.u_age.upper to u_policer.scrub_eligible) whose logic stands in
that gap. The trial was not taken; the misses stay listed.

5. Flat timing and own checks
=============================

The flat timing script read both routed netlists (the top from TR11, each
partition instance from PR14) with sign-off's parasitics, in both modes at
every corner. Its summary for mode ``func``:

::

     mode  corner  check      paths  flat WNS  flat TNS  failing  port_group  switch_core
     func      SS  setup  partition      39.6       0.0  0/85312         1.8         17.7
     func      SS  setup        top      25.9       0.0  0/16524         1.8         17.7
     func      SS  setup   crossing      -8.1     -11.3   3/7996         1.8         17.7
     func      FF   hold  partition       9.1       0.0  0/85312         9.1          7.1
     func      FF   hold        top       7.1       0.0  0/16522         9.1          7.1
     func      FF   hold   crossing      10.8       0.0   0/7996         9.1          7.1
    FAIL func SS: setup slack -8.1 ps across a partition's edge, mac_tx_tready[4] to
      u_port_group1/g_lane[0].u_egress.queue_count[3]$_SDFF_PP0_/D
    FLAT TIMING FAIL

Three MAC input paths into ``u_port_group1`` miss setup at SS by up to
8.1 ps in the flat analysis (TNS -11.3 ps); every other path, mode and corner
passes. The same path gave +2.2 ps on TR10. The comparison of the two
reports shows the cause:

- The flat analysis counts the MAC budgets from the register at the mean
  clock arrival of all registers, partitions included. In TR11 that register
  lies in ``u_port_group0`` at 434.3 ps, against 418.2 ps in TR10.
- The top's tree hangs each partition clock pin on the tree net whose
  arrival plus the partition's insertion comes nearest the mean of the top's
  registers (150.8 ps at the pin). Those nets arrive at 162.6, 145.0, 151.1
  and 162.9 ps for partitions 0 to 3 in TR11, so ``u_port_group1`` is about
  10 ps earlier than the partitions' mean, and its MAC registers capture
  earlier than the budget's reference.
- Inside the partition the path (mac_tx_tready through an adder chain to
  queue_count) keeps only the partition's own +1.8 ps margin, so 10 ps of
  skew between the partition clock pins is enough to fail it.

The top's own sign-off cannot see this: it times the partition through its
timing view, counted from the mean of the top's own registers (383.8 ps at
SS), and passes the path at +17.7 ps. The miss is listed as open. A cure
needs the partition clock pins balanced to within a few picoseconds and
more margin on the partition's MAC input paths; neither was made in these
runs.

A trial (TR13, on 788fa93 with its change left uncommitted) measured each partition pin's arrival with its
wire and, where it missed the target by more than 3 ps, tried the pin
behind a delay buffer (BUFx4 to BUFx12f) fed from the three latest tree
nets in reach that arrive at least 10 ps early. Partition 1 came to
148.8 ps through a BUFx4 from clknet_2_0__f_clk; partitions 0 and 3 stayed
at 164.6 and 165.1 ps, since no tree net within 60 um arrives early enough
for a buffer, and partition 2 at 152.8 ps. The changed tree moved the
flow's worst setup path to the AXI4-Lite slave (u_axil_slave.csr_request
to u_csr.access_wdata) at +2.8 ps after routing, against +17.5 ps, so the
trial was dropped. Bringing partitions 0 and 3 earlier needs a tree net
from a higher level routed to them, or a tree built with the partition pins
as sinks of their own balanced group.

On TR11's layout the scan shift passes through all 11 top chains (5,101
shift cycles), the floorplan check passes every item on the routed DEF, and
the clock-trunk report finds 19 misses (section 4; the longest off the trunk
layers is 27.3 um on clknet_10_11__f_clk). The routed and placed pictures
in runs/pictures are TR11's.

The top's hand-off set (``make LEVEL=switch_core handoff-only``) was built
from TR11's layout and stops in its read-back at TT: the view's clock tree
paths of core_clk reach 263.7 to 315.8 ps from the port, and the top's
registers 94.0 to 306.3 ps. At SS the paths lie inside (333.8 to 399.1
against 116.7 to 405.6 ps). The latest view paths run into partitions 0
and 3, whose clock pins hang about 12 ps after the target (above). The
check takes the register range from the top's own registers alone and
leaves the partitions' registers out, so it is also too strict for a level
with partitions; the check was not changed, and the miss is listed.

6. Not run
==========

A DRC over windows other than the drawn 410, the top's power and drop
checks (stopped by the locked limits), the top's hand-off read-back at FF
(the run stopped at TT), and a trial of the partition clock balancing
above.
