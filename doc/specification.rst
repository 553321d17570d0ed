=====================================
Nance-DFE datapath specification
=====================================

1 Number formats
================

Every vector entry and lane operand is a complex pair of 16-bit two's-complement halves, stored as one
bank word {Q[31:16], I[15:0]}. A vector whose entries meet both samples and decisions holds its sample
part (the entries that multiply samples) and its decision part (the entries that multiply decisions)
in formats of their own. The formats are listed in the following table.

==============================  ==========  ========================================================
Quantity                        Format      Notes
==============================  ==========  ========================================================
Samples r, regressor lines      Q1.15       after derotation and the burst scale, per I and Q
Training and decisions d        Q1.15       8PSK points, 0x5A82 for 1/sqrt(2), 0x7FFF for 1
Weights w                       Q3.13       sample and decision parts
A2, A3, sample part             Q3.13       entry 0 holds 1 (0x2000)
A2, A3, decision part           Q1.15
B1                              Q5.11       sample and decision parts
B2, B3, sample part             Q2.14       the entry of the leaving sample holds -1 (0xC000)
B2, B3, decision part           Q1.15
Gains kt, k1 .. k3, r1, r2      Q1.15       mantissa under the block exponent G
Unit word                       Q4.12       0x1000
Energies, factors, scalars      float       section 3.2
Lane scalars L0 to L15          Q1.15       complex, with a 3-bit exponent x from 0 to 7
Accumulator                     Q10.30      40 bits, wraps modulo 2^40
==============================  ==========  ========================================================

A lane scalar with halves L and exponent x stands for L * 2^x. A positive real float (m, e) with m in
[0x8000, 0xFFFF] has the value (m / 2^16) * 2^(e - 32), and zero is m = 0. The ENERGY register holds the
initial energy E0 in this format and resets to 0x1B8000 (2^-6). The accepted input level is an RMS
sample magnitude from -30 dBFS to -6 dBFS, and the accepted initial energy lies from 2^-8 to 2^-4 and
must not be less than the input power divided by 16. The accepted forgetting factor lies from 0.95 to
0.99 (LAMBDA 0xF333 to 0xFD71). Outside these ranges the recursion may saturate or call the rescue of
section 2.6.

Every burst is scaled by 2^s, where s is the burst scale of section 6.1, from 0 to 7. IO_LOADWORD
shifts each sample half left by s as it enters the regressor, and the ENERGY source of the scalar
unit reads E0 4^s (section 3.3). The recursion therefore runs on the scaled burst and starts every
entry, the decision entries too, from the initial energies of section 2.3 with E0 4^s in place of E0.

A gain mantissa k stands for k * 2^-G, where G is the block exponent of section 3.4. The set-up words
of each pass write G = e - 35 for both parities, with e the exponent of E0 4^s, so the mantissa holds
from K * E0 4^s / 8 to K * E0 4^s / 4, and gain entries below 4 / (E0 4^s) do not saturate.

2 Recursion
===========

2.1 Form
--------

The gain is computed exactly for the equalizer's own regressor by a three-channel fast transversal
recursion with sequential processing. Per symbol three entries join the regressor (the decision of the
symbol and the two samples of the next word) and three leave it (the oldest decision and the two oldest
samples). The update therefore extends the a priori gain by one entry per joining value, in three
forward stages, and shrinks it by one entry per leaving value, in three backward stages. Each stage has
the FAEST form with an inverse conversion factor al (al >= 1). The decision stage needs no predictor of
its own, because the least-squares predictor of the decision d(m) from the regressor u(m) is the filter
w itself, its forward error is the filter error xi and its update is the weight update. N = 14.

The regressor of update m is u(m) = [S(0..9), D(0..3)], the ten newest T/2 samples and the four newest
decisions of the regressor lines of section 7.5. Its extensions and reductions are named in the
following table, where a vector's entries are in the order of the lines, newest first.

======  ======================================================  =======
Vector  Entries                                                 Length
======  ======================================================  =======
v1      u(m) with d(m) added at the head of the decisions       15
v2      v1 with the earlier sample of the next word added       16
v3      v2 with the later sample added                          17
r1      v3 without its oldest decision                          16
r2      r1 without its oldest sample                            15
u(m+1)  r2 without its next oldest sample                       14
======  ======================================================  =======

The state of the recursion is the a priori gain kt of u(m), the weights w, the forward error filters
A2 (over v2, entry 0 = 1) and A3 (over v3, entry 0 = 1), the backward predictors B1 (over r1), B2 (over
r2) and B3 (over u(m+1)), the forward energies E1, E2, E3 (held as lam * E), the backward energies Q1,
Q2, Q3 and al. With lam the forgetting factor and g = 1/al, update m takes the following steps.

1. y = w^H u(m), decision d(m), xi = d(m) - y.
2. w = w + kt * conj(xi) * g.
3. Decision stage: sf1 = xi / (lam E1), k1 = [kt with 0 inserted at d(m)] - sf1 * [w with -1 inserted
   at d(m)], al1 = al + abs(xi)^2 / (lam E1), E1 = lam E1 + abs(xi)^2 * g.
4. Earlier sample: ef2 = A2^H v2, sf2 = ef2 / (lam E2), k2 = [0, k1] + sf2 * A2, al2 = al1 +
   abs(ef2)^2 / (lam E2), A2 = A2 - [0, k1] * conj(ef2) / al1, E2 = lam E2 + abs(ef2)^2 / al1.
5. Later sample: the same with A3, E3, v3, k3 = [0, k2] + sf3 * A3 and al3, using al2.
6. Oldest decision: mu1 is the entry of k3 at the leaving decision, eb1 = lam Q1 * mu1, r1 = k3
   without that entry + mu1 * B1, ar1 = al3 - lam Q1 * abs(mu1)^2, B1 = B1 + r1 * conj(eb1) / ar1,
   Q1 = lam Q1 + abs(eb1)^2 / ar1.
7. Oldest sample: the same with mu2 = entry of r1 at the oldest sample, B2, Q2, giving r2 and ar2.
8. Next oldest sample: the same with mu3 = entry of r2, B3, Q3, giving kt = gain of u(m+1) and al =
   ar3. The rescue test of section 2.6 follows.

Every division is a reciprocal of the unit of section 4, eight an update: 1/(lam E1), 1/(lam E2),
1/(lam E3), 1/al1, 1/al2, 1/ar1, 1/ar2 and 1/ar3. The last one is the g of the next update's weight
update. The update is exact: in double precision the operation list of the reference model gives the
gains of the exact RLS of section 2.5 to a relative 1e-12 and the same decisions on every test burst.

2.2 Entry of samples and decisions
----------------------------------

Each update loads one burst word and slices one decision. IO_LOADWORD shifts both samples into S and P
(PMODE 2), so P[0..11] holds the twelve sample entries of v3. IO_SLICE shifts the decision into D, and
the five entries of D after the slice are the decision entries of v1 to v3. Update m slices d(m) before
its gain stages and loads the word of update m + 1, so the dot products ef2 and ef3 use P[1..11] with
D[0..4] and P[0..11] with D[0..4]. The decision value for xi reaches the scalar unit through a
one-entry V_DOT of a unit word (0x1000 in Q4.12) with D[0].

For symbol n a forward pass has u = [r(2n+5), r(2n+4) .. r(2n-4), d(n-1) .. d(n-4)], and a backward
pass has u = [r(2n-4), r(2n-3) .. r(2n+5), d(n+1) .. d(n+4)], newest first in both.

The floating-point model gives the following largest magnitudes over the four test channels at SNR
15 and 25 dB, three bursts each, for input levels of -6, -12, -18, -24 and -30 dBFS and initial
energies of 2^-8, 2^-6 and 2^-4 in the combinations that section 1 accepts.

=============================  ===============  =============================================
Quantity                       Largest value    Note
=============================  ===============  =============================================
Weights w                      25.7             grows as the inverse of the input level
Forward filters A2, A3         2.8              entry 0 is 1
Backward predictor B1          61.7             predicts a decision from samples
Backward predictors B2, B3     1.7
Gains kt, k1 .. k3, r1, r2     1.13 / E0        decision entry of the first training update
=============================  ===============  =============================================

The weights exceed Q1.15 at every input level (3.1 at -6 dBFS), B1 exceeds Q4.12 and the gain
mantissa exceeds 1, so a datapath that holds each vector in one fixed format saturates. Section 2.7
shows that no other division of the 16 bits keeps the recursion near exact RLS, and section 2.8 gives
the formats by vector part of the present datapath.

2.3 Start of a pass and what the form leaves out
------------------------------------------------

