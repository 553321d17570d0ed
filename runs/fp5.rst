======================================================
fp5: lane channel at 58% with bank K moved west
======================================================

1 Purpose
=========

The trial of run fp4 with bank K also moved 300 um west of its place under bank F (x 447.46 to
1,150.29 um), which opens a 340 um gap in the middle row between banks K and W for routes from the
lane channel to the south channel. It used commit 3893f92 with those changes in flow/floorplan.tcl
and the slice fix of commit 3e7e54c, from synthesis through placement at four threads, beside runs
fp3 and fp4.

2 Findings
==========

The detailed placement report read::

    worst slack max -0.38

with TNS -7.27 ns. The worst path is lane 0's ``result_magnitude[3]`` to the regressor's
``ftf_q[0][8]``. South of the middle row lie 13% of the cells without a unit name, 0 to 2% of each
lane pair's own cells, 7% of the reciprocal unit and 71% of the regressor.

3 Decision
==========

WNS is better than in clean6 but TNS is worse, and both are worse than in run fp3. Moving bank K
would also need a new floorplan check, since the check holds bank K under bank F. The run was
stopped in the clock tree stage and the change was not adopted.
