==========================================================
fp6: global routing congestion across the middle SRAM row
==========================================================

1 Purpose
=========

`make signoff` of commit 21a1d96 from a clean checkout stopped in global routing::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same RTL and flow were built again here with `make route NUM_CORES=8` to find the cause, and
three floorplan trials were run from its synthesis with `make route NUM_CORES=4`, each in a
checkout of its own. The fix was committed as 462f082.

2 Cause
=======

Placement repeated run mend2's figures (WNS -0.67 ns, TNS -11.30 ns, design area 2,139,269 um²).
Global routing then ran over 200 extra iterations in 1 h 40 min, disabled the non-default rule of
eight clock nets, and still left 3,228 congested gcells when it was stopped. Most of them lay over
banks K and W (y 465 to 602 um), each with the router's note::

    comment: capacity:0 usage:1 overflow:1

The middle row blocks Metal2 to Metal4, so a net that crosses it east of its west end must use the
40 um gap between K and W or go round the west end. The following table gives the cell area south of
the middle row and east of its west end, by unit, after global placement. Cells without a unit name
take the unit of the named cells that they drive.

=====================  ===================  ===================
Unit                   Lane channel at 52%  Lane channel at 68%
=====================  ===================  ===================
Regressor              70,333 um²           4,790 um²
Slicer                 56,085 um²           0
Lane pairs' controls   46,423 um²           0
Lanes 0 and 1          37,380 um²           0
Burst buffer control   12,236 um²           12,815 um²
Sample input           5,995 um²            11,376 um²
Others                 20,877 um²           2,850 um²
=====================  ===================  ===================

The RTL has 94,149 cells against 79,894 on the RTL of run clean14, and at the target density of 0.70
the placer spread the regressor, the slicer and parts of the lane pairs into the south channel. 689
nets then had pins on both sides of the middle row, every one east of its west end, against about
80 tracks a layer in the bank gap.

3 Trials
========

Each trial started from the same synthesis. The first two kept the floorplan and put a placement
blockage with a maximum density of 20% over the south channel east of the middle row's west end.
The third moved the middle row down so that the lane channel takes 68% of the core height and the
south channel keeps 93 um of rows, room for the sample input and the burst buffer control (their
cells south of the row took 18,231 um² at 52%).

==========================  =============  ==================  ====================
Figure                      Hard blockage  Soft blockage       Lane channel at 68%
==========================  =============  ==================  ====================
Nets across the middle row  118            118                 79
Detailed placement          DPL-0036       WNS -2.57 ns        WNS -0.49 ns,
                                           TNS -22.71 ns       TNS -18.55 ns
Global routing              not reached    stopped             0 overflow in 63 s,
                                                               WNS -0.11 ns,
                                                               TNS -2.48 ns
==========================  =============  ==================  ====================

The hard blockage stopped the detailed placer (DPL-0036), which places no cell in it. The soft one
read 1.9 ns worse than the base at detailed placement, and its run was stopped there; where its
displaced cells went was not measured. With the lower middle row the regressor, the slicer and the
lane pairs' controls lie in the lane channel. The global route's usage was 63% on Metal2 and 62% on Metal3, with no overflow on any layer.

The floorplan check of the trial's placement passes (lane channel 1,033.9 um, south channel 92.9 um,
73 sample pins between 130.1 and 223.0 um on the west edge), and `signoff run --early` on it passes
constrained, exceptions and sdc.

The following picture shows the placed database of the 68% floorplan as built by run clean15
(scripts/layout_dump.tcl and scripts/layout_picture.py): SRAMs in blue, lane slices in red, flops in
green, repair buffers in light blue, other cells in grey.

.. image:: ../doc/images/placed_fp6.png

4 Not done
==========

The trial's placement still misses the placement bar of -0.375 ns, and its TNS is higher than at
52%. The regressor's FTF and decision lines now lie in the lane channel, and the worst placement
paths were not grouped by unit for this record. Detailed routing of the trial and the clean build of
462f082 (run clean15) are recorded in their own runs.
