.. ===========================================================================
.. index.rst   Table of implementation runs
.. ===========================================================================

===============================
Amsonia-SWC implementation runs
===============================

Each run that decided something is listed in the table below, with its record.
Slack is setup slack at SS with the long-life grade; before a clock tree the
clocks are ideal. A dash means the stage did not produce the figure.

====  ============  ===========  ===============  ========  ========  ========  ========  =====  ===========  ============================
Run   Commit        Level        Stage reached    WNS ps    TNS ps    Hold ps   Overflow  DRC    Cells        Record
====  ============  ===========  ===============  ========  ========  ========  ========  =====  ===========  ============================
S1    7723f7d       port_group   synthesis        +56.0     0         --        --        --     37,797       s1_first_synthesis.rst
S1    7911479       switch_core  synthesis        +107.6    0         --        --        --     44,096       s1_first_synthesis.rst
P1    722db05       port_group   detail place     +34.0     0         --        --        --     54,113       p1_port_group_placement.rst
P2    722db05       switch_core  global route     +13.9     0         -64       0         --     71,272       p2_switch_core_placement.rst
====  ============  ===========  ===============  ========  ========  ========  ========  =====  ===========  ============================
