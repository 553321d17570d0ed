==================================================================
mend4: a scale code on every bank word
==================================================================

1 Purpose
=========

Run mend3 left the datapath missing the decision limit of the specification (section 2.5) where the
initial energy E0 lies between 1/16 and 1/4 of the input power, and concluded that the gain's bits
were not what decided these cases. This run finds what does, builds the remedy into the bit-exact
model and measures it. The model change is kept as runs/mend4_model.patch, which applies with
``git apply`` at commit 36edcf9 and after it. Then ``make microcode`` rewrites the ROM, and
``make sweep`` and ``make cases`` run the patched model. The RTL is unchanged, so the bench still
runs the present datapath.

The bench's decisions run now holds a ninth case, two_path: the two-path channel (0.8+0.3j,
0.4-0.2j) at symbol spacing through the pulse (0.12, 0.55, 1, 0.55, 0.12), -10 dBFS, SNR 18 dB,
lambda 0.98 and E0 0.08 of the input power, drawn once with seed 4040 (commit 36edcf9).
``signoff run signoff/nance_dfe.toml --only lock,design,bench`` of that commit read lock and design
passing and bench 14 of 16, the decisions run failing on the new case as on the two before it:

    NOTE case two_path RLS reference: 0 symbol errors (0.0%), 13 decisions differ (5.6%), 232 compared
    ERROR ... case two_path: 5.6% of the decisions differ from the RLS reference, more than 2%

2 Where the bits are lost
=========================

A script run outside the tree and not kept rounds the update's operation list in doubles, holding
every bank word in the format it is stored in. It gives ``sweep.py``'s grid of run mend3, with 169
judged bursts. Scalars are 16-bit floats and lane scalars 16-bit fractions under an ideal exponent. The table
counts the judged bursts over 2 % and, among them, those whose reference makes no symbol error.

==============================================================  ====================  ================
Vector and gain words                                           Over 2 %              Clean reference
==============================================================  ====================  ================
Present formats, gains under one exponent a pass                30                    6
Gains under an exact block exponent at each write               19                    1
Vectors and gains under exact block exponents at each write     14                    0
Vectors exact, gain exponent from the last update, +2 bits      23 (gains saturate)   5
Every exponent from bounds on the inputs, one a region          55                    28
Each word its own 16-bit mantissa (ideal bound)                 10                    0
A 2-bit scale code on each word                                 12                    0
==============================================================  ====================  ================

The late gain does decide these cases, but only together with the vectors. Neither alone is enough,
and an exponent chosen before the write cannot do it. The gains grow by more than 2x between two
updates at the start of training, so an exponent taken from the previous update saturates. Bounds
taken along the gain chain waste 1 to 5 bits by its end. Only a scale chosen at the write, from the
value being written, reaches the ideal bound. This emulation reads 30 where the bit-exact datapath
reads 36, so its figures set a direction only. The review of section 4 showed this (finding R1).

3 The bit-exact change
======================

runs/mend4_model.patch makes three changes.

1. Scale codes. Every bank word carries a 2-bit code c, and its halves stand for their value times
   2^-c. A write takes the largest c for which both rounded halves fit in 16 bits. A word saturates
   with c = 0 only when no such c exists. Preloads and products are shifted by -c, V_FILL writes
   c = -x for a lane exponent x below 0, and V_MOVE copies the code.
2. Lane scalars. The gain stages' lane scalars (GSEL_PLUS) and the error scalars (GSEL_MINUS) take
   the smallest exponent from -3 that keeps them in range, up to 0 and 7 respectively. V_GAIN
   applies the exponents of both of its scalars. Without this, the chain's scalars, such as
   sf2 * E0 / 4 late in a pass, keep fewer than 10 significant bits, and no storage of the words
   gives those bits back.
3. Formats and accumulator. The weights are held as Q4.12 and A3's decision part as Q2.14 (the
   alignments of runs/mend3_formats.patch). The accumulator keeps 6 more fraction bits (Q10.36,
   46 bits), so every shift stays exact.

The ROM keeps its placement: 177 cycles an update, 169 kernel words and 31,993 cycles a burst by the
generator. ``make microcode`` matches program order on 3 bursts. The following results are bit-exact
and come from ``sweep.py`` at eight to twelve processes.

