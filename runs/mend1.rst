==================================================================
mend1: decision precision within the present burst time
==================================================================

1 Purpose
=========

The datapath must meet the decision limit of the specification (section 2.5) at every accepted input
level and initial energy of section 1, with a burst no longer than the 32,161 and 32,170 cycles of
the interface specification (section 4.4). This run took the seventh bit-exact trial of run
precision2 as the working datapath, matched it in RTL, looked for the cause of its remaining misses,
and searched for an issue and operand arrangement that places its update within the burst time.
None of it is on the main line's RTL, model or ROM yet. The work is kept as patches (section 7).

2 Precision
===========

On the bench's own cases the seventh trial still failed. The generator's case run at 193 cycles an
update read commit 11 of 464 decisions differing (2.4%), and commit_alt 120 of 464 with 166 rescued
updates. In program order, commit_alt's first burst shows where it starts. The backward energy of the
oldest-decision stage grows from 0.056 at update 10 to 14 at update 26. The gain-side error then leaves
the direct backward error (16.0 against 0.93 at update 33), and saturations and rescues follow.
With the energy feedback constant at 2.5 and the conversion factor taken from the direct error, a
gain-side error that is too large feeds itself. The float model with the same formats does the same,
so the cause lies in the formats and the feedback form, not in the lane arithmetic.

The feedback constants were changed to 1.5, 2 and 2. The conversion factor's decrement is now taken
from the energy's corrected error, and the predictor's error (now twice its value) is halved in the
adjust of its lane scalar. Word count and pair cycles are unchanged. The constants were chosen on
the bench's bursts and on the probe points of the sweep below, so they are tuned on them. The
generator's case run with this change, at 193 cycles, reads as follows.

==============  ===============================  ===============================
Case            Seventh trial                    Constants 1.5, 2, 2
==============  ===============================  ===============================
commit          11 of 464                        1 of 464
commit_alt      120 of 464, 166 rescues          27 of 464 (5.8%), no rescue
reset           4 of 464                         0 of 464
drop            11 of 348                        12 of 348
workload        189 of 1,392, 206 rescues        30 of 1,392, no rescue
rescue          206 of 348, 250 rescues          159 of 348, 157 rescues
others          0                                0
==============  ===============================  ===============================

Over the precision grid (model/trial_grid.py, four processes) it reads 0 of 105 judged cases over 2%,
largest 0.3%, worst burst 1 of 116 and no rescue. The grid steps the level by 6 dB and the energy by
a factor of 4, so its smallest ratio of initial energy to input power is 1/4, while section 1
accepts ratios down to 1/16. A sweep over four channels at 18 dB SNR, two seeds, levels of -10 to
-28 dBFS and the accepted energies of 2^-8 to 2^-4 found the misses there.

=========  ====================================  ====================================
Lambda     Seventh trial                         Constants 1.5, 2, 2
=========  ====================================  ====================================
0.95       6 of 14 over 2%, largest 71.1%        7 of 14, largest 18.0%, 90 rescues
0.97       6 of 11, largest 70.5%                6 of 11, largest 10.3%, no rescue
0.98       4 of 11, largest 40.7%                3 of 11, largest 5.9%, no rescue
0.99       2 of 9, largest 4.4%                  2 of 9, largest 3.3%, no rescue
=========  ====================================  ====================================

In exact arithmetic at those points the sample weights reach 5.9, above Q3.13, and the decision part
of A2 reaches 1.0, the top of Q1.15. Formats, constants and gain headroom alone did not close them
(w in Q4.12, one bit less of gain headroom and a constant of 2.5 or 3 were each worse on commit_alt).
A gain exponent that moves during the pass, or wider words, remain to be tried.

3 RTL of the trial's datapath
=============================