A fast transversal recursion is exact only for data that enter through its stages. Each pass therefore
starts with cleared lines (prewindowing) and runs five leading updates whose decisions are forced to
zero, while the first five words of the regressor are loaded. From the sixth update on, the regressor is
complete and the gain is the exact least-squares gain of u(m) over the exponentially weighted window of
all updates of the pass. The leading updates add their partly filled regressors to that window with a
zero desired value, and the initial correlation is the diagonal
E0 * [lam^0, lam^0, lam^-1, lam^-1 .. lam^-4, lam^-4, lam^0 .. lam^-3], which keeps every time shift of
the window consistent. The initial energies are E1 = E2 = E3 = E0, Q1 = E0 lam^-4 and Q2 = Q3 =
E0 lam^-5.

The form leaves out nothing of the least-squares problem. It differs from an RLS that starts with the
full first regressor and P = I / E0 only through this window start, which costs about 2.5 dB of mean
squared error at the end of training and 1 to 3 % of the tracking decisions at 15 dB (section 2.4).

2.4 Status of the choice
------------------------

The candidate forms were measured in floating point against exact RLS (P = I / E0, full first regressor)
on the same bursts: 8PSK, T/2 Gaussian pulse, static channels flat, three-path (1, 0.6j, -0.3) and
five-path (1, 0, 0, 0.5 - 0.3j, 0.2), SNR 15 and 25 dB, lam = 0.98, E0 = 2^-6, 20 bursts per case (40
for the chosen form), both half-bursts. The mean squared error is taken over the last six training
symbols and over the tracking symbols, and the decision difference is the share of tracking decisions
that differ from those of exact RLS. The ranges over the six cases are given in the following table.

=============================================  ===============  ===============  ================
Form                                           Training (dB)    Tracking (dB)    Differ from RLS
=============================================  ===============  ===============  ================
Exact RLS                                      -8.3 .. -22.6    -6.3 .. -24.4    0
Single input, newest sample (former form)      +71 .. +85       +133 .. +211     86 .. 88 %
T/2 recursion and decision recursion, block    -3.0 .. -5.2     -2.0 .. -5.8     28 .. 57 %
T/2 recursion, normalized decisions, block     -4.8 .. -13.0    -2.7 .. -11.6    2.2 .. 49 %
Exact within each block, symbol rate, block    -3.9 .. -10.4    -2.9 .. -15.3    1.4 .. 50 %
Even, odd and decision lines, block            -5.5 .. -18.5    -4.7 .. -21.5    0 .. 40 %
Interleaved three-entry line                   -3.5 .. -6.3     -1.2 .. -4.9     37 .. 67 %
Three-channel sequential (chosen)              -7.5 .. -16.7    -5.7 .. -20.9    0 .. 25 %
=============================================  ===============  ===============  ================

Every aligned form converges, because its gain is a positive definite matrix times the actual regressor,
but a block-diagonal gain ignores the correlation between the samples and the decisions, and 26
training symbols are too few for the slower convergence that follows. The chosen form differs from
exact RLS by 1.4 % (flat) and 2.0 % (three-path) of the decisions at 15 dB, by none at 25 dB, and by 3.3
and 25 % on the five-path channel, where exact RLS itself makes 1.6 and 26 % symbol errors.

The cost of each form in this instruction set is given in the following table. MACs are complex
multiply-accumulates per update, the filter's 28 included, and the serial chain is the longest
dependency path of one update without resource limits.

=============================================  =========  ===========  ==============
Form                                           MACs       Reciprocals  Serial chain
=============================================  =========  ===========  ==============
Single input, newest sample (former form)      98         2            about 105
T/2 recursion and decision recursion, block    about 150  6            two T/2 steps
Even, odd and decision lines, block            about 100  6            about 105
Three-channel, own decision predictor          about 240  11           not scheduled
Three-channel, filter as decision predictor    229        8            162 cycles
=============================================  =========  ===========  ==============

At two complex MACs a cycle the chosen form needs at least 115 cycles, and section 8 gives its
scheduled figure. It cannot meet 80 cycles an update with eight lanes.

2.5 Reference
-------------

The exact double-precision RLS equalizer that the bench compares with runs over the same regressors as
the recursion: cleared lines at the start of each pass, the five leading updates with zero decisions
and the initial correlation of section 2.3 with E0 4^s in place of E0, over the burst scaled by 2^s
(section 1). The bench fails when,
in any case whose reference makes fewer than 5 % symbol errors, more than 2 % of the tracking decisions
of the bit-exact model differ from the reference.

2.6 Rescue
----------

The rescue test is S_RANGE on al of update m + 1 (1 <= al < 1024, exponent 33 to 42), together with the
range flags of the eight reciprocal operands. A rescued update m writes, with COND = 2, al = 1, g = 0
and a zero copy factor, so update m + 1 leaves the weights unchanged and builds its gain from the
entering terms alone. The predictors and energies are kept, so a rescue restarts the gain only, and the
recursion is not exact again until the next pass. stat_rescue pulses once per rescued update.

2.7 Precision
-------------

The recursion is exact only while its vectors are the exact least-squares quantities, because every
stage builds the next gain from them. Rounded vectors give a gain that no longer matches them, and
the error grows from update to update until the gains and predictors saturate or the recursion
diverges. This is what happened in the bit-exact datapath of the first release, which held each vector
in one fixed format.

The precision that the recursion needs was measured in the floating-point model of the operation
list, with chosen vectors rounded to nearest after every write and all else in double precision.
The gains were rounded as mantissas under an ideal block exponent, taken in each update from the
largest of its a priori gain entries and its three new entries. Five points were run: the three-path
channel at SNR 25 dB, -18 dBFS with each initial energy of section 2.2, -30 dBFS with 2^-6 and
-6 dBFS with 2^-4. For each group of vectors rounded alone, the following table gives the fewest
fraction bits with which no pass diverged, and the word width that this needs with the largest value
of section 2.2.

=====================  =============  ===============  ===========
Rounded vectors        Largest value  Fraction bits    Word width
=====================  =============  ===============  ===========
Weights w              25.7           14               20
A2, A3                 2.8            14               17
B1                     61.7           15               22
B2, B3                 1.7            15               17
Gains                  1.13 / E0      18 (mantissa)    19
=====================  =============  ===============  ===========

With every vector and scalar rounded at once, the test covers the four channels at SNR 15 and 25 dB,
two bursts each, at -6, -18 and -30 dBFS with the initial energies of section 2.2. Of the 56 cases,
41 have a reference that makes fewer than 5 % symbol errors, and the limit of section 2.5 applies to
them. In the rows that name fraction bits, the gain mantissas have the same number of fraction bits,
and the vectors keep their full integer range, so they never saturate. The results are given in the
following table.

=======================================================  ==============  ==========
Configuration                                            Cases over 2 %  Largest
=======================================================  ==============  ==========
Bit-exact datapath of the first release                  41 of 41        90.5 %
Vectors 16 fraction bits, scalars 16-bit mantissas       25 of 41        diverges
Vectors 24 fraction bits, scalars 16-bit mantissas       13 of 41        diverges
Vectors 20 fraction bits, scalars 24-bit mantissas       1 of 41         2.2 %
Vectors 24 fraction bits, scalars 24-bit mantissas       0 of 41         0 %
Exact RLS of section 2.5, weights rounded to Q6.10       1 of 41         2.6 %
=======================================================  ==============  ==========

Scaling a burst by the power of two that brings its largest half between 0.5 and 1 takes its input
level to -3 .. -12 dBFS, because the RMS level of the test bursts lies 2.9 to 5.8 dB below their
largest half. When the initial energies of the sample entries are scaled by the square of the same
power, the decisions of section 2.5 do not change. With only the sample entries' energies scaled, the
three-channel recursion gains nothing from it. With scaled bursts, 16-bit words (w in Q5.11, A2 and A3 in Q4.12, B1 in Q7.9, B2 and B3 in
Q3.13), gain mantissas under the ideal exponent with three bits of headroom and exact scalars, all
41 cases exceed 2 %.

With the initial correlation of section 2.3, the recursion needs 14 fraction bits of weight and 18 bits
of gain mantissa even with every other quantity exact, so no 16-bit format of these vectors brings the
three-channel recursion within section 2.5. Section 2.8 gives the cause and a start that removes it.

The conventional recursion, which updates the inverse correlation matrix P itself, holds 16-bit
rounding. It was measured on scaled bursts as above, with P kept as its upper triangle and the lower
one read as its conjugate. P, the gain and the factors of the rank-one update were 16-bit mantissas
with one block exponent for the sample entries and one for the decision entries, each set after every
update from the largest diagonal entry of its part of P. Weights were Q4.12, scalars had 16-bit
mantissas and the division of P by the forgetting factor was exact. Over the four channels at SNR 15,
20 and 25 dB, three bursts each, at -6 to -30 dBFS in steps of 6 dB with the initial energies of
section 2.2, none of the 108 cases that section 2.5 covers exceeded 2 %, the largest difference was
1.7 % and nothing saturated. With both triangles of P updated on their own, 24 of the 108 cases
exceeded 2 %. The recursion takes about 430 complex products an update with the filter, against 229
for the three-channel form.

