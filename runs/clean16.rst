======================================================
clean16: make signoff of the lower middle row
======================================================

1 Purpose
=========

``make signoff NUM_CORES=12`` of commit 1d6316d from a clean clone and an empty build folder, with
an empty HOME. The RTL, constraints and flow are those of commit 462f082 (the lane channel at 68% of
the core height); the commits after it change documents and pictures only. Run clean15 built the
same revision at eight threads and was lost with its machine in detailed routing.

2 Routed base
=============

The following table gives the stages of the base, with the time at which each database was
written, counted from the start.

======================  ============  ===================================================
Stage                   Written at    Flow report
======================  ============  ===================================================
Synthesis               1 min
Floorplan               2 min
Placement               14 min        WNS -0.49 ns, TNS -18.55 ns
Clock tree              21 min        813 balance stages on 184 trees, target 2.480 ns
Global routing          32 min        0 overflow, WNS -0.11 ns, TNS -2.48 ns, design
                                      area 2,272,792 um²
Detailed routing        70 min        0 violations after 38 min of routing
GDS                     78 min        WNS -0.34 ns, TNS -1.69 ns (final report, nominal
                                      extraction)
======================  ============  ===================================================

The placement, tree and global route figures equal those of runs fp6 (four threads) and clean15
(eight threads). Global routing used 63% of Metal2, 62% of Metal3, 28% of Metal4 and 26% of
Metal5, with no overflow on any layer.

The command's slack, electrical and clocks checks on the routed base (three jobs)::

    OPEN  slack        32 of 39 items passed, 288 s
          fail setup/func/slow_1p08V_125C: -0.95689 ns (at least 0), u_core.u_pair_k.regressor_index_q[0]$_DFF_P_/Q to u_core.u_pair_k.regressor_q[18]$_DFFE_PP_/D; 128 of 19546 endpoints miss, by 26.78 ns in all
          fail hold/func/fast_1p32V_m40C: -0.04669 ns (at least 0), u_core.u_bank_f.b_address_q[3]$_DFFE_PP_/Q to u_core.u_bank_f.u_sram.u_mem/B_ADDR[3]; 18 of 19421 endpoints miss, by 0.3145 ns in all
    OPEN  electrical   10 of 19 items passed, 288 s
          fail slew/func/slow_1p08V_125C: 18 pins over; worst _283934_/A 2.973 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 19 pins over; worst u_burst_buffer.capture1[49]$_DFF_P_/Q 415.5 fF (at most 300)
    PASS  clocks       16 of 16 items passed, 581 s

Hold also missed at slow and typical by up to 0.025 ns on one to three endpoints (the input
block's write data to burst buffer 0's A_DIN[63]), in both modes. Against clean14's base on the
former floorplan (-2.004 ns over 467 endpoints, 486 slew and 184 capacitance pins) the routed base
misses setup by half as much on a quarter of the endpoints.

3 ECO passes
============

Each pass was judged by the command's slack, electrical and clocks checks (three jobs, beside the
build). The flow report's figures use the nominal extraction.

=======  ==================================  ===========================  =================  ============
Pass     Steps                               Setup at sign-off            Slew, capacitance  Hold
                                                                          pins at slow       worst corner