=========================================  ========  =============================  =========
Grid (judged bursts)                       Present   Patched                        Clean
=========================================  ========  =============================  =========
Run mend3's grid, seeds 0 and 1 (169)      36        12, largest 11.2 %             0
The same, seeds 2 and 3 (157)              30        4, largest 5.2 %               0
E0 2^-8 to 2^-4, lambda 0.98 (320)         0         0, largest 0.9 %               0
=========================================  ========  =============================  =========

The third grid has four channels, SNR 15, 20 and 25 dB and seeds 0 to 2. The last column counts the
patched misses whose reference makes no symbol error. The present figures of the first and third
grids are those of run mend3, and the first was read again at commit 36edcf9.

Every remaining miss has a reference that makes 1 to 3 symbol errors, like the misses of the ideal
bound. The cases of ``make cases`` read as follows, in decisions that differ from RLS.

============  ===========  ===========
Case          Present      Patched
============  ===========  ===========
workload      6 of 1392    2 of 1392
commit        1 of 464     2 of 464
commit_alt    27 of 464    14 of 464
low_ratio     31 of 232    0 of 232
held_out      13 of 232    0 of 232
two_path      13 of 232    0 of 232
============  ===========  ===========

The other cases read as before. commit_alt's 14 lie in a burst whose reference makes 27 symbol
errors. That burst is not judged. A second script run outside the tree and not kept drew the seven
bursts that close the opening report, with four seeds each and the issue's channels, levels,
LAMBDA and ENERGY values. 26 of the 28 were judged, and the present datapath misses in 9 of them,
the patched one in none.

Each part was also measured alone on the first grid, and no part suffices without the others.

==============================================  ================  ===========================
Parts                                           Over 2 %          Reference without error
==============================================  ================  ===========================
Codes alone                                     24                3
Codes and lane exponents                        14                1
Codes on gain words only, lane exponents        22                1
Lane exponents and formats, no codes            31                7
Codes, lane exponents and formats (the patch)   12                0
==============================================  ================  ===========================

A 3-bit code read 25 alone and 11 with the lane exponents, so 2 bits are kept.

4 Review
========

The change as first written was reviewed before any RTL, on its arithmetic and on its hardware, by
reviewers given the requirements, the change and the present specifications. It then held 2-bit
codes alone. The findings are in the design review record (section 6). The lane exponents and
formats of section 3 answer the arithmetic findings R1 and R8. The hardware findings stand against
the patch as much as against the first version.

- The write's code choice needs a pipeline stage of its own (H1), so every write lands a cycle
  later. Two cross-update dependencies of the stored placement have no slack, and 177 cycles is not
  shown to hold (H4).
- The code must be read in the address cycle so that the network shift comes from a register (H2).
- The code arrays, one write and two read ports on 38 regions of 16 words, add about 5,200 cells,
  and the lanes about 1,700. The block would then count about 101,000 cells against the 93,000 the
  size check allows, where it counts 94,147 today (H3).

Finding H4 was measured on the generator. The patched model with runs/mend4_write_stage.patch on top, whose
written results reach the result register and the bank a cycle later (V_DOT and the kept
accumulator as before), fails the stored placement (c2ft issues before c1ft allows). ``microcode.py --solve 177 184 --seconds 900``
with OR-Tools 9.15 at five threads placed 184 cycles and then found no placement at 183 in 900 s,
which does not prove that none exists:

    update cycles        184
    burst cycles         33228
    decision loop        9 cycles from the last weight read (limit 10)

A burst would then take 33,228 cycles, 1,219 more than the 32,009 of interface section 4.4. A search
at 180 cycles from no starting placement found none in 300 s.

5 Not done
==========

The RTL was not changed, so nothing of this run was synthesized, placed or run on the bench. The
patched model's cases were written to a scratch folder and not committed, because the RTL would not
match them. The scale codes raise the flop count by well over 1,200 and the size check's count well past
its limit, and they need a new write stage and a new search of the placement. The precision mend
therefore stays open until the RTL and a layout of it exist. The requirements' "products accumulate
exactly in 40 bits" becomes 46 bits, and each stored word becomes 34 bits with its code. Both go
beyond the requirements' text as written. Finding A5 (a shifted product wrapping the accumulator)
stays open, because the patch's largest shift in the kernel, 16 bits, still wraps 46 bits for two
full-scale halves.
