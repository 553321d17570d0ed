==========================================================
skew1: useful skew at the launch of the worst setup paths
==========================================================

1 Purpose
=========

After run fix4 (clean12's block, the fourth ECO pass with the fanout buffer fix) the sign-off read
-0.118 ns of setup over 5 endpoints, all from lane 1's ``result_magnitude[0]`` to the FTF line's
``ftf_q[0]`` (runs/clean12.rst, section 9). The path runs from the result register through the
slicer's decision arithmetic (about 3.9 ns of cells) and across the middle SRAM row (about 1.1 ns
of wire and detour buffers) in one cycle, and sizing did not close it. fix4's sign-off timing
(slow corner, func mode) showed room on the clock side:

- lane 1's result registers hang below their clock gate behind three balance stages
  (``clock_balance_355``, ``_201`` and ``_43``, each a buf_4 of about 0.14 ns);
- the paths into those registers had 1.761 ns of setup slack at the least, and the paths that they
  launch other than into the FTF line had over 5 ns;
- every tree of clk lay inside the ECO skew trim's window (insertion 2.631 ns, skew 0.450 ns at
  slow, limits 2.7 ns and 0.6 ns).

An earlier clock at the launch gives the failing path a stage's delay at no cost to the paths that
end at those registers.

2 The step
==========

Commit a773614 adds the step to flow/eco.tcl, after the skew trim and before the detour and drive
buffers. For each setup path under ``useful_slack`` (0.2 ns) the launching register's tree is
found among the skew trim's trees (below a clock gate or below a tap). The tree loses the balance
stage at its top (the gate's only load, or the tap tree's root, when it is a ``clock_balance_``
buffer) when all of the following hold:

- its earliest pin, less the stage's late delay, stays inside the skew trim's window (0.55 ns
  before the latest clk pin, with the SDC's derates), so that the trim does not put the stage back
  and the skew limit is not approached;
- the setup slack at its registers' inputs is at least the stage's late delay plus 0.3 ns;
- the hold slack of the paths that it launches, less the stage's fast delay, is at least -0.1 ns;
  the hold repair later in the pass takes those paths.

One stage a tree a pass. The stage's input net takes the stage's loads and is routed again with
the other touched nets. Each decision is printed with its figures (``ECO: useful skew``).

3 Passes on clean12's block
===========================

Both passes ran in a build folder of their own at six threads, beside run clean13: fix6 with a
first version of the step that took failing paths only (threshold zero, not committed), fix7 with
the step of commit a773614. Each pass's parasitics were extracted as ``make`` does, and the
command's slack, electrical and clocks checks ran on the result (four jobs), then
scripts/clock_tree.tcl.

- fix6 (threshold zero, failing paths only), from fix4: the pass opened at -0.207 ns (TNS
  -1.020 ns) on fix4's parasitics; the step removed lane 1's result stage (``clock_balance_355``,
  0.140 ns late, 0.052 ns fast; 1.761 ns of setup at the tree's inputs, 0.055 ns of hold on its
  launched paths). The setup repair resized 6 cells and the hold repair added 2 buffers. At
  sign-off setup read -0.069 ns over 5 endpoints (TNS -0.332 ns), now from lane 0's
  ``result_magnitude[8]`` to the same FTF registers; lane 0's paths had been above zero in the
  pass's own estimate, so its tree was not taken.
- fix7 (threshold 0.2 ns), from fix6: the pass opened at -0.157 ns (TNS -0.773 ns). The step
  removed three stages: lane 0's result tree (32 registers, 0.954 ns of setup at its inputs), the
  scalar unit's second-stage tree (152 registers, 0.503 ns) and the tree of the lane channel tap
  ``clock_tap_lane_1_north`` (146 registers, 0.820 ns); it kept four trees whose inputs had too
  little setup (0.025 to 0.354 ns). The setup repair resized 4 cells and the hold repair added 18
  buffers, on scan inputs among others.

=============================  ==============  ==============  ==============
Figure (sign-off, slow/fast)   fix4            fix6            fix7
=============================  ==============  ==============  ==============
Setup WNS                      -0.118 ns       -0.069 ns       +0.030 ns
Failing endpoints              5 of 18,057     5 of 18,057     0
Setup TNS                      -0.58 ns        -0.332 ns       0
Hold WNS (fast)                +0.047 ns       +0.048 ns       +0.048 ns
Electrical                     pass            pass            pass
Clocks                         pass            pass            pass
Insertion, skew (own check)    2.631, 0.450    2.632, 0.451    2.631, 0.450
=============================  ==============  ==============  ==============

The command's line for fix7::

    PASS  electrical   19 of 19 items passed, 346 s
    PASS  slack        39 of 39 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 564 s
    figures: period_ns=7.5 setup_slack_ns=0.029898 hold_slack_ns=0.047657

fix7's worst setup paths are still lane 1's result to ``ftf_q[0]`` (+0.030 ns) and the
sequencer's ROM address to its ``valid_q`` (+0.033 ns). The insertion and skew figures did not
move: the trees that lost a stage were neither the earliest nor the latest.

fix7 is the sixth pass on clean12's block (eco_1 and eco_2 of clean12, then fix3, fix4, fix6 and
fix7), with the RTL of commit 5843fe1, so it is not a build of the main line: the main line has
the regressor index copy (commit 82202a4) and runs four passes from its routed base (commit
1f30dbe, since every pass on clean12's block gained). Run clean13 is that build.

4 Whole sign-off run on fix7
============================

``signoff run signoff/nance_dfe.toml -D variant=fix7 -j 6`` after the flow's GDS step on fix7,
beside run clean13 (2 h 42 min, drc the longest at 8,964 s)::

    SIGNOFF FAIL nance_dfe (not signed off): 21 passed; failed: equiv, record; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, placement, antenna, crossings, grid, parasitics,
electrical, slack (39 of 39), corners, clocks, constrained, exceptions, sdc, routing, macros, lvs,
rtl and drc (main and extra rules, density not checked). The open checks are those that wait on
the bench's failing runs, as in clean12.

- equiv failed (162 of 8,785 registers, 2 and 2 without a partner) because the checkout that ran
  it took the synthesized netlist from its own older build folder, not clean12's. The check alone,
  from a checkout of commit 5843fe1 whose synthesized netlist is clean12's, passed 6 of 6 items
  (55 s). It is a fault of the run's set-up, not of the database.
- record failed on setup slack (+0.030 ns against eco4's recorded -0.630 ns, band 0.15 ns) and on
  wire length (5.400e6 um against 5.189e6 um), as clean12 did on wire length; the record is
  renewed only from a whole ``make signoff`` run.

This is a whole run on a database of clean12's RTL made by six passes, not a build of the main
line, so its figures do not stand for the main line's; they show that the useful skew step's
database keeps every physical check passing.