Error feedback and a least-squares lattice were measured as the remaining ways to keep a fast
least-squares update. In the error-feedback forms each backward stage computes its a priori backward
error twice, from the gain as lam Q mu and by definition as the leaving entry less B^H times the reduced
vector. As in the single-channel stabilized recursion, the predictor update uses the value from the gain
plus 1.5 times the difference of the two, the energy update the same plus 2.5 times the difference, and
the conversion factor the direct value (ar1 = al3 - Re(conj(mu1) eb1) in the first stage), while the
gain reduction keeps mu. With negative constants a small perturbation of the predictors grows to
divergence within one pass, so this sign is the stabilizing one. One form also computes the conversion
factor of the next update directly, as al = 1 + u(m+1)^H kt. The lattice orthogonalizes the regressor
lag by lag, with the newest sample, the sample before it and the last decision as its channels, in 66
error-feedback cells of a priori form and 14 joint-process cells, and forms its conversion factors as
ratios of energies. In double precision every form gives the decisions of exact RLS, with filter outputs
within a relative 4e-13 and transversal gains within 2e-11 (model/precision.py with --exact). In the
rounded runs every transversal vector is a 16-bit mantissa under a block exponent taken from the new
vector itself, one for the vector or, where stated, one for its sample entries and one for its decision
entries. Lattice coefficients are 16-bit words with one exponent for each lag group or for each
coefficient. Lane scalars are 16-bit two's-complement mantissas, every other scalar is a float of
section 3.2, sums of products are exact before each rounding, and the rescue of section 2.6 applies to
the transversal forms. Each row of the following table is one run of model/precision.py over the grid of
the conventional recursion above, with the arguments shown, and MACs and reciprocals are counted per
update as in section 2.4.

===================================  ============================  ====  ======  ==========  =======  ========
Form                                 Arguments                     MACs  Recip.  Over 2 %    Largest  Rescues
===================================  ============================  ====  ======  ==========  =======  ========
Form of section 2.1                  ftf                           229   8       33 of 108   34.8 %   21,028
Feedback, one exponent a vector      sftf                          274   8       20 of 108   25.6 %   2,463
Feedback, two exponents a vector     sftf --split                  274   8       13 of 108   12.4 %   1,711
Feedback, direct al, two exponents   sftf-alpha --split            288   8       10 of 108   19.0 %   1,514
The same with 18-bit words           sftf-alpha --split --bits 18  288   8       1 of 108    7.2 %    0
Lattice, one exponent a lag group    lattice                       240   67      5 of 108    11.8 %   no test
Lattice, one exponent a coefficient  lattice --split               240   67      0 of 108    0 %      no test
===================================  ============================  ====  ======  ==========  =======  ========

In the runs of the table every pass that exceeds the float range also calls the rescue, and a vector or
coefficient saturates only by a rounding carry, in at most 69 writes a run. Of the 43 cases that the
16-bit feedback rows fail, 41 have the initial energy 2^-8. There the first training decisions raise the
conversion factor to about 300 and the decision entries of the gain to about 1 / E0, and when those
decisions leave, the oldest-decision stage cancels these entries down to about 10 while their rounding
error stays. Error feedback keeps the two backward errors consistent but cannot restore the lost bits.
Without the energy 2^-8 (--lowest-energy -6) the form with the direct conversion factor has none of 78
cases over 2 % and a largest difference of 1.1 %, but the energy 2^-8 is needed, because exact RLS
itself makes 3.0 % symbol errors at -30 dBFS with it, 10.2 % with 2^-6 and 44 % with 2^-4. Its exponents
are also ideal. With each exponent taken instead from the previous version of its vector with one bit of
headroom (--headroom 1), so that the datapath could set it before the write, every one of the 108 cases
exceeds 2 %, because the gains grow by more than a factor of two in one update at the start of training
and saturate.

With the initial correlation of section 2.3, no fast transversal form, with or without error feedback,
holds 16-bit words within section 2.5. The conventional update of P meets the limit in all 108 cases
with one reciprocal an update, but it is not a fast transversal update and takes about 430 complex MACs
against 229. The lattice with one exponent a coefficient, which is normalized from its exact value like
a float, also meets the limit with no differing decision. It needs the reciprocal of every reference
energy, 67 an update against 8, and the conversion factors of its 14 backward errors form a chain of 14
reciprocals in series, whose latency alone (14 times 8 cycles, section 7.3) exceeds the 80 cycles an
update of section 2.4.

2.8 Scaled bursts
-----------------

The bits of section 2.7 are lost where the decision entries meet the sample entries. Section 2.3 starts
every entry from E0, while a decision has unit power and E0 may be as low as 2^-8. In the first
training updates the decision entries of the gain rise to about 1 / E0, and the oldest-decision stage
later cancels them to about 10 while their rounding errors stay.

The burst scale s is the largest left shift, at most 7, that keeps every half of the derotated burst
within 16 bits, so the largest half of a scaled burst lies from 0.5 to 1 unless the limit applies. A recursion over the scaled
burst that starts every entry, the decision entries too, from the initial correlation of section 2.3
with E0 4^s in place of E0 keeps the sample entries' problem as it was and starts the decision entries
from E0 4^s. The exact RLS over this initial correlation makes 6.08 % symbol errors over the grid of
section 2.7, against 7.53 % with that of section 2.3. By initial energy it makes 3.14, 4.24 and 9.30 %
at 2^-8, 2^-6 and 2^-4, against 2.95, 4.75 and 12.50 %, and at -30 dBFS 13.4 % against 19.1 %.

The following table gives runs of model/precision.py with --scale over the grid of section 2.7, each
judged against the exact RLS over the same initial correlation. Of its 144 cases, 105 have a reference
under 5 % symbol errors, against 108 with the initial correlation of section 2.3. In the rows with fixed formats, w, A2, A3, B2 and B3 are Q4.12 or Q3.13 as
stated, B1 is Q4.12, and the gains are mantissas under one exponent a pass that holds gains up to 2 / (E0
4^s), rounded up to a power of two (--fraction and --gain-headroom 1). In the rows fixed by part, the
sample and decision parts of a vector take formats of their own, set from their largest values over the
grid in exact arithmetic: w Q3.13, A2 and A3 Q3.13 and Q1.15, B1 Q5.11 and Q4.12, B2 and B3 Q2.14 and
Q1.15. Lane scalars are 16-bit mantissas under ideal exponents, as in section 2.7.

================================  ================================  ==========  =======  ========
Form                              Vectors                           Over 2 %    Largest  Rescues
================================  ================================  ==========  =======  ========
Form of section 2.1               ideal exponents, split            0 of 105    0.0 %    553
Feedback                          ideal exponents, split            0 of 105    0.0 %    0
Form of section 2.1               exponent from the last version,   81 of 105   55.5 %   18,502
                                  1 bit of headroom
Form of section 2.1               the same, 2 bits of headroom      26 of 105   27.6 %   6,850
Form of section 2.1               fixed, Q4.12                      4 of 105    9.2 %    5,832
Form of section 2.1               fixed, Q3.13                      3 of 105    4.0 %    4,718
Feedback                          fixed, Q4.12                      1 of 105    3.7 %    0
Feedback                          fixed, Q3.13                      0 of 105    1.7 %    0
Feedback, k3 = 0                  fixed, Q3.13                      0 of 105    1.7 %    396
Feedback, direct al               fixed, Q3.13                      1 of 105    3.7 %    0
Form of section 2.1               fixed by part                     7 of 105    6.3 %    5,995
Feedback                          fixed by part                     1 of 105    2.0 %    0
Feedback, k3 = 0                  fixed by part                     0 of 105    0.9 %    495
================================  ================================  ==========  =======  ========

