=========================================
grt1: timing repair at global routing
=========================================

1 Purpose
=========

The route stage of run full1 again, from its clock tree database, with repair after global routing
switched on (``SKIP_INCREMENTAL_REPAIR = 0``, committed as 365abb5). The stages before it are those of
full1 (commit c3a781b).

2 Findings
==========

With the global routes as parasitics the flow buffered the detoured nets and repaired setup and hold
before antenna repair. The global route report read::

    tns max -18.60
    wns max -0.58

The following table compares the global route of the two runs.

============================  ===============  ===============
Figure                        full1            grt1
============================  ===============  ===============
Repair at global routing      no               yes
WNS at global routing         -3.79 ns         -0.58 ns
TNS at global routing         -825 ns          -18.6 ns
Buffers from repair_design    none             153
Setup repair                  none             325 buffers, 540 resized
Overflow                      0                0
Design area                   2,047,683 um²    2,078,437 um²
============================  ===============  ===============

3 Not checked
=============

The repair does not remove the detours round the middle SRAM row (review finding L1), and the clock
tree is unchanged, so the clock leaves that straddle the row remain.
