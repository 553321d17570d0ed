=====================================================
dup1: a copy of the network index for the regressor
=====================================================

1 Purpose
=========

In clean12 the worst paths of the routed base and of the first two ECO passes ran from a pair's
``network_index_q`` to the pair's ``regressor_q``: 64 of the base's 219 failing endpoints, 18 of
53 after the first pass and 25 of 39 after the second (runs/clean12.rst). The index register
drives both the pair's bank addresses in the lane channel and the decode of the regressor's read
port south of the middle SRAM row, whose tree fans out to every entry of the port's multiplexer.
The placer put the index flops on either side of the row (pair B's between y = 408 and 752 um on
clean12's global route database, pairs K and W south of it), so one of the two load groups was
always across the row, and the worst paths crossed it before the decode tree.

Commit 0cad493 gives the regressor port a copy of the index (``regressor_index_q`` in
rtl/dfe_pair_control.sv). The copy takes the original's next value in every cycle, so synthesis
keeps it apart, and ``scripts/regressor_copy.sh`` proves it equal to the original while an
operation is active (and fails on a copy that steps by two). A copy of the line bit
``regressor_line_q`` was tried first and dropped: synthesis merged it with the original, in pairs
F and K one way and in B and W the other, which would leave the RTL check registers without a
partner, and no failing path started there.

The run builds the change from an empty build folder at eight threads, beside clean12's sign-off
run and the fix3 to fix5 passes: synthesis to global routing first (``make cts`` and the global
route target of the flow, commit 0cad493), then ``make signoff NUM_CORES=8`` with the fanout
buffer fix (commit b6f9d3e, the cherry-pick of 99df824) and the ECO setup margin (commit 1bbe550)
on top; neither changes a stage before the ECO passes. The margin did not help in run fix5 and is
not on the main line, so this run's ECO passes differ from the main line's by it; its stages up to
the routed base are those of the main line's RTL change (commit 82202a4, the cherry-pick of
0cad493).

2 Checks of the change
======================

- The bench (``signoff run --only lock,design,bench,coverage``) printed the same as on the main
  line: lock and design pass, 9 of 15 bench items, the same six runs failing with the same
  figures (243 decision differences), and no assertion failed in any run; the copy's assertion is
  compiled into the bench (four pairs).
- equiv and rtl pass on the floorplan database of the change (``-D variant`` on a folder whose
  6_final.odb is 2_1_floorplan.odb, three jobs): 6 of 6 and 7 of 7 items, 41 of 28,986 compare
  points on random cycles as before.
- ``make regressor-copy``: the proof passes by induction at length 2 and the mutant fails.

3 Placement and global routing
==============================

Synthesis kept the four copy flops of every pair. On the global route database the copies lie
south of the middle row beside the regressor (centroids at y = 366 to 386 um, the regressor's
``regressor_q`` at 370 to 395 um, the row from 435 to 572 um) and the originals north of it in
the lane channel (y = 601 to 786 um).

=======================================  ======================  ======================
Figure (flow reports)                    clean12                 dup1
=======================================  ======================  ======================
Detailed placement WNS, TNS              -0.51 ns, -12.05 ns     -0.65 ns, -16.49 ns
Tree: stages, target, latest             690, 2.336, 2.399 ns    687, 2.331, 2.396 ns
Global routing WNS, TNS                  -0.07 ns, -0.18 ns      -0.16 ns, -1.52 ns
Global routing overflow                  0                       0
Detailed routing violations              0                       0
Routed base WNS, TNS (final report)      -2.74 ns, -137.58 ns    -1.27 ns, -47.11 ns
=======================================  ======================  ======================

The worst path at global routing is inside the scalar unit (``row_a_r2_q``), not on the regressor.
The tree step split three gates across the middle row here (pairs W and B's regressor gates, lane
1's result gate) against one in clean12 (pair F's).

4 Sign-off of the routed base
=============================