A lane cannot give its scalar an ideal exponent. It adds the product of a gain mantissa k = K 2^G and a
lane scalar L, both below 1 in magnitude, so a scalar c that multiplies a gain in a weight or predictor
update (xi g, ef2 / al1, ef3 / al2 and each backward error divided by its factor) is held as L = c 2^(-G - a),
where a is the alignment of the gain half (3 when it is read as Q4.12). Both stay below 1 only while
K c < 2^a. In exact arithmetic over scaled bursts the gain reaches 1.56 / (E0 4^s), these scalars reach
1.25 and their product 12.2, and over unscaled bursts the product reaches 141 (model/precision.py
--ranges). One gain exponent a pass therefore cannot serve a pass whose scaled initial energy is below
about 1, because the gain at the start of the pass and the scalars set opposite bounds on G. A
datapath brings the three-channel form within section 2.5 only once it scales the burst,
starts every entry from E0 4^s, holds the weights and predictors in fixed formats by part with error
feedback, and either gives each lane scalar an exponent of its own, applied as a shift of its products,
or moves the gain exponent with the gain from update to update. Error feedback needs the direct
backward error of each backward stage, a dot product over 16, 15 and 14 entries, which adds 45 complex
MACs and 90 pair cycles to the 521 of the first release's 174-cycle kernel. Each stage also takes two
dot words over the sample and decision lines, the loads of their results and a few scalar words to
form the corrected errors, some 24 to 33 words against the 34 issue slots that that kernel's 140 words
left free. A bit-exact model of such a datapath, with lane scalar exponents from 0 to 7
and B2 moved to bank B, meets section 2.5 over the grid (0 of 105 cases over 2 %, largest 1.7 %). With
formats by part, the conversion factor's decrement taken from the direct backward error through an
operation that keeps the real part of a product, and gains up to 4 / (E0 4^s), it reads 0 of 105
cases over 2 % (largest 0.6 %), no burst over 2 of 116 decisions and no rescue. Its kernel has 167
words, which fill 96 % of the issue slots of a 174-cycle update, and loads pair F with 172 cycles, 99 %
of its cycles. It was placed at 193 cycles, 35,203 cycles a burst against 31,803, and no placement was
found at 174, 184 or 192 cycles (run precision2). The burst may not grow, so more issue or operand
bandwidth is needed. With feedback constants of 1.5, 2 and 2 and the conversion factor's decrement
taken from the energy's corrected error, the same datapath reads 0 of 105 cases over 2 % (largest
0.3 %), but it still misses the limit where the initial energy lies between 1/16 and 1/4 of the input
power, which section 1 accepts and the grid does not reach. The datapath of section 3 is this datapath:
scaled bursts, formats by part with error feedback, lane scalar exponents, these feedback constants,
a scalar issue slot beside each word, a network read on port B beside a home read, and sixteen lane
registers, with the update placed at 177 cycles (section 8). On the bench it meets section 2.5 in
every judged case but low_ratio, an initial energy of a thirteenth of the input power at lambda 0.95,
where 13.4 % of the decisions differ, held_out, 0.078 of the input power at lambda 0.98 and
SNR 18 dB, where 5.6 % differ, and two_path, 0.08 of the input power at lambda 0.98, where 5.6 %
differ with a reference that makes no symbol error (runs mend2 and mend3).

These misses come from words and lane scalars that keep too few significant bits late in a pass.
The gains stay under the exponent set for their peak at the start of the pass, and the gain
stages' lane scalars, held relative to that exponent, keep fewer than 10 significant bits. Neither
the gains' nor the vectors' storage alone decides, and an exponent chosen before a write saturates,
because the gains grow by more than a factor of two between updates early in a pass. A bit-exact
model with three changes meets section 2.5 in every judged burst of its grids whose reference makes no symbol
error (run mend4, runs/mend4_model.patch). Every bank word carries a 2-bit scale code chosen at its
write. The gain stages' and error scalars take lane exponents down to -3, and the weights and A3's
decision part are one integer bit wider. It reads 12 of 169 judged bursts over 2 % on the grid of
run mend3, against 36, and 0 in low_ratio, held_out and two_path. All 12 misses have a reference
that makes 1 to 3 symbol errors, as the ideal 16-bit bound's do. The datapath of section 3 does not
hold these changes. Their review (design review record, section 6) puts the block at about 101,000
cells against the 93,000 that the size check allows, and shows that the write needs a pipeline
stage of its own.

The misses at low initial energy do not come from the gain alone. The gain's block exponent is set
for a pass from E0 4^s, and where E0 lies between 1/16 and 1/4 of the input power the late gain keeps
6 to 9 significant bits, but a gain exponent that follows the gain's largest word, which keeps 9 to
13, leaves the misses as they were. The update amplifies the rounding of its predictors. A change of
B1 or A2 moves the filter output at later updates by up to about 100 times its size where E0 is 1/16
of the input power, against about 35 where it is half of it. With every word and scalar rounded to a
16-bit mantissa under its own exponent, which no 16-bit datapath betters, the update misses the limit
in 10 of 169 judged bursts over levels of -6 to -30 dBFS, E0 of 1/16 to 1/2 of the input power,
forgetting factors of 0.95, 0.97 and 0.99, three channels and SNR 18 dB, with 20-bit mantissas in 1 and with 24-bit
in none, and the exact RLS with a relative noise of 3e-5 on each correction of P misses in 2 of them.
The datapath misses in 36 of the 169, by up to 24.1 % (model/sweep.py and model/sensitivity.py,
run mend3).

In exact arithmetic the weights reach 6.3 and the decision part of A3 1.2 at these initial energies,
beyond Q3.13 and Q1.15, and the datapath saturates the weights in 16 of the 169. The weights in
Q4.12 and A3's decision part in Q2.14 reduce the misses to 27 and clear low_ratio, but over levels
of -6 to -30 dBFS with E0 of 2^-8 to 2^-4 at lambda 0.98 and SNR 15 to 25 dB they miss in 4 of 320
judged bursts where the present formats miss in none, so one fixed format cannot serve both ranges
(run mend3).

3 Arithmetic
============

3.1 Lane arithmetic
-------------------

Each lane holds a 40-bit two's-complement accumulator in Q10.30, so a value v is held as the integer
v * 2^30. Every product multiplies a bank half X by a half Y of a lane scalar register or a regressor
entry, which is Q1.15. A bank half in the format Q(1 + a).(15 - a) has the alignment a, and its
product is added to the accumulator shifted left by a, which places it in Q10.30. Every pair word
carries two alignments of 3 bits and a flag, as given in the following table. The kernel uses
alignments 0 to 4 (Q1.15 to Q5.11).

=======  ==========================================================================================
Field    Use
=======  ==========================================================================================
HALIGN   alignment of the home half: the V_DOT products, the preload and the result shift
NALIGN   alignment of the network half: the V_AXPY and V_GAIN products
OUT15    result shift of 15 whatever HALIGN is, so that the result is Q1.15
=======  ==========================================================================================

In V_DOT the home half multiplies the regressor half, and the product is shifted left by HALIGN. In
V_AXPY and V_GAIN the network half multiplies the lane scalar half. A V_GAIN product is shifted left by
NALIGN. A V_AXPY product is shifted left by NALIGN plus the exponent x of L[SA] (section 3.3), so the
lane exponent enters as a shift of the network product. V_GAIN applies no lane exponent to either
scalar.

At the first slot of an entry the accumulator is loaded with the preload and the first product, and
every later slot of the entry adds its product. The preload is 0 for PRE = 0, the home half h shifted
left by p = 15 + HALIGN for PRE = 1, and for PRE = 2 the home half shifted left by
p = 15 + HALIGN + dg, where dg is the block exponent change of section 3.4. For PRE = 2 the preload is 0
when p < 0, and p is taken as 23 when p > 23. PRE = 3 is reserved.

The shifted products and the accumulator wrap modulo 2^40, and nothing in the lanes saturates before
the result. A preload is at most 2^38 in magnitude. A product of two halves is at most 2^30, so a
product shifted left by 9 bits or more can leave the 40-bit range, and the sum then wraps. The fields
allow a shift of up to 14 bits, and the kernel's V_AXPY words shift by up to 10 (NALIGN 3 with a lane
exponent of 7), which takes a product of two halves of -32768 to 2^40.

A result leaves the accumulator in one step. The accumulator is shifted right by the result shift s,
which is 15 + HALIGN, or 15 when OUT15 is set, rounded half to even on the s bits shifted out, and
saturated to -32768 .. 32767:

    r = sat16(rhe(acc / 2^s))

where rhe(x) is the integer nearest to x, with ties to the even integer. A result is therefore written
in the home format, or as Q1.15 with OUT15. No other rounding point exists in the lanes.

3.2 Float format
----------------

The scalar unit and the reciprocal unit work on complex floats. A float holds two signed mantissas c_r
and c_i, each an integer from -65535 to 65535, and one unsigned 6-bit exponent e, and stands for
(c_r + j c_i) * 2^(e - 48). A float is normalized when max(abs(c_r), abs(c_i)) lies from 32768 to
65535. Zero is c_r = c_i = 0 with e = 0, and every other float held in a register is normalized. A
real float has c_i = 0, so a positive real float (m, e) has the value (m / 2^16) * 2^(e - 32) of
section 1.

Every scalar result is first formed exactly and then rounded once by the function F(v) below, where
v = v_r + j v_i is the exact value (a dyadic rational).

1. If v = 0, the result is zero.
2. Otherwise e is the integer for which max(abs(v_r), abs(v_i)) * 2^(48 - e) lies in
   [32768, 65536), and c_r = rhe(v_r * 2^(48 - e)), c_i = rhe(v_i * 2^(48 - e)).
3. If max(abs(c_r), abs(c_i)) = 65536 after rounding, e is raised by one and both mantissas are
   rounded again from the exact value, so that the result is rounded only once.
4. If e > 63, the result is formed with e = 63, c_r and c_i rounded at that exponent and each clamped
   to -65535 .. 65535 (saturation).
5. If e < 0, the result is zero (flush).

A float is converted to a lane half by L(x) = sat16(rhe(x * 2^15)), applied to each part.

3.3 Scalar unit
---------------

