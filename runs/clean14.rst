================================================================
clean14: make signoff of the main line from a clean checkout
================================================================

1 Purpose
=========

The first `make signoff` of the main line's RTL (the regressor index copy, commit 82202a4) and
flow (four ECO passes with the fanout buffer fix and the useful skew step, commit 1f30dbe) to run
to its end, at eight threads (``make signoff NUM_CORES=8``). Run clean13 built the same revision and
was lost with its machine in the second pass.

The clone was made at commit d11c946 and built the routed base and the first two passes. The machine
stopped during the third pass, and the build folder was kept. A clone of commit 698a9ee, whose RTL,
constraints and flow files are those of d11c946 (the commits between change the model, bench and
documents only), was then laid over the same build folder with its file dates set before the
build's, so that make resumed at the third pass. The first ECO pass's database reads the same
sign-off figures as clean13's first pass to the last digit, so the build repeats at this thread
count.

2 Routed base
=============

The base took 2 h 44 min from synthesis to the routed and filled database. Its flow figures are
those of runs dup1 and clean13:

=======================================  ======================
Figure (flow reports)                    clean14
=======================================  ======================
Routed base WNS, TNS (final report)      -1.27 ns, -47.11 ns
=======================================  ======================

The command's slack, electrical and clocks checks on the base (four jobs)::

    OPEN  slack        36 of 39 items passed, 420 s
          fail setup/func/slow_1p08V_125C: -2.0044 ns (at least 0), u_core.u_pair_w.regressor_index_q[0]$_DFF_P_/Q to u_core.u_pair_w.regressor_q[20]$_DFFE_PP_/D; 467 of 18091 endpoints miss, by 247.4 ns in all
          fail hold/func/fast_1p32V_m40C: -0.02379 ns (at least 0), u_input.save_sum[33]$_DFFE_PP_/Q to u_input.save_carry[32]$_DFFE_PP_/SCD; 3 of 17966 endpoints miss, by 0.04988 ns in all
    FAIL  electrical   6 of 19 items passed, 419 s
          fail slew/func/slow_1p08V_125C: 486 pins over; worst _283651_/B1 4.035 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 184 pins over; worst u_core.u_lane_3.operand[15]$_DFF_P_/Q 615 fF (at most 300)
    PASS  clocks       16 of 16 items passed, 633 s

3 ECO passes
============

Each pass was judged by the command's slack, electrical and clocks checks (four jobs). The flow
report's figures use the nominal extraction.

=======  ===========================  =============================  =================  =========
Pass     Steps                        Setup at sign-off              Slew, capacitance  Hold
                                                                     pins at slow
=======  ===========================  =============================  =================  =========
1        1 skew trim stage, 4 useful  -0.769 ns over 24 (TNS -6.84)  24, 4              +0.030 ns
         skew stages, 16 port, 132
         detour, 379 drive and 117
         hold buffers
2        3 useful skew stages, 5      -0.414 ns over 6 (TNS -2.32)   4, 0               +0.033 ns
         port, 21 detour, 31 drive
         and 60 hold buffers
3        2 useful skew stages (lane   -0.316 ns over 6 (TNS -1.75)   3, 0               +0.045 ns
         0's result tree), 1 detour
         buffer, 57 cells sized up,
         22 hold buffers
4        1 useful skew stage (lane    -0.342 ns over 6 (TNS -1.92)   3, 0               +0.045 ns
         1's north result tree), 7
         cells sized up, 4 hold
         buffers
=======  ===========================  =============================  =================  =========

The useful skew step has taken what it can: after the third pass lane 0's result tree and after
the fourth lane 1's northern one have no balance stage left at their top, and the failing
endpoints move between the two lanes. Every failing endpoint after the fourth pass runs from a
lane's result through the decision arithmetic to the regressor's FTF line south of the middle row.
The worst five pass one chain: place29035 at (1610, 964) um in the lane channel, two detour
buffers of the first pass at (163, 730) and (747, 333), then the sink at (1609, 386), 3,572 um
from pin to pin round the west end of the middle row for 580 um of height. The detour buffers had
been placed at the farthest point of the route they cut, which lay at the west core edge. The 40
um gap between banks K and W is a routing channel with room left: on this database 27 Metal2 and
47 Metal4 wires cross it at y = 500 um, of about 80 tracks a layer.

The slew pins left after the second to fourth passes are the burst buffers' A_DIN[10], A_DIN[53]
and A_DIN[5], 0.654, 0.634 and 0.611 ns against 0.595 ns, each driven by a buf_1 from placement
repair over 257, 288 and 236 um of wire inside the box of its pins, so the detour step skips them
("has no detour") and the repair, which sizes on its own estimates, left them.

4 Whole sign-off
================

After the GDS and the views, the whole sign-off run on the fourth pass's database took 2 h 41 min
(drc 9,491 s, main and extra rules, density not checked)::

    PASS  routing      6 of 6 items passed, 1377 s
    PASS  rtl          7 of 7 items passed, 1402 s
    PASS  lvs          11 of 11 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 9491 s
    FAIL  electrical   17 of 19 items passed, 365 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst u_burst_buffer.u_buf1.u_mem/A_DIN[10] 0.6543 ns (at most 0.5952), u_burst_buffer.u_buf0.u_mem/A_DIN[53] 0.6343 ns (at most 0.5952)
    OPEN  slack        38 of 39 items passed, 391 s
          fail setup/func/slow_1p08V_125C: -0.34177 ns (at least 0), u_core.u_lane_0.result_magnitude[11]$_DFF_P_/Q to u_core.u_regressor.ftf_q[0][11]$_DFF_P_/D; 6 of 18091 endpoints miss, by 1.92 ns in all
    figures: ... wire_length_um=5.5831e+06 period_ns=7.5 setup_slack_ns=-0.34177 hold_slack_ns=0.04452 ...
    SIGNOFF FAIL nance_dfe (not signed off): 20 passed; failed: electrical; open: bench, coverage, mutants, gatesim, power, ir, slack, goals, record; not applicable: frozen, rebuilt, levels, faults

The 20 checks that passed are lock, design, placement, size, structure, antenna, crossings, equiv,
grid, parasitics, corners, macros, constrained, exceptions, clocks, sdc, routing, rtl, lvs and drc.
The gate-level simulation ran the present bench on both netlists for the first time: 20 of 24
items pass, and only the workload and decisions runs fail, as on the RTL. The record check reads
wire length 5.583e6 um against eco4's 5.189e6 um.

The project's own checks all passed::

    scan_shift: PASS, 8 chains, 8798 flops, 2456 shift cycles
    four_state: PASS
    utilization: all targets met (52.18% at floorplan)
    check_floorplan: all targets met
    ok   insertion  2.687 ns, limit 2.700 ns
    ok   skew       0.493 ns, limit 0.600 ns
    Sliced flops: 1130, farthest moved 0.00 um

5 Not done
==========

No pass after the fourth ran on this block with the committed stage. The block misses setup by
0.342 ns and the slew limit on three pins, so it is not signed off, and runs/signoff.csv was not
renewed. Elapsed times of the base and the first two passes include other runs beside them on the
same machine.
