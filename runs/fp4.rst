===================================================
fp4: lane channel at 58% of the core height
===================================================

1 Purpose
=========

A floorplan trial against the worst paths of run clean6, which ran from the lane channel across the
middle SRAM row to logic that the placer had put south of it (lane 0's ``result_magnitude`` to the
regressor's ``ftf_q``, pair K's operand select to lane 2). The trial lowers the middle row by giving
the lane channel 58% of the core height instead of 44%, so that the south channel shrinks and the
logic has less room south of the row. It used commit 3893f92 with that one change in
flow/floorplan.tcl and the slice fix of commit 3e7e54c (a register's rows step from one snapped base
row), from synthesis through placement at four threads, beside runs fp3 and fp5 on the same machine.

2 Findings
==========

The middle row stands at y 347.76 to 484.73 um, the lane channel is 841 um and the south channel
218 um. The detailed placement report read::

    worst slack max -0.50

with TNS -7.78 ns (placement parasitics). The worst path is lane 0's ``result_magnitude[11]`` to the
regressor's ``ftf_q[0][27]``. The share of each unit's cells placed south of the middle row, read
off the detailed placement database with a short OpenROAD query, is 15% of the cells without a unit
name, 0 to 8% of each lane pair's own cells, 23% of the reciprocal unit and 77% of the regressor.

3 Decision
==========

Less logic lies south of the row than in clean6, but the taller lane channel lengthens the paths
between the north and middle rows, and the regressor still sits mostly south of the row. WNS and TNS
are both worse than in clean6 (-0.48 ns, -6.24 ns) and than in run fp3 (-0.31 ns, -1.61 ns), so the
run was stopped in the clock tree stage and the change was not adopted.