=======  ==================================  ===========================  =================  ============
1        2 skew trim stages, 4 balance       -0.050 ns over 1 (port B     2, 0               +0.032 ns
         stages removed for useful skew, 20  select to the operand
         port, 4 detour, 177 drive and 19    network's registers)
         repair buffers, 6 cells sized, 81
         hold buffers, 23 diodes
2        5 drive and 2 repair buffers, 1     +0.005 ns                    1, 0               +0.026 ns
         cell sized up, 10 hold buffers
3        1 drive buffer, 1 hold buffer       +0.005 ns                    1, 0               +0.040 ns
4        nothing to repair (0 touched nets)  see section 4
=======  ==================================  ===========================  =================  ============

The flow's final report reads WNS 0 and TNS 0 after every pass. The pass ended 22, 13, 11 and 11
minutes after it started, and each extraction of a pass's slow and fast parasitics took 8 minutes;
the fourth pass's database was written 91 minutes after the routed base's, and its GDS and views
9 minutes later.

The one slew pin left after the second pass is bank B's B_DIN[25], 0.603 ns against the SRAM's
0.595 ns at slow, in both modes. Its net (bank_write_data[25]) has that pin as its only load and is
driven by a nor2b_1 105 um west and 36 um south of it, and its route stays within 1.9 um of its
pins' box. The flow's own slow
parasitics (nominal extraction scaled by 1.12) give the same 0.603 ns, so the pass sees the pin
over its limit, but of the ECO steps only the detour step takes far sinks, and it skips a net
that has no detour ("has no detour (1.9 um outside its pins)" in the log of every pass); the drive
step takes drivers on failing setup paths and over the capacitance limit only, so no step repairs
it.

4 Whole sign-off
================

After the GDS and the views, the whole sign-off run on the fourth pass's database started 93
minutes after the routed base's GDS and took 1 h 40 min (drc 5,994 s, main and extra rules,
density not checked). The pending list that it read was that of commit a2925fe, laid into the clone
before the run started; commit afdbc43, which lists the size check's cell count, came during the
run::

    PASS  routing      6 of 6 items passed, 709 s
    PASS  rtl          7 of 7 items passed, 872 s
    PASS  lvs          11 of 11 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 5994 s
    PASS  slack        39 of 39 items passed, 274 s
    PASS  clocks       16 of 16 items passed, 438 s
    FAIL  size         1 of 2 items passed, 61 s
          fail cells: 94147 cells (at most 93000), buffers and ties aside; 62000 planned
    OPEN  electrical   17 of 19 items passed, 272 s
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_bank_b.u_sram.u_mem/B_DIN[25] 0.6032 ns (at most 0.5952)
    OPEN  gatesim      20 of 24 items passed, 823 s
    OPEN  record       6 of 15 items passed, 0 s
    figures: bench_rls_decision_differences=0 synth_cells=1.9381e+05 die_area_um2=3.556e+06 core_area_um2=3.4712e+06 cell_area_um2=1.7084e+06 wire_length_um=5.8873e+06 period_ns=7.5 setup_slack_ns=0.005192 hold_slack_ns=0.040266 timed_endpoints=42243 exceptions=20 excepted_endpoints=3730 max_delays_ns=32.5
    SIGNOFF FAIL nance_dfe (not signed off): 20 passed; failed: size; open: bench, coverage, mutants, gatesim, power, ir, electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

The 20 checks that passed are lock, design, placement, structure, antenna, equiv, crossings, grid,
parasitics, corners, macros, clocks, exceptions, constrained, sdc, routing, rtl, lvs, drc and slack.
The bench, coverage, mutants, power, IR and goals checks are open on the bench's failing workload
and decisions runs, and gatesim fails on the same two runs on both netlists. The record check
differs from runs/signoff.csv (run eco4, former floorplan and RTL) in 9 of 15 figures, wire length
5.887e6 against 5.189e6 um among them. A run of the size check alone on the same database with the
pending list of afdbc43 reads it as open.

The project's own checks::

    scan_shift: PASS, 8 chains, 9519 flops, 2664 shift cycles
    four_state: PASS
    utilization: all targets met (52.12% at floorplan)
    check_floorplan: all targets met
    FAIL insertion  2.807 ns, limit 2.700 ns
    ok   skew       0.514 ns, limit 0.600 ns
    Sliced flops: 1130, farthest moved 0.00 um

The clock tree check fails on insertion delay (earliest pin 2.294 ns, latest 2.807 ns at the
operand network's pair 0 registers), so ``make signoff`` ended with an error, 4 h 46 min after it
started.

5 Not done
==========

The block is not signed off. Its misses are the placement bar (-0.49 ns at detailed placement),
the slew limit on bank B's B_DIN[25] (0.603 ns against 0.595 ns), the size check's cell limit
(94,147 against 93,000), clock insertion (2.807 ns against 2.7 ns), and the bench's workload and
decisions runs with the checks that wait on them. The cause of the later insertion on this
floorplan was not traced, no step of the ECO stage was changed for the slew pin, and the record
was not renewed with --record.
