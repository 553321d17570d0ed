==================================================================
mend3: where the decisions at low initial energy lose their way
==================================================================

1 Purpose
=========

Runs mend1 and mend2 left the datapath missing the decision limit of the specification (section 2.5)
where the initial energy E0 lies between 1/16 and 1/4 of the input power, and traced the misses to
the gain's block exponent, which is set once a pass for the gain's early peak. This run measures the
misses over a fixed grid with a script kept in the tree, tries the gain exponent that follows the
gain, measures how much precision the update's operation list needs at all, and widens the two
formats that saturated, which was withdrawn. The RTL at the end of the run is that of commit 75ef90e. Sections 2 to 4 are of the model at commit
19bb9db, section 5 of commit 65889d6, at six to fourteen processes (the runs repeat
exactly at any process count).

2 The grid
==========

model/sweep.py draws one burst a point: urban, hilly and spread channels, input levels of -6 to
-30 dBFS in steps of 4 dB, E0 of 1/16, 1/10, 0.16, 1/4 and 1/2 of the input power where section 1
accepts it, forgetting factors 0.95, 0.97 and 0.99, seeds 0 and 1, SNR 18 dB. It runs each burst
through the bit-exact datapath with the ROM of model/microcode.py and through the exact RLS over the
scaled burst, and judges each point whose reference makes fewer than 5 % symbol errors. Of 630
points, 252 are accepted by section 1 and 169 of them judged. `python3 model/sweep.py --processes 14` (48 s):

======  ===============================  =======
Lambda  Judged bursts over 2 %, largest  Rescues
======  ===============================  =======
0.95    14 of 59, 21.6 %                 7
0.97    11 of 56, 17.2 %                 38
0.99    11 of 54, 24.1 %                 0
======  ===============================  =======

The misses lie at E0 of 1/16 to 1/4 of the input power, at -6 to -18 dBFS; no point at 1/2 misses.
The same grid run in program order (`--in-order`) reads the same counts and largest shares.
The grid is a different draw from the sweep of run mend2 (section 6), so the counts differ from its
table.

3 A gain exponent that follows the gain
=======================================

`sensitivity.py gain` runs the bit-exact datapath in program order, one word at a time without a
placement, and prints the largest half of the gain words that each update writes. In the spread case
at -10 dBFS, E0 1/16 of the input power, lambda 0.99 (28 of 116 decisions differ), the largest word
of the first pass holds 1,890 of 32,767 in the leading updates and 5,438 in the first training
updates, then 2,724 at update 9, 157 at update 16 and 57 to 164 from update 20 to the end of the
pass (63 to 281 in the second pass), so the late gain keeps 6 to 9 significant bits, as runs mend1
and mend2 found.

runs/mend3_gain_tracker.patch (it applies to the model of commit 19bb9db) gives the model a
tracker: the words that the last stage writes into the gain OR their magnitudes into a register
(preload code 3), and an S_GEXP from a new source sets the next update's exponent so that the
largest word of the gain sits 3 bits below the top, moving finer by at most 2 bits an update (the
range of the copy's lane scalar) and never coarser than the exponent of the pass set from E0 4^s.
The weight update's lane scalar takes the exponent of the update before. In exact arithmetic over
208 points (these channels and the flat one, ratios up to 4, a script run outside the tree and not
kept) the largest gain word of an update was at most 6.24 times the previous gain's, so 3 bits of
headroom hold it.

With the tracker the same case's gain words hold 1,079 to 5,992 from update 11 on (517 to 8,339 in
the second pass), and the grid (`sweep.py --in-order`) reads 16 of 59, 10 of 56 and 9 of 54 judged
bursts over 2 % (largest 23.3 %, 33.6 % and 22.4 %), against 14, 11 and 11 without it. A first
version without the floor moved the exponent coarser than the pass's and read 14, 18 and 12 with
543 rescues. The tracker is not kept: the gain's bits are not what decides these cases.

4 How much precision the operation list needs
=============================================

model/sensitivity.py runs the operation list in doubles and rounds what it is told to.

With every bank word, every scalar and every lane value rounded to a mantissa under its own
exponent, which no 16-bit datapath can better, the grid reads (`sensitivity.py floats`):

==================  ===============================
Mantissa            Judged bursts over 2 %, largest
==================  ===============================
16 bits             10 of 169, 9 of 116
20 bits             1 of 169, 3 of 116
24 bits             0 of 169, 0 of 116
==================  ===============================

Every one of these misses lies where the reference itself makes 1 or 2 symbol errors. The exact RLS
with a relative noise of 3e-5 on each rank-one correction of P misses in 2 of the same 169
(`sensitivity.py rls`: the spread channel at -6 and -10 dBFS, E0 1/16 of the input power, lambda
0.95, 3 and 9 of 116), so near the limit even a conventional update with 16-bit-like rounding
misses once its decisions cross the reference's few errors and the feedback carries the difference.