The scalar unit holds 24 float registers, F0 to F15 and F24 to F31, named by their register codes, and
writes the sixteen lane scalar registers L0 to L15 that the pairs read. Each lane scalar register holds
a complex pair of 16-bit halves {Q, I} and a 3-bit lane exponent x. A scalar word names a destination
SDST and sources SSRCA (a) and SSRCB (b). Source codes 0 to 15 and 24 to 31 are the float registers,
code 16 is the forgetting factor, code 17 the initial energy and codes 18 to 23 read as zero. The
forgetting factor reads as F(LAMBDA / 2^16), and the initial energy as F(m * 2^(e - 48 + 2s)) with
m = ENERGY[15:0], e = ENERGY[21:16] and s the burst scale (section 6.1), so the ENERGY source reads
E0 4^s and an unnormalized ENERGY value is normalized on the way in. Destination codes 0 to 15 and 24
to 31 are the float registers. Destination codes 16 to 23 name a lane register for S_TOFIX and S_IMM,
L[8 * SLANE + SDST - 16], with SLANE the lane bit of the scalar word (section 7.1).

The flags CA and CB replace a and b by their conjugates before use, and NG negates the result before
rounding. The adjust exponent k of S_LOAD and S_TOFIX is the signed 6-bit field ADJ plus the block
exponent term selected by GSEL (0 none, 1 plus G, 2 minus G, 3 plus dg), where G is the block exponent
of the word's own update and dg its change from the update before (section 3.4). The operations are
given in the following table.

========  ===  ====================================================================================
Op        OP   Result
========  ===  ====================================================================================
S_LOAD    0    F[dst] = F((A_r + j A_i) * 2^(k - 30)), A_r and A_i the accumulators of pair a (0 W,
               1 K, 2 F, 3 B) at the end of its last entry
S_MUL     1    F[dst] = F(a * b)
S_ADD     2    F[dst] = F(a + b)
S_SUB     3    F[dst] = F(a - b)
S_ABS2    4    F[dst] = F(abs(a)^2), a real float
S_CONJ    5    F[dst] = conj(a), exact
S_NEG     6    F[dst] = -a, exact
S_TOFIX   7    L[dst] = L(a * 2^(k - x)) for each part, with lane exponent x
S_IMM     8    F[dst] = F(IMM * 2^(X - 48)) with X = bits 21:16, or L[dst] = {0, IMM} with x = 0
S_RANGE   9    Sets the rescue flag of the word's update unless a is real, positive and in range
S_GEXP    10   G of the word's update = e(a) - 32 + ADJ
S_MULR    11   F[dst] = F(Re(a * b)), a real float
========  ===  ====================================================================================

S_TOFIX writes the lane exponent x with the halves. With GSEL = 2, x is the smallest value from 0 to 7
at which neither part of L(a * 2^(k - x)) saturates, or 7 when every value saturates, and x is 0 for
a zero operand. With any other GSEL, x is 0. Every write of a lane register therefore sets its
exponent, and a V_AXPY that reads the register applies x as a shift of its products (section 3.1), so
that the lanes see the scalar a * 2^k.

In S_RANGE the test fails when a is zero, c_r <= 0, c_i is not zero, e < LO or e > HI, where
LO = IMM[5:0] and HI = IMM[11:6] are unsigned. S_CONJ and S_NEG are exact because a mantissa never
reaches -65536. The flags CA, CB and NG apply to every op that reads the named operand, and NG is
ignored by S_ABS2, S_RANGE, S_GEXP and S_IMM.

3.4 Block exponent
------------------

The gain and extended gain are stored as Q1.15 mantissas with one block exponent per update. The
scalar unit keeps two block exponent registers, indexed by the parity of the update (section 7.4).
S_GEXP of update m writes the register of m, and the words of update m read it as G. The block exponent
change of update m is dg = G(m) - G(m - 1), taken from both registers when the pair word issues. A
gain vector written in update m - 1 at G(m - 1) is moved to G(m) by a pair operation with PRE = 2,
which multiplies the preloaded home half by 2^dg. G lies from -64 to 62 and dg from -126 to 126, so
the registers hold G in 7 bits and dg in 8 bits, both signed. The set-up words of each pass write both
registers from the ENERGY source (section 1) and the kernel writes neither, so G holds through a pass
and dg is 0 in every update.

4 Reciprocal
============

The reciprocal unit takes a positive real float x = (m, e), with z = m / 2^16 in [0.5, 1), and returns
1/x as a float. All intermediate values are unsigned integers in units of 2^-16 (Q2.16).

1. Seed: y0 = T[m[14:9]], from a 64-entry table of 17-bit values
   T[i] = rhe(2^16 / (0.5 + (i + 0.5) / 128)), which lie from 0x10101 to 0x1FC08.
2. Two Newton steps y(k+1) = y(k) * (2 - z * y(k)): t = rhe(m * y(k) / 2^16), then
   y(k+1) = rhe(y(k) * (0x20000 - t) / 2^16).
3. The result y2 lies from 0x10001 to 0x20000 for every m. Its mantissa is m_r = rhe(y2 / 2), and the
   exponent is e_r = 65 - e. When m_r = 0x10000, the result is m_r = 0x8000 with e_r = 66 - e.

Over all 32768 mantissas m_r differs from 2^31 / m by at most 1.19 units of its last place. The unit
is pipelined and accepts one operand per cycle. An operand that is not a positive real float (zero,
c_r < 0 or c_i not zero) sets the rescue flag of the word's update and gives m_r = 0xFFFF with
e_r = 63. A positive operand whose final e_r lies outside 0 .. 63 also sets the flag, and gives zero
when e_r < 0 and m_r = 0xFFFF with e_r = 63 when e_r > 63.

The seed table is indexed by the six bits below the leading one of m, and the exponent formula follows
from 1/x = (1/z) * 2^(32 - e) = m_r * 2^(e_r - 48) with m_r = (1/z) * 2^15.

5 Burst passes
==============

A burst is processed in two passes of 89 updates, each one kernel loop of section 8. A pass starts with
C_PASS, clears the lines S, D and P, writes zeros over the state vectors that its first update reads and
the constant entries of both parity regions (entry 0 of A2 and A3, the unit word and the -1 entries of
B2 and B3, section 1), and sets al = 1, g = 1, the copy factor to 1, the energies of section 2.3 with
E0 4^s in place of E0, and the gain block exponent of both parities from E0 4^s. The weights start
from zero in both passes. The passes are given in the following table.

================  ===================================================  ======================
Pass              Updates                                              Decision source
================  ===================================================  ======================
Backward          0 .. 4 leading (symbols 90 .. 87, words 88 .. 84)    zero point
                  5 .. 30 training (symbols 86 .. 61)                  training 25 down to 0
                  31 .. 88 tracking (symbols 60 .. 3)                  slicer, parked
Forward           0 .. 4 leading (symbols 57 .. 60, words 59 .. 63)    zero point
                  5 .. 30 training (symbols 61 .. 86)                  training 0 up to 25
                  31 .. 88 tracking (symbols 87 .. 144)                slicer, parked
================  ===================================================  ======================

Update m filters the symbol whose newest word update m - 1 loaded, so update 0 filters empty lines and
the last update loads a word that no update filters. The zero decisions of the leading updates come
from the training index: an index above 25 gives the zero point, and the pass registers place the first
training symbol at update 5. The C_PASS registers are as follows.

========  ========  ========  ==============================================
Register  Backward  Forward   Use
========  ========  ========  ==============================================
DIR       0         1
WP        88        59        word of the first IO_LOADWORD
TC        31        31        updates 0 .. 30 take T[TI + d * m]
TI        30        27        index 25 (backward) or 0 (forward) at update 5
PX        57        58        park index of update 31
PC        0         58        decisions published at the start of the pass
========  ========  ========  ==============================================

Every tracking decision is parked in bank B, regions 8 to 15, at its place in transmission order, and
the forward pass publishes its own decisions as it parks them. During the forward pass two pushes an
update send the published decisions in order whenever the output has room. After the forward pass the
sequencer releases the burst buffer, and a drain loop pushes the rest, each after a C_WAITDEC, and ends
once every published decision is pushed. Samples outside words 0 .. 155 read as zero.

6 Derotation and slicer
=======================

6.1 Derotation
--------------

Sample k = 2n + i of word n (i = 0 for r(2n), 1 for r(2n+1)) is multiplied by exp(-j * 3 * pi * k / 16),
with n counted from word 0 of the burst. The phase index p = (3 * k) mod 32 selects the table values
C[p] = sat16(rhe(cos(pi * p / 16) * 2^15)) and S[p] = sat16(rhe(sin(pi * p / 16) * 2^15)), so that
C[0] = 0x7FFF, C[16] = 0x8000 and C[8] = 0. The derotated halves are

    I' = sat16(rhe((I * C[p] + Q * S[p]) / 2^15))
    Q' = sat16(rhe((Q * C[p] - I * S[p]) / 2^15))

