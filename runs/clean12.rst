=====================================================
clean12: clean build with the clock gates split
=====================================================

1 Purpose
=========

``make signoff NUM_CORES=8`` from a clean clone of commit 5843fe1. In the clean build of commit
6029bcd (run clean11) the tree step moved pair F's regressor gate across the middle SRAM row while
the trunk script had hung it on a south tap, and the routed tree read 3.294 ns of insertion and
1.150 ns of skew. Commit 5843fe1 changes the trunk script in two ways:

- A clock gate with registers both south of the middle row and in the lane channel is cloned. The
  copy takes the same enable and test inputs, the registers north of the row and a tap north of it;
  the original keeps the registers south of it and a south tap.
- Each clock gate takes its region and tap from the centroid of its registers, where the tree step
  moves it, instead of from its own placed position.

Before the clean build, the tree step ran on clean11's placed database at eight threads and then
global and detailed routing at six (run split1), to judge the change at the tree and on the routed
tree.

2 Tree step
===========

The trunk script's log on both runs::

    Clock gate u_core.u_pair_f.u_gate_regressor.u_cell split: 35 registers south of the middle row, 13 north
    Clock balance: 690 stages on 175 trees, target 2.336 ns, latest 2.399 ns

against 728 stages on 173 trees, target 2.365 ns and latest 2.472 ns in clean11. A query on both
tree databases for the tap that feeds each clock gate found 39 of clean11's 138 gates on another
tap in clean12, nearly all of them on the neighbouring tap of the same region; the reciprocal unit's
gate moved from the first west tap to the first south tap, where most of its registers lie (271
south of the middle row, 218 in the west strip). Pair F's regressor gate stands at (1412, 355) um
south of the row and its copy at (1377, 662) um north of it.

Split1 and clean12 gave the same tree and the same global route to the last figure, although the
routes ran at six and eight threads, and the same routed clock tree.

3 Stages
========

The stage times of clean12 are given in the following table (the ORFS logs' elapsed times). The
machine ran split1's routing and the clock tree checks beside it.

==========================  ===========  ============================================
Stage                       Time         Result
==========================  ===========  ============================================
Synthesis                   2 min 25 s
Floorplan                   1 min 32 s
Placement                   17 min 37 s
Clock tree                  9 min 4 s    690 stages, target 2.336 ns, latest 2.399 ns
Global route                17 min 47 s  WNS -0.069 ns, TNS -0.18 ns, hold +0.033 ns, no overflow
Detailed route              1 h 24 min   0 violations
Final report, GDS           8 min 27 s   WNS -2.74 ns, TNS -137.6 ns, hold -0.050 ns
                                         (flow report, nominal extraction)
==========================  ===========  ============================================

Global routing in clean11 read WNS -0.096 ns and TNS -0.66 ns, with the same placement.

4 Routed clock tree
===================

The clock tree check on the routed base (scripts/clock_tree.tcl, before any ECO pass) read the same
on split1's 5_route and clean12's 6_final databases::

    Clock pins           8464, 10 of them on SRAMs
    Earliest arrival     2.055 ns  u_input.op_y[3]$_DFFE_PP_/CLK
    Latest arrival       2.562 ns  u_core.u_pair_w.scalar_a[22]$_DFF_P_/CLK
    ok   insertion  2.562 ns, limit 2.700 ns
    ok   skew       0.506 ns, limit 0.600 ns

============================  ==================  ===============
Routed base                   Insertion (ns)      Skew (ns)
============================  ==================  ===============
fp3 (3e7e54c)                 2.926               0.753
trunk1 (6029bcd)              2.862               0.742
clean11 (6029bcd)             3.294               1.150
clean12 (5843fe1)             2.562               0.506
============================  ==================  ===============

This is the first routed base to meet both limits before the ECO stage. The first ECO pass's skew
trim read a latest clk pin of 2.690 ns (derated) and added no stage.

5 Sign-off of the routed base
=============================

The command's slack, electrical and clocks checks on the routed base (``-D variant=base``, four
jobs, before any ECO pass)::

    FAIL  slack        34 of 39 items passed, 315 s
          fail setup/func/slow_1p08V_125C: -3.6692 ns (at least 0), u_core.u_pair_b.network_index_q[0]$_DFFE_PP_/Q to u_core.u_pair_b.regressor_q[4]$_DFFE_PP_/D; 219 of 18057 endpoints miss, by 250.7 ns in all
          fail hold/func/fast_1p32V_m40C: -0.03765 ns (at least 0), u_core.u_bank_b.write_address_q[0]$_DFFE_PP_/Q to u_core.u_bank_b.u_sram.u_mem/B_ADDR[0]; 5 of 17932 endpoints miss, by 0.1057 ns in all
    FAIL  electrical   8 of 19 items passed, 314 s
          fail slew/func/slow_1p08V_125C: 529 pins over; worst _279412_/B1 4.847 ns (at most 2.507), _248436_/B1 4.821 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 178 pins over; worst place34197/X 579.4 fF (at most 300), place34291/X 577.9 fF (at most 300)
          fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_in[4], scan_in[5], scan_in[6] and 7 more
    PASS  clocks       16 of 16 items passed, 490 s

