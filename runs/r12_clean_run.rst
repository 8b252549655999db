.. ===========================================================================
.. r12_clean_run.rst   Whole sign-off of both levels from a clean checkout
.. ===========================================================================

==============================================================
Runs PR27, TR32 and PR28: clean make signoff of 1dba0a5
==============================================================

Commit 1dba0a5 was cloned into an empty folder, with build/ linked to an
empty folder under /var/cache, and ``make signoff SIGNOFF_FLAGS="--record -j
14"`` was run there. It synthesized and laid out both levels to GDS with
eight threads, built both hand-off sets, ran the whole sign-off of the
partition (PR27) and of the top (TR32) with ``--record``, and then every one
of the project's own checks, in 3 h 17 min (14:47 to 18:04 UTC). Both GDS files equal byte
for byte those of trials PR26 and TR31 (runs/r11_trunk_and_adders.rst,
section 4), built from the same inputs in other folders. The views in
views/ equalled the rebuilt ones (sign-off's ``rebuilt`` check). The
figures in runs/signoff.csv are this run's. The run ended with make's error
status from one own check, clock balance, as given in section 3.

1. Sign-off verdicts
====================

.. code-block:: text

   SIGNOFF PASS port_group: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS switch_core: 30 passed; not applicable: frozen, antenna, faults, record

The worst setup items at SS and the drop items, as the command gave them:

.. code-block:: text

   port_group   setup/func/SS   0.003113 ns (at least 0), xbar_out_last[1] to out_last[1]$_DFF_P_/D
   port_group   drop/VDD        0.34286 % (at most 0.6), 2.4 mV at clkbuf_leaf_1_clk (72.738, 126.09)
   switch_core  setup/func/SS   0.000356 ns (at least 0), u_port_group2/pol_req_valid[3] to u_policer.slot_in_range[11]$_DFFE_PP_/D
   switch_core  drop/VDD        0.866 % (at most 1.4), 6.06 mV at u_port_group3 (552.096, 118.104)
   switch_core  drop/VSS        1.0509 % (at most 1.4), 7.36 mV at u_port_group3 (552.096, 117.72)

2. Figures
==========

At SS with the long-life grade unless a corner is named, on sign-off's
extraction. Every figure that rests on the SRAMs (power, drop, paths
through the SRAMs) is an estimate, since they have a typical view and an
abstract only.

==========================================  ==================  ==================
Figure                                      PR27 (port_group)   TR32 (switch_core)
==========================================  ==================  ==================
Setup slack, func, SS / TT / FF (ps)        +3.1 / +62.9 /      +0.4 / +200.4 /
                                            +84.1               +284.8
Setup slack, shift, SS (ps)                 +9033.1             +395.7
Hold slack, worst corner (ps)               +9.1 (FF)           +11.6 (FF)
Worst MAC input, setup (ps)                 +12.3               --
Mean clock arrival, core_clk, SS / TT /     239.4 / 180.5 /     404.9 / 296.8 /
FF (ps)                                     152.8               243.9
Mean clock arrival, axil_clk, SS / TT /     --                  479.8 / 354.4 /
FF (ps)                                                         291.1
Clock slew at TT (ps)                       32.8                37.0
Power, workload at TT (mW, estimate)        84.2                376.6
Static drop, VDD / VSS (estimate)           0.34% / 0.18%       0.87% / 1.05%
Mutants caught, all / control               100.0% / 95.0%      96.7% / 90.0%
Coverage, lines / branches                  99.5% / 99.1%       99.3% / 98.3%
Cells, synthesized / placed                 39,914 / 60,002     50,056 / 74,778
Die (um)                                    149.472 x 225.180   632.448 x 316.170
Wire length (m)                             0.413               0.903
DRC windows drawn, violations               69 of 345, 0        410 of 2,048, 0
==========================================  ==================  ==================

The top's worst setup path at SS moved from the MAC ready into partition 3
(+2.0 ps in TR23) to a policing request from partition 2 into the policer,
+0.4 ps; the MAC ready paths now lead at TT and FF. The figure is positive
and is signed off, but it leaves almost no margin.

3. Own checks
=============

Every own check ran on the layouts of this run, after both sign-off runs.

======================================  ==========================================================
Check                                   Result
======================================  ==========================================================
Scan shift (``make scan-shift``)        Pass: 2 of 2 chains (10,092 flops), 11 of 11 (48,450)
Clock trunk (``make clock-trunk``)      Pass at both levels: 0 misses; 100.0% of the trunk wire
                                        on M5 and M6 (20 nets) and on M6 and M7 (42 nets)
Floorplan, final layouts                Pass at both levels; partition 53.0% on the synthesized
                                        netlist (57.9% placed, 61.0% routed)
Pin order (and its bad input)           Pass, 1,264 pins; the swapped copy is caught
Hand-off read-back (and bad input)      Pass at SS, TT and FF, both levels; the moved tree path
                                        is caught
Views' port arcs (and bad inputs)       Pass: partition 493 inputs and 610 outputs, top 716 and
                                        676, no miss at SS, TT or FF; the moved arcs are caught
Four-state reset, both netlists         Pass, 0 misses
Flat timing, every corner and mode      Pass: setup +1.6 ps at SS on paths that cross into the
                                        partitions, hold +9.1 ps at FF
Clock balance (and bad input)           Fail on the mean: spread 4.0 / 3.9 / 3.7 ps, mean -11.6 /
                                        +6.0 / +17.4 ps off at SS / TT / FF; the weak
                                        buffer is caught (spread 72.9 ps)
Clock transition (and bad input)        Pass at both levels: worst clock net partition 56.5 /
                                        49.5 / 49.0 ps, top 54.6 / 50.4 / 49.2 ps at SS / TT /
                                        FF; the weak buffer is caught (265.2 ps)
======================================  ==========================================================

The clock-trunk report of each level, as printed:

.. code-block:: text

   clock_trunk_report: port_group, clock ports clk, trunk layers M5 M6
   trunk nets                        20
   leaf nets (not judged)           143
   layer                      length um
   M5                            829.05  trunk
   M6                            696.67  trunk
   pin access, left out            6.68
   share on trunk layers         100.0%
   clock_trunk_report: 0 misses

   clock_trunk_report: switch_core, clock ports clk axil_clk, trunk layers M6 M7
   trunk nets                        42
   leaf nets (not judged)           169
   layer                      length um
   M6                           1759.84  trunk
   M7                           1208.55  trunk
   pin access, left out           18.89
   share on trunk layers         100.0%
   clock_trunk_report: 0 misses

The clock-balance figures:

.. code-block:: text

   clock_balance: corner=SS pins=169.9,168.7,167.2,165.9 spread=4.0 mean=167.9 top_register_mean=404.9 partition_insertion=225.3 assumed=179.5 offset=-11.6 result=FAIL
   clock_balance: corner=TT pins=133.5,132.2,130.9,129.6 spread=3.9 mean=131.6 top_register_mean=296.8 partition_insertion=171.3 assumed=125.5 offset=+6.0 result=FAIL
   clock_balance: corner=FF pins=116.7,115.5,114.3,113.0 spread=3.7 mean=114.9 top_register_mean=243.9 partition_insertion=146.4 assumed=97.5 offset=+17.4 result=FAIL

The mean offsets are 2.0 ps and 1.5 ps further out at SS and FF than in
TR23, and the spread grew from 1.4 to 4.0 ps, still within its 5 ps aim.
The cause and the three attempts on the mean are given in
runs/r7_grid_and_branch.rst, section 3.

4. Release run of the partition
===============================

After the run above, the same clone was brought to commit 38ec512, which
holds this run's runs/signoff.csv and changes no design, script or view,
and ``signoff run signoff/port_group.toml --release -j 10 --out
build/signoff_release/port_group`` was run on the same build, in 24 minutes,
beside a CI run (run PR28). It ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS port_group: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with runs/signoff.csv and found
all 16 equal.

5. Not run
==========

* No release run of the top was made on these layouts; it takes about two
  hours. Release 1.0 stays commit 7a1fcfb with the layouts of PR20 and TR23
  (runs/r8_release_run.rst).
* The mutant survivors were not taken up again; they are those of PM1 and
  TM1 (runs/r10_mutant_runs.rst).