with both sums exact. The burst buffer holds the derotated word in the layout of smp_data.

The burst scale s is found as the derotated words are written to the burst buffer. Each half is XORed
with its own sign, and the results are ORed over the burst, starting again at word 0. The burst scale
is the number of leading zeros in bits 14:0 of this union, at most 7, which is the largest left shift,
at most 7, that keeps every half of the derotated burst within 16 bits. The burst buffer keeps s
with the burst's tags, and the sequencer samples it with them when the burst starts. The buffer holds
the words unscaled, and IO_LOADWORD applies the shift (section 7.5).

6.2 Slicer and reliability
--------------------------

The slicer works on the filter output y = (yI, yQ), the result register of pair W, and the eight points
P[s] = (C[4s], S[4s]) of the derotation table, which are also the feedback values of section 1. With
a = abs(yI) and b = abs(yQ) as 17-bit magnitudes, the decision s is found from two comparisons with
t = 0x6A0A, which is rhe(tan(pi / 8) * 2^16):

=================================  ==================================================
Condition                          Decision s
=================================  ==================================================
65536 * b < t * a                  0 when yI >= 0, else 4
65536 * a < t * b                  2 when yQ >= 0, else 6
neither                            1, 3, 5 or 7 for the quadrant of (yI >= 0, yQ >= 0)
=================================  ==================================================

The diagonal decisions are 1 for yI >= 0 and yQ >= 0, 3 for yI < 0 and yQ >= 0, 5 for both negative,
and 7 for yI >= 0 and yQ < 0, so y = 0 decides 1. The 3-bit symbol on dec_data is s, and training
symbols are coded the same way.

The reliability is computed from the exact squared distances D(s) = (yI - C[4s])^2 + (yQ - S[4s])^2 in
units of 2^-30. With D1 = D(s) and D2 = min(D(s - 1), D(s + 1)), indices modulo 8, the reliability is
min(255, max(0, D2 - D1) >> 21). A symbol on a point of unit magnitude gives about 300 before the limit,
and a symbol on a decision boundary gives 0.

7 Instruction set
=================

7.1 Microword
-------------

The microcode ROM holds lines of 115 bits. Bits 63:0 of a line hold a word of any unit. Bits 114:64 are
the scalar slot, which in the kernel can hold a scalar or reciprocal word of 51 bits that is issued in
the same cycle as the word below it. Outside the kernel the slot is 0. One line is issued per cycle, followed
by the WAIT idle cycles of its lower word, unless the sequencer holds. A slot word has WAIT = 0, a line
with a slot word has no scalar or reciprocal word below it, and a C_ENDLOOP line has no slot word, so
the scalar unit and the reciprocal unit together take at most one word a cycle. The fields common to
every word are given in the following table.

=========  =======  ====================================================================
Field      Bits     Meaning
=========  =======  ====================================================================
COND       49:48    0 always, 1 only if the word's update is not rescued, 2 only if it is
UNIT       47:45    0 control, 1..4 pair W K F B, 5 scalar, 6 reciprocal, 7 I/O
OP         44:41    operation within the unit
WAIT       40:37    idle cycles after this line
STAGE      36       the word belongs to update n - STAGE (section 7.4)
=========  =======  ====================================================================

A word whose COND does not hold is issued as a no-operation and still takes its cycle. A slot word has
its own COND and STAGE. The pair words use bits 62:50 and 35:0 as follows, and bits 63 and 5 are 0.

=========  =======  ====================================================================
Field      Bits     Meaning
=========  =======  ====================================================================
OUT15      62       result shift of 15, section 3.1
NALIGN     61:59    network alignment, section 3.1
HALIGN     58:56    home alignment, section 3.1
NSTART     55:53    bits 3:1 of the network start index (not V_DOT)
HSTART     52:50    bits 3:1 of the home start index
LEN        35:32    entries minus one
RD         31:27    home read {region[3:0], start[0]}
WR         26:22    home write {region[3:0], no write}
WROFF      21       write index = read index + 1
NBANK      20:19    network source bank (0 W, 1 K, 2 F, 3 B)
NREG       18:14    network source {region[3:0], start[0]}, or regressor {line, offset[3:0]}
SA         13:11    bits 2:0 of lane scalar register A
SB         10:8     bits 2:0 of lane scalar register B
CONJ       7:6      bit 7 conjugates the home operand, bit 6 the network or regressor operand
SB3        4        bit 3 of lane scalar register B
SA3        3        bit 3 of lane scalar register A
PRE        2:1      preload: 0 zero, 1 home, 2 home moved by the block exponent change
PP         0        region LSB xor update parity
=========  =======  ====================================================================

The scalar, reciprocal and I/O words use bits 50 and 35:0 as follows. Fields that an operation does not
name are 0.

=========  =======  ====================================================================
Field      Bits     Meaning
=========  =======  ====================================================================
SLANE      50       bit 3 of a lane register destination
SDST       35:31    scalar destination
SSRCA      30:26    scalar source a
SSRCB      25:21    scalar source b
GSEL       20:19    block exponent term of the adjust exponent
CA, CB     18, 17   conjugate a, conjugate b
NG         16       negate the result
IMM        15:0     immediate, with ADJ = IMM[5:0] as a signed adjust exponent
PMODE      1:0      I/O: FTF line push mode, or the push mode of IO_PUSH
MASK       4:2      I/O: lines cleared by IO_CLEAR (bit 2 S, bit 3 D, bit 4 P)
REGION     8:5      I/O: park region of bank B
=========  =======  ====================================================================

The reciprocal word R_START (OP 0) reads F[SSRCA] and writes F[SDST], and ignores the other fields.

7.2 Pair operations
-------------------

A pair operation runs over LEN + 1 entries, j = 0 .. LEN, and each entry takes the number of cycles
(slots) given in the table below. A bank address is {region, index}, 16 words a region. For an update of
parity q (section 7.4), every region field is used with its LSB inverted when PP and q are both 1.
The home start index is hs = {HSTART, RD[0]} and the network start index ns = {NSTART, NREG[0]}.
Entry j reads the home word at {RD region, (hs + j) mod 16}, writes the result at
{WR region, (hs + j + WROFF) mod 16} unless the WR no-write bit is set, and reads its network word at
{NREG region, (ns + j) mod 16} of bank NBANK. In V_DOT, NREG addresses the regressor instead
(section 7.5): entry j uses regressor line NREG[4] at index (NREG[3:0] + j) mod 16. A V_GAIN with
PRE = 0 reads no home word. NBANK must not be the pair's own bank, and in V_GAIN neither may NBANK xor 1.

==========  ======  ==================================================================
Op (OP)     Slots   Result of entry j
==========  ======  ==================================================================
V_DOT (0)   2       acc = sum over j of h_j * x_j, result to the pair registers only
V_AXPY (1)  2       home = preload + sa * x_j
V_GAIN (2)  4       home = preload + sa * x_j + sb * y_j
V_FILL (3)  1       home = L[SA], copied
V_MOVE (4)  1       home = h_j, copied
==========  ======  ==================================================================

Here h is the home word, conjugated when CONJ[7] is set, x is the regressor entry (V_DOT) or the word of
bank NBANK, y the word of bank NBANK xor 1 at the same address (V_GAIN), both conjugated when CONJ[6] is
set, and sa, sb are L[SA] and L[SB]. A conjugate negates the sign of a product, never a half, so it is
exact. V_DOT ignores PRE and starts from zero, and V_FILL and V_MOVE ignore PRE, the alignment fields,
the lane exponent and CONJ.

Lane 2b forms the real part and lane 2b+1 the imaginary part. With sh = -1 when CONJ[7] is set and sx =
-1 when CONJ[6] is set (else +1), the products of each slot are given in the following table. X is the
multiplier half that comes from a bank word, Y the half of a scalar register or regressor entry.

=========  ====  ============================  ============================
Op         Slot  Lane 2b (real)                Lane 2b+1 (imaginary)
=========  ====  ============================  ============================
V_DOT      0     + hI * xI                     + sh * hQ * xI
V_DOT      1     - sh * sx * hQ * xQ           + sx * hI * xQ
V_AXPY     0     + xI * saI                    + xI * saQ
V_AXPY     1     - sx * xQ * saQ               + sx * xQ * saI
V_GAIN     0, 1  as V_AXPY slots 0, 1 with x   as V_AXPY slots 0, 1 with x
V_GAIN     2, 3  as V_AXPY slots 0, 1 with y   as V_AXPY slots 0, 1 with y
                 and sb                        and sb
=========  ====  ============================  ============================

