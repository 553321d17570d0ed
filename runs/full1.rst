===========================================
full1: first routed block and sign-off run
===========================================

1 Purpose
=========

``make signoff`` on a clean clone of commit c3a781b, at eight threads: the flow to GDS, the hand-off
views, the whole sign-off run in both modes and corners, and the project's own checks. It gives every
check its first figure.

2 Flow
======

The flow ran from synthesis to GDS in 2 h 17 min. The stage times are given in the following table.

======================  ============  ====================================================
Stage                   Time          Outcome
======================  ============  ====================================================
Synthesis               2 min 53 s    164,640 cells with ABC buffers (size check passes)
Floorplan               1 min 41 s    grid, macros, rows
Placement               17 min        WNS -0.23 ns, TNS -4.26 ns (placement parasitics)
Clock tree              8 min 12 s    setup repaired to +0.10 ns, 333 hold buffers
Global route            13 min 54 s   no overflow, WNS -3.79 ns, TNS -825 ns
Detailed route          1 h 20 min    0 violations, 12 antenna nets repaired and rerouted
Final report and GDS    7 min 43 s    WNS -6.70 ns, TNS -1,275 ns (nominal extraction)
======================  ============  ====================================================

3 Diagnosis
===========

Setup fell from -0.78 ns after the tree to -3.79 ns at global routing. For 717 nets the global route
guides, summed box by box, were at least 400 um longer than the spread of the net's pins, and for
345 at least 1,000 um longer. Most run
between the south channel and the lane channel at the K and W banks, where the middle SRAM row
blocks Metal2 to Metal4, so they go round the row's west end. One net of three pins spread over
200 um (``_055513_`` in the look-ahead run route2) was routed over 2,300 um with 0.5 pF. The placer
put about a third of the logic south of the middle row, including most of the regressor and the
bank pair controls, because the lane channel cannot hold it at the placement density of 0.70.

The sign-off timing report shows the same cause in the clock tree. The east-south tap's leaves
straddle the row: one leaf buffer drove 597 fF and took 1.14 ns, and the clocks of two chain
neighbours of the operand network arrived 1.88 ns apart, so their shift path missed hold by
1.28 ns::

    4   597.4484    0.1656    1.1376    3.1171 ^ clkbuf_leaf_2_clock_tap_east_south_net/X (sg13g2_buf_16)
                                       -1.2792   slack (VIOLATED)

Timing was not repaired after the tree in this flow, so nothing corrected the detours before
detailed routing.

4 Sign-off results
==================

The command's results are given in the following table.

============  =======  ============================================================================
Check         Result   Figure
============  =======  ============================================================================
lock          PASS
design        PASS
bench         OPEN     9 of 15 items, the six listed runs fail
coverage      OPEN     not judged while runs fail
mutants       OPEN     not judged while runs fail
gatesim       OPEN     10 of 22 items, the same six runs fail on both netlists
size          PASS     164,640 cells
equiv         PASS
rtl           OPEN     127 of 9,091 registers' next states differ (scalar unit recoding)
structure     PASS
crossings     PASS
placement     PASS
macros        PASS
grid          PASS
routing       PASS
antenna       PASS
parasitics    PASS
corners       PASS
constrained   PASS
exceptions    PASS
sdc           PASS
slack         FAIL     setup -8.18 ns (1,447 endpoints), hold -1.28 ns at slow, -1.00 ns at fast,
                       recovery -6.43 ns, output hold -0.17 ns at fast
electrical    FAIL     848 pins over the slew limit, 251 over capacitance, 27 over fanout at slow
clocks        FAIL     port skew 0.617 ns (limit 0.5), clock slew 292 ps at typical (limit 150)
power         ERROR    the workload run fails on the final netlist (timeslot overrun)
ir            ERROR    the same
lvs           PASS
drc           PASS     3 of 3 items after 3 h 6 min, main and extra rules, density not checked
goals         OPEN     no burst_cycles figure from a passing workload run
record        ERROR    runs/signoff.csv has no row yet (the run was made without --record)
============  =======  ============================================================================

5 Own checks
============

The project's own checks were run on the same build with ``make -k own-checks``, because the
sign-off command had not ended when this record was written. Their results are given in the
following table.

=================  =======  =====================================================================
Check              Result   Figure
=================  =======  =====================================================================
scan-shift         pass     8 chains, 8,785 flops, 2,452 shift cycles on the final netlist
four-state         pass     39,619 clk and 11,881 pclk samples, 0 unknown
utilization        pass     52.16% at floorplan, 64.61% routed with fill excluded
floorplan-final    pass     every target, on the routed database
slices             pass     0 of 1,130 sliced flops more than 10 um from their site
clock-tree         fail     insertion 5.225 ns, skew 2.967 ns (limits 2.7 ns and 0.6 ns)
=================  =======  =====================================================================

The clock tree check first passed here with 1.958 ns and 0.486 ns. It extracted the routed database
but never read the result into the timer, so the clock nets had no wire load. With the SPEF read
(commit 58081cc) it fails as above, in line with the 4.21 ns clock arrival in the sign-off hold
report.

6 Not checked
=============

The run ended with ``SIGNOFF FAIL nance_dfe (not signed off): 18 passed; failed: power, ir, slack,
clocks, electrical, record; open: bench, coverage, mutants, gatesim, rtl, goals``. DRC alone took
3 h 6 min, most of it in the extra rule sets; the kit's density rules were not run.

Power and IR drop were not measured by the command, because its workload run fails on the final
netlist. The flow's final report, with its default activity and every TopMetal1 strap fed, read a
worst drop of 6.12% on VDD (73.5 mV of 1.2 V, average 0.85 mV) and 38 mV on VSS at 0.276 W. That is
an estimate, not the specification's measurement, but it is over the 3% limit. On the database of
route2 the same analysis put the worst spots just above the burst buffers and in the lane channel,
among rows of clock balance buffers midway between two VDD straps, 37.8 um from the nearest via
stack. The ECO stage was not run on this database.
