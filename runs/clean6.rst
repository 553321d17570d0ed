=====================================================
clean6: the flow from a clean checkout, then the ECO
=====================================================

1 Purpose
=========

Every routed figure so far came from run full2, which took run full1's placement (commit c3a781b)
through the grid, tree and route stages of a later commit. This run builds commit 762a5e5 from a
clean clone with an empty build folder: ``make finish NUM_CORES=8``, then the steps of ``make eco``
(each ECO pass with the stage of the commit named below), with the sign-off command and the
project's own checks on the results. The machine was shared with other runs throughout.

2 Flow to GDS
=============

=====================  ============  ==========================================================
Stage                  Time          Result
=====================  ============  ==========================================================
Synthesis              3 min 17 s    as full1 (RTL and synthesis settings unchanged)
Floorplan              1 min 58 s    grid, macros, rows
Placement              21 min 28 s   WNS -0.48 ns, TNS -6.24 ns (placement parasitics)
Clock tree             13 min 55 s   WNS -0.70 ns, TNS -28.6 ns before repair
Global route           36 min 35 s   overflow removed after 16 extra iterations; after repair
                                     WNS -0.39 ns, TNS -7.22 ns (816 endpoints repaired,
                                     12 left)
Detailed route         1 h 44 min    27,753 violations in the first iteration, 0 after the 8th;
                                     8 antenna violations, 9 diodes, rerouted to 0
Final report, GDS      11 min 43 s   WNS -1.98 ns, TNS -88.9 ns (nominal extraction)
=====================  ============  ==========================================================

The placement figure misses the bar of -0.375 ns that full1 met (-0.23 ns). Its worst path runs
from lane 0's ``result_magnitude`` to the regressor's ``ftf_q``, across the middle SRAM row, as in
full2's routed block; the grid of 04b8cfd is the only floorplan change since c3a781b, and the cause
of the difference was not traced. As in full2 (-0.39 ns at global routing, -1.71 ns routed), the
routed timing is far worse than the global-route estimate.

3 Sign-off of the routed base
=============================

The whole sign-off run but drc, on the routed database before the ECO stage, both corners extracted
by flow/extract.tcl, three threads (``-D variant=base``):

================================  ====================================================
Figure (sign-off)                 clean6 base
================================  ====================================================
Setup at slow                     -2.68 ns, 620 endpoints, TNS -282.5 ns; worst
                                  sequencer ``io_update_q[0]`` to
                                  ``bank_b_write_address_next[7]``
Recovery at slow                  -1.17 ns, 11 endpoints (core reset to pair W)
Hold                              -0.049 ns at typical, 3 endpoints (sequencer to the
                                  burst buffer's A_ADDR)
Slew at slow                      251 pins; worst regressor ``sample_q[7][17]/SCD``
                                  5.83 ns
Clock slew at typical             335.6 ps on 6 lane 1 ``result`` pins (limit 150)
Passing checks                    lock, design, size, structure, crossings, equiv,
                                  antenna, parasitics, corners, placement, grid,
                                  macros, lvs, constrained, exceptions, sdc, routing
================================  ====================================================

The project's own checks on the same database (``make -k FLOW_VARIANT=base own-checks``): scan
shift, four-state, utilization (52.16% at floorplan, 65.04% routed with fill), floorplan and slices
(0 of 1,130 flops moved) pass; the clock tree script fails on insertion, 2.737 ns against 2.7 ns
(latest ``u_core.u_lane_1.result[8]``), with skew 0.551 ns.

These figures are close to full2's (-2.38 ns over 540 endpoints, recovery -1.22 ns, clock slew
328 ps, insertion 2.724 ns), so the committed flow reproduces the routed block that the ECO stage
was developed on.

4 ECO
=====

Pass 1 ran the ECO stage of commit 85145b2 (detour buffers on failing setup paths) on the base
with eight threads, from 14:26 to 16:13 with the machine shared. Before its repair it read WNS
-2.679 ns, TNS -301.5 ns, hold -0.073 ns; it moved two lane 1 result clock leaves (one of them
from y 699 to 405 um, south of the middle row, where its four sinks stand), placed 26 detour
buffers, inserted 22 buffers in 151 nets for slew and capacitance, resized 130 cells for setup
(estimate -0.211 ns) and inserted 65 hold buffers; 717 nets were routed again. Detailed routing
went 8,860, 1,266, 1,100, 6 and 0 violations, and three antenna rounds (26 nets and 38 diodes,
then 1 and 1) left none. The flow's final report read WNS -0.58 ns and TNS -7.52 ns (nominal
extraction); design area 2,064,806 um².

