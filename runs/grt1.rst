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

3 Routed block
==============

The run went on through detailed routing (no violations after antenna repair), fill and GDS, and the
sign-off command's timing checks were run on it (``--only slack,electrical,clocks``). The following
table compares it with full1.

============================  ===============  ===============
Figure                        full1            grt1
============================  ===============  ===============
Setup at slow (sign-off)      -8.18 ns         -3.24 ns
Failing setup endpoints       1,447            733
Setup TNS at slow             -2,046 ns        -476.5 ns
Recovery at slow              -6.43 ns         met
Hold at slow / fast           -1.28 / -1.00    -0.04 / -0.52
Slew, capacitance at slow     848, 251 pins    233, 113 pins
Fanout                        27 pins          27 pins
Port skew at slow             0.617 ns         0.626 ns
Clock slew at typical         292 ps           279 ps
Clock tree (own check)        5.225 / 2.967    5.327 / 3.062
VDD drop, flow estimate       6.12%            6.15%
============================  ===============  ===============

The clock tree figures are the insertion delay and skew in ns from scripts/clock_tree.tcl.

4 Not checked
=============

The repair does not remove the detours round the middle SRAM row (review finding L1), and the clock
tree is unchanged, so the clock leaves that straddle the row remain and the 27 gated-tree root
buffers still drive 16 or 32 sinks. The rest of the sign-off checks (DRC, LVS, equivalence, power)
were not run on this database.
