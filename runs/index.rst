.. ===========================================================================
.. index.rst   Table of implementation runs
.. ===========================================================================

===============================
Amsonia-SWC implementation runs
===============================

Each run that decided something is listed in the table below, with its record.
Slack is setup slack at SS with the long-life grade; before a clock tree the
clocks are ideal. A dash means the stage did not produce the figure. TR9's
figures are the flow's own extraction after a trial ECO of three slew rounds,
TR12's to TR18's and PR15's to PR18's the flow's own extraction after routing,
and TR14's a sign-off subset (parasitics, slack, electrical); TR22's is a
sign-off subset with power and drop as well, and TR21 stands for trials of the
tree stage alone, which gave only clock offsets. PR21 and TR24 are the release runs
on the layouts of PR20 and TR23, and TR25 is a reroute of the top's trunk nets
on a copy of TR23's database, judged by the clock-trunk report alone. PM1, TM1, PM2 and TM2 ran the bench, coverage and
mutant checks alone. TR26 to TR28, PR22, PR23, PR25 and TR31 give the flow's own
extraction after the ECO; PR24 is a whole sign-off whose figures were lost with
the machine (only its verdict is known), TR29 the flow's figure of the same
build, and PR26 and TR30 sign-off subsets (parasitics, slack, electrical). A trial's
commit is the one it ran on top of, and its change is given in the record;
TR19's DRC column gives the router's violations when it was stopped, as does
TR34's. PR29, PR30 and TR37 are sign-off subsets, TR33 and TR35 the flow's
own extraction after the ECO, and TR35 ran with the policer of dd5fc98 on top
of 1df5420. PR32 and TR40 are sign-off subsets and TR39 the flow's own
extraction after a trial ECO on TR38's database. TR41 was cut off by the
session's end in its routing check, after 28 passed checks; its slack
figures are TR40's, on the same layout. PR34, TR42 and TR44 are sign-off
subsets (parasitics, slack, electrical); TR43 was stopped after its first
checks, once TR42 had shown its setup miss, and TR45, on the same top
layout as TR44, was cut off with the machine after its mutant check.

