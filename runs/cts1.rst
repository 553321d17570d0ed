=======================================
cts1: scan mode timing and tree repair
=======================================

1 Purpose
=========

The clock tree stage of commit c96de89 on the placement of 5d51a10. The flow SDC now times the
static ``scan_mode`` port at five cycles against each clock's own registers, as it does scan enable,
and setup repair after the tree covers every failing endpoint with a margin of 0.1 ns.

2 Diagnosis
===========

At the tree of 5d51a10 the slow-corner report read WNS -1.05 ns and TNS -193.8 ns over 301
endpoints. Of these, 224 were paths from ``scan_mode`` through the reset bypass into the pclk
registers, timed from clk with a 3 ns input delay. Setup repair was limited to the worst endpoint
and 20 passes, so it stopped on those paths (``Repairing 1 out of 312``) and left the functional
paths at -0.28 ns. In sign-off ``scan_mode`` is held by case analysis in both modes, so those paths
never set the clock.

3 Results
=========

The following table gives the slow-corner figures after the tree, read with placement parasitics
from the stage's database.

==========================  ===============  ===============
Figure                      tree of 5d51a10  cts1
==========================  ===============  ===============
WNS                         -1.05 ns         -0.15 ns
TNS                         -193.8 ns        -0.66 ns
Failing endpoints           301              8
Worst group                 scan_mode into   derotator carry
                            APB resets       into write data
Insertion delay             2.454 ns         2.454 ns
Skew                        0.318 ns         0.318 ns
Hold buffers                344              344
==========================  ===============  ===============

Insertion and skew are from scripts/clock_tree.tcl on each database, with placement parasitics.
The tree itself did not change, since the SDC change acts only in the repair after it.

4 Not checked
=============

The fast corner was not read here. The run reused the placement of 5d51a10, so the whole flow of
c96de89 is first run in full1.
