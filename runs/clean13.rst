===============================================================
clean13: make signoff of the main line from a clean checkout
===============================================================

1 Purpose
=========

The first `make signoff` of the RTL with the regressor index copy (commit 82202a4) and of the ECO
stage with the fanout buffer fix, the useful skew step and four passes, from a fresh clone with an
empty build folder at eight threads (``make signoff NUM_CORES=8``).

The clone was made at commit fe798b0. While the base stages ran, the clone was moved forward to
commit a773614 (the useful skew step) and then to 1f30dbe (four ECO passes), before ``make eco``
began: those commits change only flow/eco.tcl and flow/flow.mk, which no stage before the ECO
reads, so the run is the build of commit 1f30dbe. The commits after it change records and
documents only.

2 Routed base
=============

The base took 2 h 31 min from synthesis to the routed and filled database, beside runs fix6, fix7
and fix7's sign-off. Its flow figures are those of run dup1's base to the last digit (same RTL,
same thread count), so dup1's sign-off of its base stands for this one (runs/dup1.rst, section 4:
setup -2.004 ns over 467 endpoints at slow, TNS -247.4 ns):

=======================================  ======================
Figure (flow reports)                    clean13
=======================================  ======================
Detailed placement WNS, TNS              -0.65 ns, -16.49 ns
Global routing WNS, TNS                  -0.16 ns, -1.52 ns
Routed base WNS, TNS (final report)      -1.27 ns, -47.11 ns
=======================================  ======================

3 ECO passes
============

The first pass opened at -1.999 ns (TNS -252.1 ns) on the base's parasitics. It put one skew trim
stage on the reciprocal unit's gated tree, took four balance stages out for useful skew (lane 0's
result tree, pair K's imaginary-part tree and two tap trees), and placed 16 port buffers, 132
detour buffers and 379 drive buffers; the setup repair then resized 3 cells and the hold repair
added 117 buffers.

The command's slack, electrical and clocks checks on the first pass's database (four jobs)::

    FAIL  electrical   7 of 19 items passed, 384 s
          fail slew/func/slow_1p08V_125C: 24 pins over; worst u_core.u_bank_w.u_sram.u_mem/B_DIN[28] 3.015 ns (at most 0.5952), u_core.u_bank_w.u_sram.u_mem/B_DIN[27] 1.806 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place32303/X 393.1 fF (at most 300), u_core.u_pair_k.regressor_late_q[12]$_DFFE_PP_/Q 318.4 fF (at most 300)
    OPEN  slack        38 of 39 items passed, 384 s
          fail setup/func/slow_1p08V_125C: -0.76942 ns (at least 0), u_core.u_lane_1.result_magnitude[9]$_DFF_P_/Q to u_core.u_regressor.ftf_q[0][11]$_DFF_P_/D; 24 of 18091 endpoints miss, by 6.843 ns in all
    PASS  clocks       16 of 16 items passed, 596 s
    figures: period_ns=7.5 setup_slack_ns=-0.76942 hold_slack_ns=0.029574

(The slack check reads OPEN because signoff/pending holds the slack row.) Of the 24 failing
endpoints, 14 start at the sequencer's ROM address, 6 are lane 1's result to the FTF line, and 4
end at the regressor gates' enables of pairs K and W or at pair K's index copy. Lane 1's result
tree was not among the step's candidates in this pass; the step reads the 1,000 worst endpoints
under 0.2 ns, and whether lane 1's paths were among them on the base was not traced. Run dup1's first pass (same base, with the 0.2 ns
repair margin and without the useful skew step) read -0.839 ns over 9 endpoints (TNS -3.72 ns).

``place32303`` (a buf_1 from placement repair) drives the enable of pair K's regressor gate,
whose net runs from the south channel across the middle row (a load at y = 646 um, the driver at
393 um); on the base's parasitics it was under the 90% rule, and this pass's reroutes lengthened
it. Run dup1's second pass gave it a drive buffer, as this run's second pass may.

The clock tree check (scripts/clock_tree.tcl) on the first pass's database: 8,480 clock pins,
insertion 2.677 ns (latest at the regressor's ``sample_q[5][11]``, limit 2.7 ns), skew 0.480 ns
(earliest at the sequencer's ``train_q[7]``, limit 0.6 ns). Hold +0.030 ns at fast.