fp3's routed base read -2.150 ns over 305 endpoints (TNS -171.1 ns). The worst path runs from pair
B's network index in the lane channel through the middle row to pair B's regressor south of it:
the flop's Q drives 338 fF, and the buf_2 after it 478 fF, on nets whose routes go round the row.
The ECO stage's first pass put a detour buffer on that net (``net36693 detours 807.8 um``), and 360
weak-driver buffers in all.

6 ECO passes
============

``make signoff`` went on to the ECO stage of commit 5843fe1 at eight threads. The first pass
(flow variant eco_1) started at the routed base at 17:59 by the build's clock and ended at 19:25,
three antenna rounds included. Its log::

    ECO: skew trim over 175 trees, 8464 clk pins, latest 2.690 ns
    ECO: 0 skew trim stages
    ECO: 185 drivers at 90% of their capacitance limit or more, besides the weak drivers
    ECO: 16 port buffers
    ECO: 360 drive buffers

and the repair after those buffers read -0.646 ns before sizing and +0.018 ns after it, on wire
load models for the nets that the pass changed. The command's slack, electrical and clocks checks
on the pass's database (``-D variant=eco_1``, four jobs, beside the second pass)::

    FAIL  slack        36 of 39 items passed, 281 s
          fail setup/func/slow_1p08V_125C: -1.2879 ns (at least 0), u_core.u_pair_f.network_index_q[0]$_DFFE_PP_/Q to u_core.u_pair_f.regressor_q[23]$_DFFE_PP_/D; 53 of 18057 endpoints miss, by 12.95 ns in all
          fail hold/func/fast_1p32V_m40C: -0.014705 ns (at least 0), u_input.high_sum[16]$_DFFE_PP_/Q to u_input.high_carry[4]$_DFFE_PP_/SCD; 2 of 17932 endpoints miss, by 0.02229 ns in all
    FAIL  electrical   13 of 19 items passed, 280 s
          fail slew/func/slow_1p08V_125C: 28 pins over; worst u_core.u_pair_w.regressor_hold_q[0]$_DFF_PN0_/SCD 2.871 ns (at most 2.507), _296242_/A0 2.87 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout39326/X 351.1 fF (at most 300), u_burst_buffer.u_buf0.u_mem/A_DOUT[16] 67.07 fF (at most 64)
    PASS  clocks       16 of 16 items passed, 469 s

The clock tree check on the same database read 2.619 ns of insertion and 0.508 ns of skew (latest
pin u_core.u_pair_w.regressor_q[8]).