The bit-exact datapath misses in 36 of 169, 26 more than ideal 16-bit mantissas, and 10 of its
misses have a reference without any symbol error. `sensitivity.py perturb` changes one vector at
update 12 of the first pass by 1e-9 an entry and reads the change of the filter output at updates
22, 30, 60 and 88 over that size. Over the urban, hilly and spread channels at -10 and -14 dBFS,
lambda 0.95 and 0.99, seed 0 (six points at E0 1/16 of the input power, all at -10 dBFS, and twelve
at 1/2):

======  ===============  ===============
Vector  E0 1/16 of power  E0 1/2 of power
======  ===============  ===============
B1      7.5 to 98.5      0.16 to 31.7
A2      0.75 to 100      0.43 to 37
gain    0.07 to 5.3      0.15 to 6.0
w       0.48 to 25.9     0.15 to 8.3
======  ===============  ===============

The backward predictor B1 of the oldest decision and the forward predictor A2 amplify most, and both
amplify more at low E0. B1 is held in Q5.11 and Q4.12, the coarsest formats of the datapath, so its
rounding, amplified tens of times, reaches the decisions. The gain amplifies least, which agrees with
section 3.

The same study with the feedback constant CQ of the backward stages changed (`--cq`; the feedback
constants are (1 + CQ) / 2, CQ and CQ, and the set-up writes CQ = 2) reads for B1:

====  ===============  ===============
CQ    E0 1/16 of power  E0 1/2 of power
====  ===============  ===============
0     8.6 to 1,060     0.48 to 177
1     3.7 to 52.6      0.55 to 8.7
1.5   5.0 to 54.5      0.39 to 15.3
2     7.5 to 98.5      0.16 to 31.7
3     15.8 to 1,600    0.52 to 53.7
====  ===============  ===============

CQ = 1, the backward errors taken direct, halves the growth at low E0, but no constant brings it
near the growth at half the input power.

5 Weight and forward predictor formats
======================================

The same exact-arithmetic run (a script run outside the tree, 368 points including the flat channel
and ratios up to 8) read the largest value of each vector part. The weights' sample part reached 6.3
in the first 20 updates and 5.1 later, over the 4.0 of Q3.13, and the decision part of A3 reached 1.2,
over the 1.0 of Q1.15. With the saturation of each written word counted in the bit-exact datapath,
the weights saturated in 16 points of the grid, among them the spread channel at -10 dBFS and E0
1/16 of the input power, whose misses were the largest at each forgetting factor (23, 20 and 28 of
116). Every other vector part stayed within its format in exact arithmetic (B1 10.3 and 4.5 in Q5.11, A2
2.0 in Q3.13 and 0.93 in Q1.15, A3 2.0 in Q3.13, B2 and B3 1.6 and 1.2 in Q2.14 and 0.7 in Q1.15).

The weights were moved to Q4.12 and the decision part of A3 to Q2.14 in commit 65889d6, and the
change was withdrawn in the commit that follows 98a8616 (runs/mend3_formats.patch, which applies to
the model of the withdrawing commit). Both are microcode changes: the alignments of y and wu (3, 0, 1 and 3, 2, 0), of e3d and u3d
(1, 0, 0 and 1, 2, 0) and of c3d and c3t (0, 1, 0), and the adjust of the step that meets the
weights in the first copy (lnsf1, -1 to 0). The RTL is unchanged but for the ROM. The grid of
section 2 then read as follows.

======  ==============================  ==============================
Lambda  Before, over 2 % (largest)      After, over 2 % (largest)
======  ==============================  ==============================
0.95    14 of 59 (21.6 %)               10 of 59 (32.8 %)
0.97    11 of 56 (17.2 %)               9 of 56 (19.0 %)
0.99    11 of 54 (24.1 %)               8 of 54 (9.5 %)
======  ==============================  ==============================

The weights no longer saturate anywhere on the grid. B1, A2 and B2 still saturate in 4 points, 2
of them misses (the spread channel at -10 and -14 dBFS, E0 1/10 of the input power, lambda 0.95),
where the datapath has already left the exact trajectory. Of the 27 misses left, 22 have a
reference that makes 1 to 5 symbol errors, where ideal 16-bit mantissas miss too, and 5 have a
reference without error. The weights alone in Q4.12 read 12, 10 and 8, and with the decision part of A2 in
Q2.14 as well 12, 9 and 8; that change was not kept.

On the bench's cases the generator (make cases) read as follows, in decisions differing from RLS.

============  ==========  ==========
Case          Before      After
============  ==========  ==========
workload      6 of 1392   1 of 1392
reset         0 of 464    2 of 464
commit        1 of 464    2 of 464
commit_alt    27 of 464   21 of 464
low_ratio     31 of 232   0 of 232
held_out      13 of 232   8 of 232
============  ==========  ==========

The others read as before (0 in backpressure, low_level, low_energy and high_energy). held_out is a
new case of the decisions run: the three-path and spread channels at -10 dBFS, E0 2^-7 (0.078 of the
input power), lambda 0.98, SNR 18 dB, seed 2030, drawn once, after the formats above were set and
after the datapath's present formats and constants. It fails with either format, 3.4 % with the
wider formats and 5.6 % with the present ones.

