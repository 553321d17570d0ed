=========================================================
precision2: scaled bursts and the lost bits of the gain
=========================================================

1 Cause
=======

The bit-exact datapath decides about as well as chance on the bench's cases (52 to 82% of the
decisions differ from exact RLS in the decisions run), and the precision study of the Nance-DFE
datapath specification, section 2.7, found no 16-bit format for the three-channel recursion. That
study kept the initial correlation of section 2.3, in which every entry starts from E0. A decision
has unit power, and E0 lies from 2^-8 to 2^-4, so in the first training updates the decision
entries of the gain rise to about 1 / E0 and the oldest-decision stage later cancels them, with
their rounding errors left behind.

Two runs of model/precision.py with a larger initial energy on the decision entries alone showed
this (ideal split exponents, 16-bit words)::

    ftf, 16-bit words, ideal exponents, split, decision energy x16: 3 of 106 cases over 2 %, largest 3.7 %
    ftf, 16-bit words, ideal exponents, split, decision energy x256: 0 of 101 cases over 2 %, largest 0.3 %

against 33 of 108 cases and 34.8% for the same form with the initial correlation of section 2.3.

2 Change
========

model/precision.py gained the options --scale (the burst is shifted by its burst scale s and every
entry starts from E0 4^s), --decision-energy, --fraction and --gain-headroom (fixed formats for
the weights and predictors, one gain exponent a pass), --feedback and --ranges. model/rls.py gained
the same scaling and decision-entry factor as options. Without them both give the former results
(the ftf and sftf-alpha --split rows of section 2.7 were run again and agree, and model/make_cases.py
writes every case file byte for byte as before). The specification's section 2.8 gives the results.

With scaled bursts the exact RLS over the new initial correlation makes 6.08% symbol errors over
the 432 bursts of the grid, against 7.53% before, and 105 of the 144 cases have a reference under
5% against 108. The runs, each over the whole grid at six processes:

==================================================================  ==========  =======
Arguments                                                           Over 2 %    Largest
==================================================================  ==========  =======
ftf --split --scale                                                 0 of 105    0.0%
sftf --split --scale                                                0 of 105    0.0%
ftf --scale --headroom 1                                            81 of 105   55.5%
ftf --scale --headroom 2                                            26 of 105   27.6%
ftf --scale, fixed Q4.12                                            4 of 105    9.2%
ftf --scale, fixed Q3.13 (B1 Q4.12)                                 3 of 105    4.0%
sftf --scale, fixed Q4.12                                           1 of 105    3.7%
sftf --scale, fixed Q3.13 (B1 Q4.12)                                0 of 105    1.7%
sftf --scale, fixed Q3.13 (B1 Q4.12), --feedback 1.5,2.5,0          0 of 105    1.7%
sftf-alpha --scale, fixed Q3.13 (B1 Q4.12)                          1 of 105    3.7%
ftf --split --scale, fixed by part                                  7 of 105    6.3%
sftf --split --scale, fixed by part                                 1 of 105    2.0%
sftf --split --scale, fixed by part, --feedback 1.5,2.5,0           0 of 105    0.9%
sftf --split --scale, fixed by part, --feedback 1.5,0,0             3 of 105    3.2%
==================================================================  ==========  =======

The fixed rows take --fraction w=13,A2=13,A3=13,B1=12,B2=13,B3=13 (or 12 throughout) and
--gain-headroom 1. The rows fixed by part take --split with --fraction
ws=13,wd=13,A2s=13,A2d=15,A3s=13,A3d=15,B1s=11,B1d=12,B2s=14,B2d=15,B3s=14,B3d=15, formats set from
the largest value of each part over the grid in exact arithmetic (A2 and A3 decision parts 0.64,
sample parts 2.84, B1 9.55 and 4.39, B2 1.73 and 0.56, B3 1.15 and 0.73, w 3.12 and 1.61), so these
rows were chosen on the grid that judges them. The --ranges runs read, in exact arithmetic::

    ftf, 16-bit words, ideal exponents, scaled bursts: 76896 updates; largest gain entry times the initial energy 1.56, largest error lane scalar 1.25, largest product of the two 12.18
    ftf, 16-bit words, ideal exponents: 76896 updates; largest gain entry times the initial energy 1.44, largest error lane scalar 1.33, largest product of the two 141.53