fp3's first pass had reached -0.383 ns from a base at -2.150 ns. The worst path again runs from a
pair's network index in the lane channel to the pair's regressor south of the middle row: pair
F's ``network_index_q[0]``, sized up to sdfrbpq_2 by the pass, drives 495 fF with 1.56 ns of slew,
then a string of five buf_1 placement buffers. The second pass's weak-driver step gave that Q a
buf_8 (``eco_drive_360 takes its 5 loads``), 49 such buffers and 18 detour buffers in all.

The command's equiv and rtl checks on the first pass's database (``--only equiv,rtl``, four jobs),
the first routed database of the reciprocal register change and the first with a cloned clock
gate::

    PASS  equiv        6 of 6 items passed, 54 s
    PASS  rtl          7 of 7 items passed, 530 s
          note: not a full proof: 41 of 28938 compare points rest on 20000 random cycles (u_core.u_lane_0.result_magnitude[16], u_core.u_lane_1.result_magnitude[16], u_core.u_scalar.immediate1_q[10] and 38 more)
          note: always X in the RTL's random cycles, so not compared there: u_core.u_bank_w.u_sram.u_mem/B_DIN[0], u_core.u_bank_w.u_sram.u_mem/B_DIN[16]

Both compare in functional mode only (scan_en = 0, scan_mode = 0), as the configuration's
inserted-scan entry sets.

The second pass (eco_2) ended at about 20:25 by the build's clock. Its log::

    ECO: skew trim over 175 trees, 8464 clk pins, latest 2.750 ns
    ECO: 0 skew trim stages
    ECO: 2 port buffers
    ECO: 18 detour buffers
    ECO: 49 drive buffers

The command's checks on its database (``-D variant=eco_2``, four jobs, beside the third pass)::

    FAIL  electrical   17 of 19 items passed, 379 s
          fail slew/func/slow_1p08V_125C: 4 pins over; worst _301654_/B 2.543 ns (at most 2.507), _300804_/B 2.542 ns (at most 2.507)
    FAIL  slack        38 of 39 items passed, 379 s
          fail setup/func/slow_1p08V_125C: -0.61369 ns (at least 0), u_core.u_pair_b.network_index_q[0]$_DFFE_PP_/Q to u_core.u_pair_b.regressor_q[26]$_DFFE_PP_/D; 39 of 18057 endpoints miss, by 9.545 ns in all

Hold is met at every corner and mode. The clock tree check read 2.634 ns of insertion and 0.525 ns
of skew.