The command's slack, electrical and clocks checks on the routed base (four jobs)::

    FAIL  slack        36 of 39 items passed, 311 s
          fail setup/func/slow_1p08V_125C: -2.0044 ns (at least 0), u_core.u_pair_w.regressor_index_q[0]$_DFF_P_/Q to u_core.u_pair_w.regressor_q[20]$_DFFE_PP_/D; 467 of 18091 endpoints miss, by 247.4 ns in all
          fail hold/func/fast_1p32V_m40C: -0.02379 ns (at least 0), u_input.save_sum[33]$_DFFE_PP_/Q to u_input.save_carry[32]$_DFFE_PP_/SCD; 3 of 17966 endpoints miss, by 0.04988 ns in all
    FAIL  electrical   6 of 19 items passed, 310 s
          fail slew/func/slow_1p08V_125C: 486 pins over; worst _283651_/B1 4.035 ns (at most 2.507), _283597_/A2 3.988 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 184 pins over; worst u_core.u_lane_3.operand[15]$_DFF_P_/Q 615 fF (at most 300), u_core.u_pair_w.regressor_q[15]$_DFFE_PP_/Q 605.1 fF (at most 300)
    PASS  clocks       16 of 16 items passed, 542 s

clean12's base read -3.669 ns over 219 endpoints (TNS -250.7 ns) and 529 slew pins at slow. The
clock tree check read 2.643 ns of insertion and 0.574 ns of skew (clean12's base: 2.562 ns and
0.506 ns).

Of the 467 endpoints, 328 run from the sequencer's ``clear`` to the regressor's sample and FTF
lines (8 in clean12's base) and 32 from pair W's index copy to its regressor. On that path the
copy's Q drives 451 fF with 2.82 ns of slew and the nor2_1 after it 157 fF: the copy sits beside
the regressor, but its net was not buffered for the routed load, which is the ECO stage's
weak-driver and capacitance repair. The clear flop lies in the lane channel in both runs, at
x = 737 um here and 1,052 um in clean12.

5 First ECO pass
================

``make signoff`` went on to the first ECO pass (the stage with the fanout buffer fix and the 0.2 ns
setup margin). Its log::

    ECO: skew trim over 177 trees, 8480 clk pins, latest 2.775 ns
    ECO: clock_trim_0 at the top of u_core.u_recip.u_gate.u_cell/GCLK (489 pins, 2.172 to 2.414 ns)
    ECO: 202 drivers at 90% of their capacitance limit or more, besides the weak drivers

and the setup repair opened at -1.999 ns (TNS -252.1 ns) and ended at +0.204 ns on estimates. The
command's slack, electrical and clocks checks on the pass's database (four jobs)::

    FAIL  electrical   7 of 19 items passed, 358 s
          fail slew/func/slow_1p08V_125C: 30 pins over; worst u_core.u_lane_1.u_gate_result.u_cell_north/GATE 3.78 ns (at most 2.507), _249597_/B_N 3.773 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place32303/X 409.6 fF (at most 300), u_burst_buffer.u_buf0.u_mem/A_DOUT[34] 70.56 fF (at most 64)
    FAIL  slack        38 of 39 items passed, 359 s
          fail setup/func/slow_1p08V_125C: -0.8394 ns (at least 0), u_core.u_pair_k.active_q$_DFF_PN0_/Q to u_core.u_pair_k.u_gate_regressor.u_cell/GATE; 9 of 18091 endpoints miss, by 3.718 ns in all
    PASS  clocks       16 of 16 items passed, 550 s

Hold is met (+0.025 ns at fast). The clock tree check read 2.671 ns of insertion and 0.479 ns of
skew. The nine endpoints: pair K's ``active_q`` to its regressor clock gate's enable (-0.839 ns),
seven bits of the FTF line from lane 0's result (-0.32 to -0.66 ns) and one sequencer ROM address
bit (-0.021 ns). No path starts at a network index or its copy.

clean12's first pass, from its own base and with the stage of commit 5843fe1, read -1.288 ns over
53 endpoints (TNS -12.95 ns), 18 of them from the network index registers, with 28 slew and 2
capacitance pins at slow and a clock tree of 2.619 ns and 0.508 ns. The comparison is not a clean
one: dup1's pass also has the fanout buffer fix and the margin, and the two bases differ in
placement. The second and third passes were running when this was written.

6 End of the run
================

dup1's ``make signoff`` stopped with the session during its second pass's detailed routing, and
was not resumed: its ECO passes carry the 0.2 ns margin, which the main line does not, and run
clean13 builds the same RTL from a clean checkout with the main line's stage (its routed base is
identical to dup1's, runs/clean13.rst). The second pass's log shows that it gave ``place32303``
a drive buffer (2.588 ns of slew on the first pass's parasitics).
