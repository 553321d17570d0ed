==============================================
place3: placement of the aligned RTL in the CI
==============================================

1 Purpose
=========

The flow of the test command on commit 0327d32, after the RTL was aligned with the generated program
(kept per-entry accumulators, every pair reading the regressor, five-entry decision line, 24 float
registers, the block-exponent adjust) and after two fixes to the slice script.

2 Findings
==========

The first two attempts stopped in placement. The kept accumulator now drives the lane's accumulator
port and takes its name, so the slice table matched two registers::

    Error: global_place_skip_io.tcl, 4 u_lane_0 has 2 registers named accumulator(_q)?

Once the table named accumulator_q, the last bits of the 160-bit feedback register were placed past
the end of their rows, and a first clamp then laid bit 39 of each lane register onto bit 36::

    [WARNING DPL-0004] Placed in rows check failed (2).
     u_core.u_regressor.decision_q\[0\]\[158\]$_SDFF_PP0_
    [ERROR DPL-0033] detailed placement checks failed.

Flop centres now stay half a flop inside the span and snap down, and the row count leaves a site
between flops of one row, which placed all 1,130 sliced flops legally.

3 Results
=========

The following table compares this run with trial2.

==========================  ===============  ===============
Figure                      trial2           place3
==========================  ===============  ===============
Sliced flops                not recorded     1,130
Cell area after repair      1,827,691 um²    1,915,339 um²
Utilization after repair    61%              61%
WNS at slow, placed         -1.86 ns         -2.93 ns
TNS at slow, placed         -1,537 ns        -2,692 ns
==========================  ===============  ===============

4 Not checked
=============

The failing paths of this run were not yet grouped by unit, so the share of the new logic in the
larger miss is not known. No hold repair, clock tree or routing was run.