On the worst path pair B's network index now has its drive and detour buffers, but the path also
runs through ``fanout39394``, an sg13g2_dlygate4sd3_1 with eight loads (185 fF), 1.45 ns of the
path's 7.1 ns. A query on the three databases found that every fanout buffer that repair_design
inserted in the ECO passes is that delay cell: 12 after the first pass and 23 after the second,
none on the base. The stage bars buf_1 and buf_2 from repair_design, which then takes the delay
cell, a buffer by function, as its smallest buffer. The fix (bar the delay cells there too, free them
for the hold repair, and make an earlier pass's delay-cell fanout buffers buf_4) is commit 99df824,
off the main line until it has run in a pass. The third pass was still running with the
stage of commit 5843fe1 when this was written.

7 Third pass, and the fanout buffer fix
=======================================

The build was stopped during the third pass when a working session ended, and ``make signoff
NUM_CORES=8`` in the same clone resumed it at that pass (the passes are file targets), with the
stage of commit 5843fe1. Its log::

    ECO: skew trim over 175 trees, 8464 clk pins, latest 2.766 ns
    ECO: clock_trim_0 at the top of clock_balance_2/A (233 pins, 2.214 to 2.375 ns)
    ECO: 1 skew trim stages
    ECO: 0 port buffers
    ECO: 1 detour buffers

and the flow's final report read -0.25 ns of setup, TNS -1.24 ns (nominal extraction). The whole
sign-off run of ``make signoff`` judged this database (section 8); its slack check read::

    FAIL  slack        38 of 39 items passed, 454 s
          fail setup/func/slow_1p08V_125C: -0.49836 ns (at least 0), u_core.u_sequencer.clear_next_q[1]$_DFF_PN0_/Q to u_core.u_bank_b.read_address_q[4]$_DFFE_PP_/D; 23 of 18057 endpoints miss, by 6.093 ns in all

Hold was met (worst +0.040 ns at fast). Of the 23 endpoints, 18 run from the sequencer's
``clear_next_q`` to the four banks' read address registers and pair B's network region, and 5
from lane 1's result to the regressor's FTF line. The pairs' network index paths of the first two
passes are met.

The fix of section 6 ran as a pass of its own (run fix3): the ECO stage of commit 99df824 on the
second pass's database and its parasitics, at six threads beside the third pass, so from the same
input as the third pass. Its log::

    ECO: 18 drive buffers
    ECO: 23 fanout delay cells made buf_4

The flow's final report read +0.06 ns and TNS 0. The command's slack, electrical and clocks checks
on its database (four jobs)::

    PASS  electrical   19 of 19 items passed, 477 s
    FAIL  slack        38 of 39 items passed, 478 s
          fail setup/func/slow_1p08V_125C: -0.22489 ns (at least 0), u_core.u_lane_1.result_magnitude[0]$_DFF_P_/Q to u_core.u_regressor.ftf_q[0][14]$_DFF_P_/D; 5 of 18057 endpoints miss, by 1.112 ns in all
    PASS  clocks       16 of 16 items passed, 760 s

Hold was met at every corner and mode (worst +0.041 ns at fast), and the clock tree check read
2.632 ns of insertion and 0.451 ns of skew. The five endpoints are lane 1's result through the
decision point's arithmetic to bits of the FTF line's newest entry south of the middle row, with
two detour buffers (0.84 ns) on the crossing. Against the third pass from the same input the fix
took setup from -0.498 ns over 23 endpoints to -0.225 ns over 5 and removed the sequencer paths;
the two passes ran at different thread counts (eight and six), so they are not an exact pair.
The fix is on the main line as the cherry-pick of 99df824.

8 Whole sign-off run and the project's own checks
=================================================

After the third pass ``make signoff`` wrote the views of the ECO database (SPEF, slow and fast
Liberty, one corner a session, and the LEF), ran the command over every check
(``signoff run signoff/nance_dfe.toml -D variant=eco``, both modes, three corners, the command's
default jobs) and then the project's own checks. The command's checks, in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    OPEN  coverage     1 of 2 items passed, 68 s
    OPEN  bench        9 of 15 items passed, 69 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  placement    3 of 3 items passed, 97 s
    OPEN  mutants      0 of 1 items passed, 108 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 193 s
    PASS  crossings    8 of 8 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  grid         7 of 7 items passed, 345 s
    PASS  macros       11 of 11 items passed, 372 s
    PASS  electrical   19 of 19 items passed, 431 s
    PASS  parasitics   3 of 3 items passed, 435 s
    FAIL  slack        38 of 39 items passed, 454 s
    PASS  corners      12 of 12 items passed, 470 s
    PASS  exceptions   3 of 3 items passed, 799 s
    PASS  constrained  19 of 19 items passed, 800 s
    PASS  clocks       16 of 16 items passed, 800 s
    OPEN  gatesim      10 of 22 items passed, 813 s
    PASS  sdc          21 of 21 items passed, 816 s
    OPEN  power        0 of 1 items passed, 820 s
    OPEN  ir           0 of 1 items passed, 820 s
    PASS  routing      6 of 6 items passed, 1585 s
    PASS  rtl          7 of 7 items passed, 1628 s
    PASS  lvs          11 of 11 items passed, 1970 s
    PASS  drc          3 of 3 items passed, 10212 s
    OPEN  goals        0 of 1 items passed, 0 s
    FAIL  record       14 of 15 items passed, 0 s
          fail wire_length_um: 5.3977e+06, recorded as 5.1893e+06 (within 1.04e+05)
    SIGNOFF FAIL nance_dfe (not signed off): 21 passed; failed: slack, record; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults

The slack failure is the third pass's setup (section 7). The record check compared a whole run with
runs/signoff.csv for the first time: that file holds eco4's figures, from the floorplan before the
lane channel was widened, and the wire length is 4.0% longer now. The open checks are the pending
rows of the bench (six runs fail on the 2% decision limit, the workload run also on its timeslot),
and coverage, mutants, gatesim, power, IR drop and the burst-cycle goal, which wait on those runs.
drc passed on the GDS (main and extra rules; density not checked) and LVS on the netlist, as on
fp3's. Both new misses, slack and record, are listed in signoff/pending with their figures.

The project's own checks on the same database::

    scan_shift: PASS, 8 chains, 8782 flops, 2452 shift cycles
    four_state: 39619 clk and 11881 pclk samples, 392 words accepted, 116 decisions, 0 unknown
    four_state: PASS
    utilization: all targets met (52.16% of the routed core, outline 2183.52 x 1451.52 um, aspect 1.504)
    FAIL clock_gates            139 sg13g2_slgcp_1 placed, 138 at floorplan
    check_floorplan: 1 targets missed
    ok   insertion  2.632 ns, limit 2.700 ns
    ok   skew       0.451 ns, limit 0.600 ns
    ok   0 flops (0.00%) more than 10 um from their site, limit 2.0%

The floorplan check's clock gate count failed on the copy that the trunk script makes of pair F's
regressor gate (``u_core.u_pair_f.u_gate_regressor.u_cell_north``), which the check predated. The
check now counts a copy named after a floorplan gate with the suffix ``_north`` as that gate and
still fails on a gate lost or of unknown origin (commit 09af3b2). Run again on this database it
reads ``ok clock_gates 139 sg13g2_slgcp_1 placed: 138 of 138 from the floorplan, 1 trunk copies``,
and on a copy of the database with one stray clock gate added it fails (``1 others
u_core.stray_gate``).

The whole build took, by the file times of its results, 2 h 21 min to the routed base and GDS;
the passes ended at 19:20, 20:14 and 21:56 (the third restarted at 21:06 in a new session, with
the base's and the second pass's views extracted between passes); the third pass's GDS and views
were written by 22:09, the sign-off run ended at 00:59 (2 h 50 min, its drc check alone 10,212 s)
and the own checks at 01:10.
The layout picture in the README is this database (scripts/layout_dump.tcl and
scripts/layout_picture.py).

9 Further passes from fix3
==========================

Two more passes ran from fix3's database, each on the previous pass's database and parasitics at
four threads, to see whether the fanout buffer fix converges on clean12's block.

- fix4, the stage of commit 99df824: the pass opened at -0.313 ns on fix3's parasitics, its setup
  repair ended at +0.001 ns (86 cells resized), and the flow's final report read +0.16 ns. At
  sign-off: setup -0.118 ns over the same 5 endpoints (TNS -0.58 ns), hold +0.047 ns at fast,
  electrical and clocks pass; clock tree 2.631 ns and 0.450 ns.
- fix5, the same stage with the setup repair aimed 0.2 ns past zero (commit 1bbe550, off the main
  line): the repair ended at +0.181 ns (131 cells resized) and the final report read +0.13 ns, but
  the sign-off read -0.151 ns over 5 endpoints (TNS -0.665 ns), now from lane 1's
  ``result_magnitude[7]``; hold +0.048 ns, electrical and clocks pass.

The margin did not help: each pass resizes the arithmetic between lane 1's result and the FTF
line, and the routed crossing of the middle row (placement and detour buffers, about 1.3 ns of the
path) reads 0.1 to 0.3 ns worse than the repair's estimate whatever the target. The margin commit
stays off the main line. The path runs from lane 1's result through the decision point's
arithmetic and across the middle row into the FTF line in one cycle, so it is a matter of the
schedule or the floorplan more than of sizing; where its cells lie was not measured.
