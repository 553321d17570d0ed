=============================================
full2: clock taps by region and a denser grid
=============================================

1 Purpose
=========

The first routed block with the clock trunk and taps of run tree1, the balance fix of commit 8b4c81d
and TopMetal1 straps at 37.8 um (commit 04b8cfd). Synthesis and the floorplan up to the tap cells are
those of run full1 (commit c3a781b, whose RTL and flow inputs are unchanged since), and the grid,
placement, tree, route and finish stages were run again at eight threads. The sign-off command then
judged it at commit 5979b33 with every check but drc, writing runs/signoff.csv (``--record``), and
``make own-checks`` ran the project's checks.

2 Clock tree
============

In the first attempt the balance step took the tap's macro tree, which holds clock gates and the burst
buffer SRAM, for a register tree, because the timer lists that SRAM's clock pin among the register
clock pins. It put six stages in front of 15 clock gates whose trees were already balanced::

    Clock balance: 514 stages on 173 trees, target 2.366 ns, latest 2.978 ns

That run was stopped at global routing, the fix was committed as 8b4c81d, and the tree was built
again from the same placement::

    Clock fanout: 46 buffers added to hold every clock net to 8 loads
    Clock balance: 726 stages on 173 trees, target 2.366 ns, latest 2.429 ns

On the routed block scripts/clock_tree.tcl read::

    Earliest arrival     2.192 ns  u_input.in_data[30]$_DFFE_PP_/CLK
    Latest arrival       2.724 ns  u_core.u_lane_1.result[8]$_DFF_P_/CLK
    FAIL insertion  2.724 ns, limit 2.700 ns
    ok   skew       0.533 ns, limit 0.600 ns

3 Results
=========

The route stage took 1 h 53 min with the machine shared (detailed routing 27,533 violations after
the first iteration, 0 after the eighth, then 13 antenna nets repaired and routed clean again). The
following table compares the sign-off figures with run full1 and with run grt1, which had the
quadrant taps and the same repair at global routing.

================================  ===============  ===============  ===============
Figure                            full1            grt1             full2
================================  ===============  ===============  ===============
Setup at slow (sign-off)          -8.18 ns         -3.24 ns         -2.38 ns
Failing setup endpoints           1,447            733              540
Setup TNS at slow                 -2,046 ns        -476.5 ns        -255 ns
Recovery at slow                  -6.43 ns         met              -1.22 ns
Hold at slow / fast               -1.28 / -1.00    -0.04 / -0.52    met / -0.09
Slew, capacitance at slow         848, 251 pins    233, 113 pins    236, 117 pins
Fanout                            27 pins          27 pins          met
Port skew at slow                 0.617 ns         0.626 ns         met
Clock slew at typical             292 ps           279 ps           328 ps (6 pins)
Insertion, skew (own check)       5.225 / 2.967    5.327 / 3.062    2.724 / 0.533
Global route WNS, TNS (report)    -3.79, -825      -0.58, -18.6     -0.39, -7.22
Routed WNS, TNS (report)          -6.70, -1275     -2.36, -170      -1.71, -96.1
VDD drop, flow analysis           6.12%            6.15%            3.9% (report)
================================  ===============  ===============  ===============

The command ended with::

    SIGNOFF FAIL nance_dfe (not signed off): 17 passed; failed: record; open: bench, coverage,
    mutants, gatesim, rtl, power, ir, slack, clocks, electrical, goals; ... not run: drc

Routing, antenna and LVS pass on this block. The record check failed only because its pending row had
nothing left to cover once the run wrote runs/signoff.csv, so the row was removed.

The worst setup path runs from the sequencer in the west strip to the bank B write address at the
northeast corner, and the worst recovery miss runs from the core reset synchronizer to a pair W
product register, so both come back to the floorplan (review finding L1). The 6 pins of clock slew are lane 1 result registers
under one leaf, and the latest register is among them.

The flow's drop analysis of the final database, with default activity at the slow corner and every
strap fed, reads 53.7 mV (5.0%) on VDD and 10.8 mV (1.0%) on VSS. The VDD figure comes from 47 nodes
on two rails within 50 um of the east core edge (y 922 to 945 um); everywhere else the drop is under
2%. The cause was not found in this run. The final report gives 46.9 mV at its own corner.

The project's own checks passed apart from the clock tree: scan shift (8 chains, 8,785 flops),
four-state (0 unknown), utilization (65.04% routed), floorplan and slices (0 of 1,130 sliced flops
moved).

4 Not checked
=============

The command's power and IR checks cannot run while the workload run fails on its timeslot overrun.

5 Later checks on this block
============================

The sign-off command's drc check ran alone on this GDS in a later session (``--only drc``, commit
5979b33 configuration) and passed, the first DRC of the TopMetal1 grid at 37.8 um::

    PASS  drc          3 of 3 items passed, 10910 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The ECO stage on this block is recorded as runs eco3 and eco4.