Sign-off of pass 1 (``--only slack,electrical,clocks,antenna,routing``, both corners extracted
again, three threads):

================================  ===================  ===================
Figure (sign-off)                 eco4 (full2 pass 1)  clean6 pass 1
================================  ===================  ===================
Setup at slow                     -0.63 ns             -1.085 ns
Failing setup endpoints           62                   80
Setup TNS at slow                 -15.2 ns             -30.6 ns
Hold, recovery                    met                  met
Slew, capacitance at slow         18, 59 pins          18, 61 pins
Clock items                       all pass             all pass
Antenna, routing                  pass                 pass
================================  ===================  ===================

The worst path runs from the sequencer's ``clear_next_q[0]`` to bank W's ``read_address_q[1]``
through a nand2_2 driving 208 fF (slew 1.03 ns) and an a21oi_2 driving 175 fF (slew 1.14 ns);
sizing on the new extraction is what the second pass does. The worst slew is now bank K's
B_ADDR[6] (2.54 ns against 0.595 ns), with bank W's B_ADDR[0] (1.85 ns) next.

Pass 2 ran the stage of commit df1495a (which also buffers sinks over the slew limit) on pass 1's
database and extraction, from 16:15 to 17:23. Before its repair it read WNS -1.214 ns and TNS
-36.6 ns; it placed 16 detour buffers (among them bank W's B_ADDR[0] net, at the route's far point
at 794/262 um), resized 17 cells for setup (estimate +0.012 ns), found no hold violation and routed
78 nets again. Detailed routing went 2,400, 515, 495, 2 and 0 violations; two antenna rounds
(3 nets, 4 diodes) left none. The flow's final report read WNS -0.30 ns and TNS -2.78 ns; design
area 2,065,639 um². The GDS and both corners' extraction followed.

5 Sign-off after two passes
===========================

The whole sign-off run but drc on pass 2's database (``-D variant=eco``, eight threads), and
``make -k FLOW_VARIANT=eco own-checks``:

================================  ===================  ===================
Figure                            eco4                 clean6, two passes
================================  ===================  ===================
Setup at slow                     -0.63 ns             -0.581 ns
Failing setup endpoints           62                   54
Setup TNS at slow                 -15.2 ns             -12.83 ns
Hold, recovery                    met                  met
Slew at slow                      18 pins              4 pins
Capacitance at slow               59 pins              55 pins
Clock items                       all pass             all pass
RTL check                         127 of 9,091         127 of 9,091
Insertion, skew (own script)      2.680, 0.490 ns      2.688, 0.500 ns
Scan shift, four-state, slices    pass                 pass
================================  ===================  ===================

Every check that passed on eco4 passed here too (lock, design, size, structure, crossings,
placement, equiv, parasitics, corners, antenna, exceptions, constrained, clocks, sdc, grid,
macros, routing), and LVS passes (11 of 11 items): 18 checks in all. The open checks are those of signoff/pending: bench, coverage,
mutants, gatesim, rtl, power and ir (the bench's failing runs), slack, electrical and goals.

The worst setup path is lane 0's ``result_magnitude[3]`` to the regressor's ``ftf_q[0]``, across
the middle SRAM row, as in eco5 and eco8. The slew repair of df1495a took bank W's B_ADDR[0] off
the list (1.85 ns in pass 1); the worst slew is now bank B's B_DIN[28] at 0.697 ns against
0.595 ns. On the routed base the RTL check had read 1,359 of 8,952 registers; on this database of
the same build it reads 127 of 9,091, as on eco4, so the base's figure was not a property of the
clean build's synthesis; its cause was not traced.

6 Not checked
=============

DRC on the ECO database; the drc check on the base's GDS was started and had not reported when
this record was written. The second pass used a later stage than the first, so ``make eco`` at
df1495a (both passes with the slew criterion) has not been run as such.