3 Trial of the bit-exact datapath
=================================

A trial on a copy of the model, whose code is not in the repository, gave the datapath the burst
scale at the word load, the scaled energy at the ENERGY source, shift codes 4 to 7 for Q3.13 halves,
w, A2, A3, B2 and B3 in Q3.13, a pass gain exponent with three bits more range and the scalar
adjusts to match. The generator placed the same 174-cycle kernel (31,803 cycles a burst, 365 ROM
words) and its program-order check passed on four bursts. Over the small grid (three levels, SNR 15
and 25 dB, two bursts a case) 24 of 41 judged cases exceeded 2% (largest 68.1%), against 41 of 41
before. Counting on 19 bursts showed the cause: the lane scalars of the predictor and weight
updates saturated (lb1 1,779 times, lb2 1,153, lb3 1,196, lc2 1,044, lc3 966, lcw 130), and the
backward predictors and the gain saturated after them. A second trial that read the gain half of
those updates with Q4.12 or Q3.13 alignment and moved the gain exponent one bit further still
saturated them (lb1 1,092, lb2 875, lb3 957, lc2 755, lc3 748, lcw 86), and its grid was not run.

A third trial gave each of those lane scalars an exponent from 0 to 7, the smallest that keeps its
mantissa in range, applied as a further left shift of its products, with the gain exponent set to
hold gains up to 2 / (E0 4^s). It kept the 174-cycle kernel. Over the whole grid 5 of 105 cases
exceeded 2% (largest 2.9%), and one burst whose reference erred on fewer than 6 symbols differed on
44. It rescued 5,810 updates. On 28 bursts of the small grid the rescues came from update 37 of a
pass on, more in each later update: 851 reciprocals of a non-positive operand and 430 conversion
factors out of range (354 not real and positive, 76 below 1). This is the drift that error feedback
removes in the float runs above (no rescue with the constants 1.5, 2.5 and 1, 495 with 1.5, 2.5
and 0).

A fourth trial added error feedback to the third (constants 1.5, 2.5 and 0). Each backward stage
computes the direct backward error from two dot words over the sample and decision lines and, for
the oldest decision, a third over the unit word, and five scalar words form the two corrected
errors. B2 moved from bank F to bank B, since pair F would otherwise carry 214 cycles. The kernel has
179 words, and the solver placed it at 199 cycles (36,286 cycles a burst) and found no placement at
198 in 90 s. Over the whole grid 0 of 105 cases exceeded 2% (largest 1.7%), no burst whose
reference erred on fewer than 6 symbols differed on more than 2 of 116, and 393 updates were
rescued. A fifth trial cut the kernel to 170 words by placing a -1 word at the leaving sample of
B2 and B3, so that their dot products give the direct error at once, and by forming one corrected
error from the other. Its bounds are 170 issue slots and 172 pair cycles (pair F), and the solver
placed it at 190 cycles (34,663 a burst) and found none at 189 in 240 s. It read 1 of 105 cases
over 2% (2.0%), with one burst differing on 29 of 116, so the changed rounding cost margin. With
A3's decision part moved to bank K (pair bounds 148 to 167) the solver found no placement at 186
in 300 s, so the bounds do not set the period.

A sixth trial took the fifth's kernel at 190 cycles with the formats by part of section 2 (B1
wholly Q5.11, so that one copy factor serves it), through alignment fields of the trial's own
beside the SHIFT code. Over the grid 0 of 105 cases exceeded 2% (largest 1.1%), and 959 updates
were rescued. Two bursts whose reference erred on one symbol differed on 36 of 116: the three-path
burst of seed 2 at SNR 20 dB, at -6 dBFS with 2^-4 and at -12 dBFS with 2^-6, which are one problem
once scaled. Its left pass is rescued from update 40 on and in every update from 78, with the
conversion factor out of range and its reciprocal's operand not positive; lane scalar exponents up
to 11 instead of 7 changed nothing. Their cases are not judged, because the other bursts' reference
errs on 5% or more, but the bench judges a case of one or two bursts, so the form still drifts
there. The float runs with the constants 1.5, 2.5 and 1, which correct the conversion factor too,
rescued no update.