====  ============  ===========  ===============  ========  ========  ========  ========  =====  ===========  ============================
Run   Commit        Level        Stage reached    WNS ps    TNS ps    Hold ps   Overflow  DRC    Cells        Record
====  ============  ===========  ===============  ========  ========  ========  ========  =====  ===========  ============================
S1    7723f7d       port_group   synthesis        +56.0     0         --        --        --     37,797       s1_first_synthesis.rst
S1    7911479       switch_core  synthesis        +107.6    0         --        --        --     44,096       s1_first_synthesis.rst
P1    722db05       port_group   detail place     +34.0     0         --        --        --     54,113       p1_port_group_placement.rst
P2    722db05       switch_core  global route     +13.9     0         -64       0         --     71,272       p2_switch_core_placement.rst
PR5   546f23f       port_group   GDS              +7.6      0         -61       0         0      63.6k        r1_first_routing.rst
PR6   5f9179b       port_group   detail route     +7.0      0         -48       0         0      --           r1_first_routing.rst
TR4   546f23f       switch_core  GDS              +67.4     0         -50.9     0         0      73,255       r1_first_routing.rst
PR7   38c1409       port_group   sign-off         +3.3      0         +5.3      0         0      58,036       r2_first_signoff.rst
PR10  58df573       port_group   sign-off         +3.8      0         +8.0      0         0      58,334       r2_first_signoff.rst
TR7   80e1a1c       switch_core  sign-off         +8.3      0         -32.0     0         --     --           r2_first_signoff.rst
TR8   c1170f0       switch_core  sign-off         +23.0     0         +8.9      0         --     73,814       r2_first_signoff.rst
PR12  ce39f18       port_group   sign-off         -0.9      -1.0      +3.2      0         0      --           r3_band_and_signoff.rst
PR13  0743a5f       port_group   sign-off         +1.8      0         +9.1      0         0      59,798       r3_band_and_signoff.rst
PR14  76f305d       port_group   sign-off         +1.8      0         +9.1      0         0      59,798       r3_band_and_signoff.rst
TR9   d7f7d98       switch_core  ECO (trial)      +12.5     0         +11.0     0         --     --           r3_band_and_signoff.rst
TR10  8c2d7a7       switch_core  sign-off         +19.3     0         +10.2     0         0      76,187       r3_band_and_signoff.rst
TR11  762c8f7       switch_core  sign-off         +17.7     0         +7.1      0         0      73,851       r4_bank_row.rst
TR12  762c8f7       switch_core  ECO (trial)      +7.9      0         +3.6      0         --     --           r4_bank_row.rst
TR13  788fa93       switch_core  ECO (trial)      +2.8      0         +5.3      0         --     --           r4_bank_row.rst
TR14  25f2a6e       switch_core  sign-off subset  +18.2     0         +8.5      0         --     --           r5_closure.rst
TR15  25f2a6e       switch_core  ECO (trial)      +9.5      0         +6.0      0         --     --           r5_closure.rst
TR16  25f2a6e       switch_core  ECO (trial)      +2.1      0         +11.8     0         --     --           r5_closure.rst
TR17  25f2a6e       switch_core  ECO (trial)      +4.5      0         +11.0     0         --     --           r5_closure.rst
TR18  0126ce1       switch_core  ECO (trial)      +3.9      0         +11.1     0         --     --           r5_closure.rst
PR15  25f2a6e       port_group   ECO (trial)      -1.0      -1.0      +4.3      0         --     --           r5_closure.rst
PR16  25f2a6e       port_group   ECO (trial)      -1.3      -2.5      +8.7      0         --     --           r5_closure.rst
PR17  8c7f89d       port_group   ECO (trial)      +2.0      0         +9.4      0         --     --           r5_closure.rst
PR18  3376e10       port_group   ECO (trial)      +6.4      0         +5.0      0         --     --           r5_closure.rst
TR19  42bbef6       switch_core  detail route     --        --        --        0         209    --           r5_closure.rst
PR19  78d6841       port_group   sign-off         +4.4      0         +9.2      0         0      59,907       r6_release_run.rst
TR20  78d6841       switch_core  sign-off         +3.9      0         +11.9     0         0      75,872       r6_release_run.rst
TR21  2b4533a       switch_core  tree stage       --        --        --        --        --     --           r7_grid_and_branch.rst
TR22  5aacaea       switch_core  sign-off subset  +2.0      0         +12.0     0         --     --           r7_grid_and_branch.rst
PR20  7a1fcfb       port_group   sign-off         +4.4      0         +9.2      0         0      59,907       r8_release_run.rst
TR23  7a1fcfb       switch_core  sign-off         +2.0      0         +12.0     0         0      75,552       r8_release_run.rst
PR21  7a1fcfb       port_group   release run      +4.4      0         +9.2      0         0      59,907       r8_release_run.rst
TR24  7a1fcfb       switch_core  release run      +2.0      0         +12.0     0         0      75,552       r8_release_run.rst
TR25  7a1fcfb       switch_core  ECO (trial)      --        --        --        --        0      --           r9_trunk_trial.rst
PM1   cc848a0       port_group   bench, mutants   --        --        --        --        --     --           r10_mutant_runs.rst
TM1   cc848a0       switch_core  bench, mutants   --        --        --        --        --     --           r10_mutant_runs.rst
TR26  505185a       switch_core  ECO (trial)      -5.9      --        +10.8     0         --     --           r11_trunk_and_adders.rst
PR22  505185a       port_group   ECO (trial)      +2.2      0         +9.6      0         --     --           r11_trunk_and_adders.rst
TR27  505185a       switch_core  ECO (trial)      -5.1      --        +10.9     0         --     --           r11_trunk_and_adders.rst
PR23  505185a       port_group   ECO (trial)      +2.4      0         +9.6      0         --     --           r11_trunk_and_adders.rst
TR28  505185a       switch_core  ECO (trial)      +0.3      0         +10.4     0         --     --           r11_trunk_and_adders.rst
PR24  1ddda3f       port_group   sign-off         --        --        --        0         0      --           r11_trunk_and_adders.rst
TR29  6ca6fe0       switch_core  ECO              +0.1      0         --        0         --     --           r11_trunk_and_adders.rst
PR25  1ddda3f       port_group   ECO (trial)      +2.4      0         +9.6      0         --     --           r11_trunk_and_adders.rst
PR26  63ced6c       port_group   sign-off subset  +3.1      0         +9.1      0         --     --           r11_trunk_and_adders.rst
TR30  63ced6c       switch_core  sign-off subset  +4.2      0         +11.3     0         --     --           r11_trunk_and_adders.rst
TR31  92f3d90       switch_core  ECO (trial)      -3.7      --        +11.6     0         --     --           r11_trunk_and_adders.rst
PR27  1dba0a5       port_group   sign-off         +3.1      0         +9.1      0         0      60,002       r12_clean_run.rst
TR32  1dba0a5       switch_core  sign-off         +0.4      0         +11.6     0         0      74,778       r12_clean_run.rst
PR28  38ec512       port_group   release run      +3.1      0         +9.1      0         0      60,002       r12_clean_run.rst
PR29  9b08217       port_group   sign-off subset  -2.5      -3.0      +9.4      0         --     --           r13_rtl_mends.rst
TR33  9b08217       switch_core  ECO              +1.1      0         +7.1      0         --     --           r13_rtl_mends.rst
PR30  b8c3034       port_group   sign-off subset  +2.4      0         +9.0      0         --     --           r13_rtl_mends.rst
TR34  1df5420       switch_core  ECO (stopped)    --        --        --        0         3263   --           r13_rtl_mends.rst
TR35  1df5420       switch_core  ECO (trial)      +12.2     0         +5.0      0         --     --           r13_rtl_mends.rst
TR37  30ecbcb       switch_core  sign-off subset  +8.1      0         +11.1     0         --     --           r13_rtl_mends.rst
PR31  e3d1056       port_group   sign-off         +2.4      0         +9.0      0         0      59,700       r13_rtl_mends.rst
TR38  e3d1056       switch_core  sign-off         +8.1      0         +11.1     0         0      74,958       r13_rtl_mends.rst
PM2   b8fa50c       port_group   mutants          --        --        --        --        --     --           r13_rtl_mends.rst
TM2   b8fa50c       switch_core  mutants          --        --        --        --        --     --           r13_rtl_mends.rst
PR32  2799b55       port_group   sign-off subset  +2.4      0         +9.1      0         --     --           r14_clock_transition.rst
TR39  2799b55       switch_core  ECO (trial)      +15.4     0         +11.4     0         --     --           r14_clock_transition.rst
TR40  2799b55       switch_core  sign-off subset  +1.1      0         +11.2     0         --     --           r14_clock_transition.rst
PR33  8b52432       port_group   sign-off         +2.4      0         +9.1      0         0      61,005       r14_clock_transition.rst
TR41  8b52432       switch_core  sign-off (cut)   +1.1      0         +11.2     0         0      74,977       r14_clock_transition.rst
PR34  f4d8592       port_group   sign-off subset  +2.4      0         +9.1      0         --     --           r15_trunk_reroute.rst
TR42  f4d8592       switch_core  sign-off subset  -9.9      --        +10.4     0         --     --           r15_trunk_reroute.rst
PR35  47a14a3       port_group   sign-off         +2.4      0         +9.1      0         0      61,005       r15_trunk_reroute.rst
TR43  47a14a3       switch_core  sign-off (stop)  --        --        --        0         --     --           r15_trunk_reroute.rst
TR44  e86c6e4       switch_core  sign-off subset  +20.2     0         +10.4     0         --     --           r15_trunk_reroute.rst
TR45  18fd4ad       switch_core  sign-off (cut)   --        --        --        0         --     --           r15_trunk_reroute.rst
PR36  c501501       port_group   sign-off         +2.4      0         +9.1      0         0      61,005       r15_trunk_reroute.rst
TR46  c501501       switch_core  sign-off         +20.2     0         +10.4     0         0      75,496       r15_trunk_reroute.rst
====  ============  ===========  ===============  ========  ========  ========  ========  =====  ===========  ============================