In V_DOT the home word reaches the pair's network register from port A of its own bank, aligned by
HALIGN, and both lanes take their home halves from there, lane 2b hI in slot 0 and hQ in slot 1, and
lane 2b+1 the other way round. In V_AXPY and V_GAIN the network register holds the word of bank NBANK
or NBANK xor 1, aligned by NALIGN and, in V_AXPY, the lane exponent of L[SA]. The preload of V_AXPY and
V_GAIN is hI for lane 2b and sh * hQ for lane 2b+1, aligned as in section 3.1. After its last slot,
each entry's accumulators are rounded by the result shift into the pair result register {Q, I},
which is also the word written to the home bank, and the two 40-bit accumulators are kept as the pair
accumulator registers for S_LOAD. V_FILL and V_MOVE load the result register with the copied word and
leave the accumulator registers unchanged.

7.3 Timing
----------

A word issued in cycle T starts its operation in cycle T. The cycles of a pair operation are counted from
T with c = number of slots per entry, as given in the following table. A cycle named for a bank access is
the cycle in which the address is at the SRAM pins.

=======================================================  ========================
Event                                                    Cycle
=======================================================  ========================
Lane scalars, lane exponents, dg and parity sampled      T
Home read of entry j (port A)                            T + c*j
Network read of entry j, bank NBANK (port A or B)        T + c*j
Network read of entry j, bank NBANK xor 1 (port A or B)  T + 4*j + 2
Operand register of port A or B holds a word read at t   t + 2
Regressor entry of entry j sampled (V_DOT)               T + c*j
Operands of slot k of entry j in the lanes               T + c*j + k + 3
Result register holds entry j                            T + c*(j + 1) + 5
Bank write of entry j (port B)                           T + c*(j + 1) + 5
Accumulator registers hold the last entry                from T + c*(LEN + 1) + 5
Next operation on the same pair may issue                T + c*(LEN + 1)
=======================================================  ========================

The other units have the following latencies. A result written "at t" is seen by a word issued in
cycle t or later.

==============================================  =====================
Event                                           Cycle
==============================================  =====================
Scalar word reads its sources                   T
Scalar result, block exponent, rescue flag      at T + 5
Reciprocal reads its operand                    T
Reciprocal result and rescue flag               at T + 8
IO_LOADWORD sample_rd_en                        T
IO_LOADWORD lines shifted                       at T + 3
IO_SLICE reads the pair W result register       T
IO_SLICE feedback line                          at T + 2
IO_SLICE decision register for IO_PARK          at T + 2
IO_CLEAR lines cleared                          at T + 1
IO_PARK bank B write (port B)                   T + 1
IO_PARK PC incremented                          at T + 2
IO_PUSH bank B read (port A), OC incremented    T
IO_PUSH dec_push                                T + 3
==============================================  =====================

The scalar unit and the reciprocal unit together accept one word per cycle, from the scalar slot or
from the lower word of a line. The decision loop of the filter output is therefore 8 cycles from the
last weight read (cycle T + 2*LEN of V_DOT) to the feedback entry, which must be read by the next V_DOT
no earlier than that.

A bank serves in one cycle at most one home read or push, one network read and one write, and at most
two of them. Home reads and pushes use port A and writes port B. A network read uses port A, unless a
home read or push holds port A in that cycle, and then port B. A network read of the word that port A
reads in the same cycle takes port A's data and leaves port B unused. A word read on port B waits in an
operand register of its own, with the same latency as the port A operand registers of the lanes. A
pair's own V_DOT home word reaches its network register from port A.

The schedule must keep to these bank rules, and must never issue two writes to one register in one
cycle or a read of a bank word in the cycle in which it is written. The microcode generator checks
these rules, and the model reports every violation.

7.4 Sequencer
-------------

The sequencer waits until a burst is held (burst_avail) and a configuration set is loaded (cfg_loaded),
samples cfg_lambda, cfg_energy, cfg_train, the burst tags and the burst scale for the whole burst,
clears the output counter OC, and starts at ROM address 0. Each line issues its lower word and its slot
word, if any, in the same cycle T (section 7.1). The control operations are given in the following
table.

=============  ===  ===========================================================================
Op             OP   Action
=============  ===  ===========================================================================
C_NOP          0    none
C_LOOP         1    starts a kernel of COUNT (bits 7:0) updates at the next word, n = 0
C_ENDLOOP      2    ends the kernel iteration, n = n + 1, back to TARGET (bits 16:8) while n <= COUNT,
                    unless DRAINED (bit 0) is set and every published decision is pushed (OC >= PC)
C_PASS         3    starts a pass, n = 0, both rescue flags cleared, pass registers loaded
C_WAITDEC      4    holds the next word until dec_space is 1 and no earlier push is in flight
C_RELEASE      5    pulses burst_release
C_HALT         6    ends the burst program
=============  ===  ===========================================================================

The update counter n counts kernel iterations. A word with STAGE = s belongs to update m = n - s, and
the parity of m selects the block exponent register, the rescue flag and the region inversion of PP. A
kernel of COUNT = U runs U + 1 iterations: in iteration 0 the words with STAGE = 1 are issued as
no-operations, and in iteration U the words with STAGE = 0 are. A slot word is suppressed by its own
STAGE and COND, apart from the word below it. Control words are never suppressed by STAGE, and one
kernel loop is active at a time. Words before C_LOOP run with n = 0, so set-up words with STAGE = 1
belong to update -1, of parity 1. At each C_ENDLOOP the rescue flag of the
parity of the new n is cleared.

The rescue flag of update m is set by a failing S_RANGE or reciprocal operand of update m. The first
time it is set in an update, stat_rescue pulses once. Words with COND = 1 of a rescued update and words
with COND = 2 of any other update are issued as no-operations.

C_PASS loads the pass registers from bits 32:0 as given in the following table.

=========  =======  =============================================================
Register   Bits     Meaning
=========  =======  =============================================================
DIR        0        1 forward (symbols up), 0 backward
WP         8:1      word pointer of the next IO_LOADWORD
TC         13:9     training updates: update m is a training update when m < TC
TI         18:14    training symbol of update 0
PX         25:19    park index of the first tracking update
PC         32:26    decisions published for IO_PUSH
=========  =======  =============================================================

7.5 Regressor and I/O operations
--------------------------------

The regressor holds three lines of complex Q1.15 entries, entry 0 being the newest: the sample line
S (10 T/2 samples), the decision line D (5 decision points) and the FTF line P (16 entries). Line 0 of
the V_DOT address space reads S[0..9] at indices 0 to 9, D[0..4] at 10 to 14 and zero at 15, and line 1
reads P[0..15]. A line shift moves every entry one place older, drops the oldest and writes the
new value at entry 0. The I/O operations are given in the following table, for a word of update m in a
pass with direction d (+1 forward, -1 backward).

=============  ===  =====================================================================================
Op             OP   Action
=============  ===  =====================================================================================
IO_LOADWORD    0    Reads burst word WP, zero when WP > 155, shifts each half left by the burst scale s,
                    and shifts its two samples into S, then WP = (WP + d) mod 256
IO_SLICE       1    Slices the pair W result register into the decision register (symbol, reliability)
                    and shifts D by the training point T[TI + d*m] when m < TC, else by the slicer point
IO_CLEAR       2    Clears the lines named by MASK to zero
IO_PUSH        3    When OC < PC, and with PMODE = 1 only when the output has room, reads bank B word
                    {REGION, 0} + OC, pushes it, and OC = OC + 1
IO_PARK        4    When m >= TC, writes the decision register to bank B word
                    {REGION, 0} + PX + d*(m - TC), and PC = PC + 1 when d = +1
=============  ===  =====================================================================================

IO_LOADWORD shifts S in processing order. Forward it shifts r(2 WP) and then r(2 WP + 1), so that
S[0] is the later sample, and backward it shifts r(2 WP + 1) and then r(2 WP). PMODE selects what is also
shifted into P: 0 nothing, 1 the new S[0] only, 2 both samples in the same order. In IO_SLICE, PMODE = 1
also shifts the new D[0] into P. Bank B addresses wrap modulo 256.

A parked or pushed word holds the decision in bits 10:0 as {reliability[7:0], symbol[2:0]}, and the
upper bits are 0. IO_PUSH drives dec_push_data with the burst's slot and carrier tags above these bits,
dec_push_first when OC = 0 and dec_push_last when OC = 115. An IO_PUSH with PMODE = 0 must follow a
C_WAITDEC that saw dec_space 1, with no other push in between. An IO_PUSH with PMODE = 1
(PUSH_IF_ROOM) pushes only when the output has room, that is when dec_space is 1 and no earlier push
is in flight, does nothing otherwise and never holds issue. The kernel carries two such pushes an
update, so that published decisions leave during the forward pass as the output takes them. The drain
loop after the forward pass pushes the rest, each after a C_WAITDEC, and its C_ENDLOOP sets DRAINED, so
that it ends once every published decision is pushed. The training symbol index TI + d*m is taken
modulo 32, and an index above 25 gives symbol 0.

8 Schedule
==========

8.1 Kernel
----------

Each pass runs one update per kernel iteration in a static modulo schedule of two stages. The words of
update m issue in iterations m (STAGE 0) and m + 1 (STAGE 1), so two updates overlap. The kernel of this
release is 177 cycles: 168 words of the update and C_ENDLOOP, of which 110 scalar and reciprocal words
take the scalar slot of a ROM line (section 7.1). The generator reports the figures in the following
table.