A seventh trial took the conversion factor's decrement as the real part of the conjugate leaving
gain entry times the direct backward error (constants 1.5, 2.5 and 1), through a scalar operation
of the trial's own that keeps the real part of a product, in place of the absolute square and the
product with the energy. The kernel has 167 words, and the solver placed it at 193 cycles (35,203
cycles a burst) and found none at 192 in 300 s or at 184 in 1,500 s. With the gain exponent of section 2 (gains up to
2 / (E0 4^s)) the grid read 0 of 105 cases over 2% (largest 0.0%) and no rescue, but the three-path
burst above still differed on 32 of 116 at -6 dBFS. Its left pass decides wrongly from the first
tracking symbol on, with no saturated word and no rescue, and the float model with the same formats
does the same there (30 differences) and not with one more bit of gain headroom. With gains up to
4 / (E0 4^s) the bit-exact grid read 0 of 105 cases over 2% (largest 0.6%), no burst whose
reference erred on fewer than 6 symbols differed on more than 2 of 116, and no update was rescued.
The float model with these formats and headroom reads 2 of 105 cases over 2% (largest 3.2%), so the
margin depends on roundings that neither model bounds. The --ranges figures explain it, as the
specification's section 2.8 sets out: with one gain exponent a pass the gain at the start of a pass
and the error scalars set opposite bounds on the exponent.

4 Cost in the kernel
====================

The feedback on the predictor update alone (constants 1.5, 0 and 0) leaves 3 of 105 cases over 2%,
so both corrected errors are needed. Counted against the kernel of section 8 of the specification
before the trials, each backward stage then needs two dot words over the sample and decision lines
(three for the oldest decision, whose leaving entry lies outside B1's region), the loads and sum of
their results and five scalar words (difference, two products with the constants, two sums), some
33 words in all against the 34 issue slots that the 140-word kernel leaves free in 174 cycles, and
90 pair cycles, of which pair F would take 74 on top of its 140. The fourth to seventh trials of
section 3 placed such kernels.

5 Placement at 174 cycles
=========================

The seventh trial's change to the model, with the script that runs its core over the grid
(model/trial_grid.py), is kept as runs/precision2_trial7.patch. On a clone of commit 698a9ee with
the patch applied, the patched generator wrote the same ROM image as the trial (430 words), and the
grid at four processes read again::

    update cycles        193
    burst cycles         35203
    kernel words         167 in 2 stages
    pair cycles          W 150, K 128, F 172, B 167
    lower bounds         167 issue slots, 172 pair cycles, 99 recurrence
    reference symbol errors 6.08 %; 0 of 105 cases over 2%, largest 0.6% at ('urban', 15, -18, -4); worst single burst 2 of 116; rescues 0

The longest chain of dependent words in one update is 166 cycles, well inside the two stages of a
174-cycle period, so the chain does not set the period. The kernel's 167 words take 96% of the
issue slots of a 174-cycle period and pair F's 172 cycles take 99% of its pair cycles, with bank
ports and lane registers on top. The solver, given its placement model without the register limits
and three workers, found no placement at 174 cycles in 900 s and none at 186 cycles in 600 s
(status UNKNOWN, so neither is a proof). With the register limits and the 193-cycle placement as a
start, the generator found none at 192 in 300 s and at 184 in 1,500 s (section 3). A bench burst
takes 367 cycles more than the generator's figure, so holding the present 32,170 cycles needs an
update of at most 174 cycles.

6 Not done
==========

The datapath, the RTL and the bench are unchanged, so the bench's figures stand as in run bench2.
Only the seventh trial's code is kept (section 5), and none of the trials' changes is in the RTL.
The lane scalars of the fixed-format float rows are 16-bit mantissas under ideal exponents, so
those rows bound what the datapath can reach with these formats and do not predict it. The grid was
not run with other seeds, so every figure rests on the same 432 bursts that chose the formats. No
placement of the seventh trial's kernel below 193 cycles was found, and none was proved impossible.
