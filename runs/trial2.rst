=============================================
trial2: placement with the generated microcode
=============================================

1 Purpose
=========

The first placement of the whole RTL with the microcode ROM from the generator, at 7.5 ns with scan
flops, clock gates, 5% OCV and 225 ps of setup uncertainty. The ROM was an earlier output of the
generator, one word shorter than the committed one. Every other RTL file equals the committed one.

2 Findings
==========

The core came out at 2120.6 x 1409.9 um for 52.1% utilization, and the floorplan check passed every
target (aspect 1.504, macro rows and orientations, keep-outs, pin sides, 7,624 scan flops and none
without scan, 110 clock gates, Metal2 to Metal5, nothing on TopMetal2).

Placement missed 7.5 ns by 1.86 ns at the slow corner. The failing endpoints by unit were::

      875   -1.861 u_core.u_scalar -> u_core.u_scalar
       32   -1.786 u_core.u_scalar -> u_core.u_scalar.g_lane[2]
       10   -0.778 u_core.u_recip -> u_core.u_recip
       14   -0.623 u_core.u_lane_1 -> u_core.u_regressor
        8   -0.360 u_core.u_lane_0 -> u_core.u_regressor
       16   -0.305 u_core.u_pair_k -> u_core.u_lane_2
        6   -0.273 u_core.u_scalar -> u_core.u_bank_b

The scalar unit's normalization and rounding still take one stage, and its issue latency of three
cycles leaves no room to split it. The fix is a fourth scalar stage, which changes the latency that
the microcode generator and the model read from the instruction-set file, so it waits for the
recursion's formats to settle. The path from the filter output of lanes 0 and 1 through the slicer
into the feedback line must stay one cycle (the decision loop), so it is shortened in logic.

3 Results
=========

The following table compares this run with trial1.

==========================  ===============  ===============
Figure                      trial1           trial2
==========================  ===============  ===============
ROM                         random stand-in  generated
Core                        2129 x 1417 um   2121 x 1410 um
Cell area after repair      1,863,841 um²    1,827,691 um²
Utilization after repair    62%              61%
WNS at slow, placed         -2.46 ns         -1.86 ns
TNS at slow, placed         -1,697 ns        -1,537 ns
Run time to placement       19.6 min         17.6 min
==========================  ===============  ===============

A hierarchical synthesis of the same RTL (scripts/count_cells.tcl, ABC at 7.5 ns, no buffers)
counted 74,353 cells. The units are listed in the following table.

======================  =======
Unit                    Cells
======================  =======
Lanes (8)               25,072
Scalar unit             17,540
Reciprocal unit         8,443
Slicer                  5,133
Sample input            4,840
Regressor               4,345
Pair controls (4)       3,709
Microcode ROM           1,744
Sequencer               1,273
Other                   2,254
Total                   74,353
======================  =======

Each lane pair therefore takes 6,268 cells of lanes and 927 of pair control.

4 Not checked
=============

No hold repair, clock tree or routing was run. The slow corner alone was read.