==============================  ===============================================
Figure                          Value
==============================  ===============================================
Kernel period                   177 cycles
Words per kernel                169 in 2 stages
Decision loop                   10 cycles (section 8.5)
Float registers                 12 of the 14 that hold no state
Lane registers                  10 of the 15 that hold no constant
==============================  ===============================================

The placement is stored with the model as the issue cycle of every word of one update. It is found by
the CP-SAT solver of OR-Tools on a circle of the period, with the last cycle kept for C_ENDLOOP. Each word
takes one issue slot of its kind, each pair word holds its pair for its slots, and each bank access
takes the resources of section 7.3: one home read or push, one network read and one write a cycle, two
of them at most. A first pass places every word with the lane and float register lives counted against
one register less than there are, because a count on the circle does not always allow an assignment.
A second pass keeps the pair and I/O words, assigns the lane registers exactly and moves the scalar
words to shorten the float register lives. An update whose first word is not in cycle 0 idles through
the leading cycles, so that every update takes the whole period. A changed latency or word makes the
stored placement fail its checks, and make schedule then searches a new one, one period at a time,
from the stored placement when that one still holds and otherwise from the start.

The generator does not rely on the solver. Before it writes the ROM, it derives every dependency from
the words' reads and writes at the timing of section 7.3 and checks each one, together with the issue
slots, pair cycles, bank accesses, network words, the read window of each S_LOAD and IO_SLICE, the
decision loop, the spacing of the kernel pushes and the register assignment. It checks the rules of
section 7.3 over the whole burst program, set-ups and drain included. It then runs the program, and the
same words one at a time in program order, on the bit-exact model over three bursts, one of them with a
rescue, and stops unless the decisions and the rescues agree exactly.

8.2 Bounds
----------

The period has the lower bounds given in the following table, for the latencies of section 7.3.

=================================  ======  ===============================================================
Bound                              Cycles  Cause
=================================  ======  ===============================================================
Pair B                             163     pair work of section 8.3
Dependency cycles across updates   119     longest dependency cycle per update of distance, no resource
                                           limit
Issue                              111     110 scalar and reciprocal words in the scalar slot and
                                           C_ENDLOOP
=================================  ======  ===============================================================

Pair B sets the bound at 163 cycles. Without register limits the solver places the kernel in 177
cycles and shows 174 cycles to be impossible within 60 seconds, and with one read port a bank it
showed 177 cycles to be impossible. A pair word of two slots reads its home bank on every other cycle,
so with one port the network reads that other pairs make into that bank had to fall on the cycles
between. With the register limits the solver placed 177 cycles. 175 and 176 cycles were not searched
to an end.

Even at the bound of pair B the two kernels of a burst take 2 x 90 x 163 = 29,340 cycles, so the goal of
14,500 cycles a burst cannot be met with this recursion and instruction set by any placement.

8.3 Pair work
-------------

The vectors are placed so that every V_AXPY reads its network word from another bank than its home, and
so that the two network words of each V_GAIN lie at one address of a bank pair. The work of the pairs is
given in the following table.

=====  ===========================================================================  ======
Pair   Words                                                                        Cycles
=====  ===========================================================================  ======
W      filter dot, weight update, ef2 dots, A2 update, fb parts of B2 and B3 and    150
       their direct-error dots
K      decision word, ef3 dot and update of A3d, gains r1, r2 and kt (backward      148
       stages), leaving-decision word
F      ef3 dot and update of A3f, B1 update and its direct-error dots, ff part of    156
       B2 and its direct-error dot
B      gains k1, k2, k3 (forward stages), ff part of B3 and its direct-error dot    163
=====  ===========================================================================  ======

The gain of an update passes from bank B to bank K and back through two V_GAIN words with a zero preload,
which copy one vector exactly and add the other, and read no home word. The entries that give mu1, mu2
and mu3 are computed first, so the backward stages wait for three short chains only, and the forward
and backward gain words run in blocks of four to six entries so that they follow one another through
the pairs. Over an update bank W serves 75 home reads, 37 network reads and 37 writes, bank K 42, 78
and 50, bank F 78, 39 and 38, and bank B 54, 57 and 58, against 354 port cycles a bank.

8.4 Dependencies between updates
--------------------------------

The schedule relies on the dependencies between updates given in the following table. The slack is the
smallest margin of the stored placement over the separation that the timing of section 7.3 requires.
The slacks were taken from the 162-cycle placement with the three-cycle scalar unit of an earlier
release and were not measured again for the 177-cycle placement, which the generator checks against
every dependency before it writes the ROM.
Distance 2 marks the double-buffered vectors, whose region written by update m is written again by
update m + 2 only after update m + 1 has read it.

=========================================================  ========  ==========================  =====
Dependency                                                 Distance  Tightest words              Slack
=========================================================  ========  ==========================  =====
w(m) before the filter dot of update m + 1                 1         wu, y                       27
kt(m + 1) before the weight update and gains of m + 1      1         c6d, c1d                    0
A2 and A3 of m before the ef2 and ef3 dots of m + 1        1         u3d, e3d                    8
B1, B2 and B3 of m before the backward gains of m + 1      1         ub2f, c5t                   47
r1 and r2 read by m before the gain words of m + 1         1         ub2f, c5fa                  75
al, g, energies and copy factor of m before m + 1          1         zc, lcopy                   0
Word of m + 1 into S and P after the line reads of m       1         e3f, load                   112
d(m + 1) into D after the ef dots of m                     1         e2d, slice                  106
Decision register parked by m before the slice of m + 1    1         park, slice                 66
Scalar register of a temporary free before m + 1 writes    1         nb3, lq3 (float)            96
Lane register of a temporary free before m + 1 writes      1         c1fb, lnsf1                 58
Double-buffered vectors                                    2         c4fb, c3fa (k3)             219
Rescue flag of m read before update m + 2 sets it          2         zg, ie1                     95
=========================================================  ========  ==========================  =====

Register values are placed in the scalar registers after the placement, and the nine state values and
the constant lane (0x1000) keep fixed registers.

8.5 Decision loop
-----------------

The filter dot issues at T, reads its last weight at T + 26 and leaves y in the pair W result register
at T + 33. IO_SLICE issues at T + 34, the slicer registers the decided point at the end of that cycle,
and the point is in D at T + 36, 10 cycles after the last weight read, at the limit of 10. The register
splits the decision's arithmetic from the write of the lines, which were one path of about 9 ns on the
placed block (run mend2). IO_PARK issues no earlier than T + 36, when the decision register holds the
symbol and reliability. The weight update of the same update needs xi and g, and the next filter dot
reads w(m) entry by entry behind it.

8.6 Instruction set used
------------------------

The schedule relies on the following features of section 7.

==============================================  ===================================================
Feature                                         Use
==============================================  ===================================================
Start index of 4 bits for RD and NREG           vectors of up to 16 entries at any start
D line of 5 entries, D[4] at line 0 index 14    the leaving decision in the ef dots
Training index above 25 gives the zero point    zero decisions of the leading updates
GSEL = 3 adds the block exponent change dg      the copy factor of the gain
Float registers at codes 24 .. 31               register pressure of two overlapped updates
Eight reciprocal operands an update             section 2.1
Scalar slot in each ROM line                    110 scalar and reciprocal words beside 58 others
Network read on port B beside a home read       two pairs reading one bank in a cycle
Sixteen lane registers                          lane scalars of two overlapped updates
IO_PUSH with PMODE = PUSH_IF_ROOM               decisions sent during the forward kernel
==============================================  ===================================================

8.7 Burst
---------

A burst runs the set-up and kernel of each pass, then the decision drain. The set-up words are placed
by a list schedule that lets fills of different pairs run side by side. Each section starts as soon as
it follows every earlier one: its reads come after their writes, its writes after their reads and
writes, and it uses a port or pair only after they have finished with it. A set-up therefore waits
only for the resources that the kernel before it still holds, not for that kernel to settle, and a
kernel starts while the last fills of its set-up are still in flight. The cycles of a burst with the
output always ready are given in the following table.

================================  ========
Part                              Cycles
================================  ========
Backward set-up                   51
Backward kernel, 90 iterations    15,931
Wait for the last updates         9
Forward set-up                    51
Forward kernel, 90 iterations     15,931
Release and the last pushes       20
Total                             31,993
================================  ========

With the output always ready, the pushes of the forward kernel send the decisions as they are
published, and the drain leaves as soon as the last one is pushed. The bench measures a processing
time of 32,006 cycles with the core idle and 32,009 back to back (FIGURE burst_cycles in its workload
run), counted from the transfer of the burst's last word to that of its ``dec_last`` (interface
specification, section 4.4). The burst takes 32,009 cycles against the goal of 14,500, so the goal is
not met (section 8.2).