The RTL was changed to match the trial's model: 64-bit pair words with home and network alignment
fields, lane scalar exponents written by S_TOFIX, S_MULR, the burst scale found as words are written
to a burst buffer and applied at IO_LOADWORD and to the ENERGY source, and a V_GAIN with zero preload
that reads no home word. With the trial's ROM (193 cycles, single issue), `signoff run --only
lock,design,bench` passed lock, design and 14 of 16 bench items, and no run reported a decision that
differs from the model. The decisions run failed only on commit_alt (46.6% against the 2% limit),
and the workload run on the limit (14.2%) and on the timeslot overrun, with FIGURE burst_cycles
35,570 against 32,170.

`make synth` of both revisions, timed at the slow corner on the synthesized netlist (no placement,
no sizing, synthesis buffers removed), read as follows.

=====================================  ============  ============
Figure                                 Main line     Trial RTL
=====================================  ============  ============
Cells without synthesis buffers        79,894        88,010
Cell area without buffers (um²)        1,083,404     1,171,516
Flops                                  8,798         9,071
Multiply stage arrival (ns)            4.31          5.15
Round stage arrival (ns)               5.06          6.07
Network register arrival (ns)          2.35          4.21
Scalar unit first stage arrival (ns)   4.25          6.21
=====================================  ============  ============

The network register now holds the alignment shift and is 60 bits a pair instead of 32, and the
round stage has one more gate level. Both lie on the lanes, whose result paths are the layout's worst.

4 Issue and operand bandwidth
=============================

The trial's update has 168 words with two kernel pushes (section 5), 110 of them scalar or reciprocal
words. Issued one a cycle, they fill 96% of a 174-cycle update. The following changes were made in the
model to relieve the issue slots and the pairs.

* Dual issue: a ROM line of 114 bits holds a word of any unit and, above it, a scalar or reciprocal
  word issued in the same cycle. The issue bounds become 59 and 111 slots.
* A V_GAIN with zero preload reads no home word.
* The homes of A3d, B2f and B3f move to banks K, F and B, which gives pair cycles of W 150, K 148,
  F 156 and B 163 (from 150, 128, 172 and 167).

The generator places the kernel with CP-SAT as a two-stage modulo schedule. Without register limits,
and with the words of the seventh trial and the first two changes above, it placed 200, 192, 190,
188, 184 and 180 cycles and found none at 182 in 400 s or at 174 to 178 in 300 to 1,500 s. With the
constants of section 2 (recurrence bound 119 cycles, against 99 before) and the kernel pushes of
section 5, the solver proved 177 cycles infeasible without register limits (INFEASIBLE in 328 s),
while the same model without the bank ports, or without the pair cycles, places 177 cycles within
31 s. A two-slot pair word reads its home bank every other cycle, and the network reads of the
other pairs into that bank must fall between, so four pairs loaded to 148 to 163 cycles cannot keep
their words on compatible phases. With the register limits the generator placed 211 cycles and found
no placement at 190 in 600 s, nor at 190 in 900 s with 32 float registers in place of 24.

Variants were tried in the placement model only, each without register limits and with the
CP-SAT status after the time given. A home read one cycle late lets the preload enter the
accumulator at the second slot, which gives the same sums. A network read one cycle early would be
held a cycle in the pair.

============================================================  ======  ======================
Placement model                                               Period  Status
============================================================  ======  ======================
All words, ports and pairs                                    177     infeasible, 328 s
Without the bank ports                                        177     placed, 29 s
Without the pair cycles                                       177     placed, 31 s
Without the two kernel pushes                                 177     infeasible, 934 s
Home read of V_AXPY and V_GAIN free to come a cycle late      177     infeasible, 1,055 s
Network read free to come a cycle early                       172     infeasible, 232 s
Network read free to come a cycle early                       177     unknown, 1,200 s
Both of the last two                                          177     unknown, 1,200 s
Decrement from the direct error (recurrence 99)               177     unknown, 1,200 s
Three stages instead of two                                   176     unknown, 1,200 s
All words, ports and pairs                                    182     unknown, 900 s
============================================================  ======  ======================

5 Burst time
============

Two IO_PUSH words an update that push only when the output has room, and a drain loop that leaves once
every published decision is pushed, let the decisions leave during the forward kernel. A burst then
takes about 162 + 180 P cycles for an update of P cycles, so P of at most 177 keeps 32,161. The
placement of section 4 puts the kernel pushes at least six cycles apart, since a push finds the output
busy for six cycles after another.

6 Review
========

The dual issue, the zero-preload V_GAIN, the home moves and the kernel pushes were reviewed as an
architecture change before their RTL. The result is in the design review record (findings A1 to A6).
Its main finding is that no placement at 177 cycles was shown, which section 4 has since proved for
the two-stage schedule without further change.

The sequencer RTL was then given the dual issue, the pushes that wait for no room (taking the
condition that C_WAITDEC waits for, finding A2) and the drain's early exit, and run with the 211-cycle
ROM and regenerated cases. `signoff run --only lock,design,bench` passed lock, design and 11 of the 12
bench runs, and every completed burst matched the model word for word. The decisions run passed,
with 0 decisions of 116 to 232 differing from the reference in each of its six cases. The workload
run failed on the timeslot overrun ("burst 2 finished 38013 cycles after the end of its timeslot")
with FIGURE burst_cycles 38,106, and its notes read 16 of 464 decisions differing (3.4%), all in
burst 0, whose initial energy lies below the input power divided by 16. The datapath therefore
meets the limit on the bench's judged cases only with a burst 18% longer than the 32,170 cycles
allowed.

7 Kept and not done
===================

runs/mend1_model.patch holds the model and generator (the trial's datapath, the constants of section
2, dual issue, the home moves, the kernel pushes and the 211-cycle placement), and
runs/mend1_rtl.patch the RTL of sections 3 and 6 without the generated ROM. Both apply with git apply
at commit 7769a5a, the model patch first, and `make cases` then writes the ROM and the
cases. Their kernel is placed at 211 cycles, beyond the burst time, so the main line keeps its RTL,
model and ROM, and its bench, layout and sign-off figures stand. Not run on the patched RTL:
synthesis of the dual-issue sequencer, place and route, mutants, gate-level simulation and
equivalence. The grid was not run with other seeds. The round stage's extra gate level, the wider
network register and the accumulator wrap of finding A5 are open.