`signoff run signoff/nance_dfe.toml --only lock,design,bench` of commit 65889d6 read lock and design
passing and bench 14 of 16, every burst matching the model word for word:

    NOTE case low_ratio RLS reference: 0 symbol errors (0.0%), 0 decisions differ (0.0%), 232 compared
    NOTE case held_out RLS reference: 1 symbol errors (0.4%), 8 decisions differ (3.4%), 232 compared
    ERROR ... case held_out: 3.4% of the decisions differ from the RLS reference, more than 2%

The change was then run over a second grid, nearer the specification's own (sections 2.7 and 2.8):
flat, three-path, hilly and spread channels at -6 to -30 dBFS in steps of 6 dB, E0 of 2^-8, 2^-6 and
2^-4 where section 1 accepts it, SNR 15, 20 and 25 dB, seeds 0 to 2, lambda 0.98 (`sweep.py --energies
-8,-6,-4`, 320 judged bursts). The section 2 grid was also drawn again with seeds 2 and 3 (157
judged). The feedback constant CQ of 1.5, which the study of section 4 favoured, was run with both
formats.

=======================================  ==================  ==================  =============
Datapath                                 Section 2 grid      Seeds 2 and 3       Second grid
=======================================  ==================  ==================  =============
Present formats, CQ 2                    36 of 169 (24.1 %)  not run             0 of 320
Weights Q4.12, A3 decision Q2.14, CQ 2   27 of 169 (32.8 %)  26 of 157 (20.7 %)  4 of 320
The same, CQ 1.5                         26 of 169 (11.2 %)  14 of 157 (6.9 %)   4 of 320
Present formats, CQ 1.5                  24 of 169 (16.4 %)  not run             1 of 320
Weights Q4.12 alone, CQ 2                30 of 169 (33.6 %)  not run             5 of 320
A3 decision Q2.14 alone, CQ 2            not run             not run             1 of 320
=======================================  ==================  ==================  =============

Every change that helps at low E0 misses on the second grid, where the present datapath misses in
none: the wider weights at E0 near the input power in the hilly channel (7 and 11 of 116 with a
reference without error) and at E0 of 16 times the input power in the spread channel. A bit of the
weights is needed at normal E0 and a bit of range at low E0, so one fixed format cannot serve both,
and the change was withdrawn. The bench's cases, low_ratio at 13.4 % and held_out at 5.6 %, read as
before it.

6 Conclusion
============

The misses do not come from the gain's exponent alone. The weights' format is too narrow for low
initial energy and has no bit to spare at normal energy, and the update amplifies the rounding of its predictors, B1 and A2 most, about three
times more where E0 is 1/16 of the input power than where it is half of it. Even with ideal 16-bit
mantissas the update misses in 10 of 169 judged bursts of this grid, and the exact RLS under a noise
of 3e-5 on P in 2, which bounds what any 16-bit update can reach here. A mend within 16-bit words
needs an update whose predictors amplify less (CQ = 1 is a first step in exact arithmetic, but in
the bit-exact datapath it read 36, 27 and 19 misses with 900 rescues, so it needs formats of its
own), or formats for the weights, B1 and A2 that follow their size, as the gain's exponent does.

7 Placement
===========

`make place NUM_CORES=8` of commit 65889d6, with the withdrawn formats, (synthesis, floorplan and placement, about 40 min beside
a CI run at four threads) reads after detailed placement:

    tns max -19.43
    wns max -0.80

A timing query with placement parasitics groups the 64 failing endpoints as follows.

====================================  =========  ===========
Start and end                         Endpoints  Worst (ns)
====================================  =========  ===========
pair W to pair W                      3          -0.804
lane 0 to slicer                      24         -0.672
pair F to pair F                      24         -0.558
scalar unit to scalar unit            12         -0.530
sequencer to sequencer                1          -0.004
====================================  =========  ===========

The worst runs from pair W's regressor index through the read decode to the regressor register,
where a nand2_1 and an inv_1 take 1.54 and 1.62 ns on a heavy net. Against run mend2's placement of
commit 75ef90e (-0.665 ns, TNS -11.30 ns over 80 endpoints, led by the sequencer) only the ROM's
contents differ, so the two placements show the spread that a change of ROM contents gives. The
placement bar of -0.375 ns is not met, and the placement was not carried on to routing. With the
change withdrawn, the RTL is again that of commit 75ef90e.

8 Not done
==========

The withdrawn RTL's synthesis report holds 194,276 cells, 94,388 of them other than buffers and
ties, and 9,519 flops. The present RTL, that of commit 75ef90e, has not been routed or signed off. recursion.FloatMachine
had dropped the halving of the corrected backward error (its decisions differed from the exact RLS
in 94 to 104 of 116 in six low-ratio cases); that is fixed, and unrounded it now decides as the exact
RLS in all six, and with 24-bit mantissas in all 169 judged bursts of section 4.
