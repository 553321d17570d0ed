==================================================================
mend2: the precision mend within the present burst time
==================================================================

1 Purpose
=========

Run mend1 built the precision mend of the specification (section 2.8) in model and RTL, but its update
was placed at 211 cycles (38,106 cycles a burst) and 177 cycles, the longest that keeps the burst
time of the interface specification (section 4.4), was proved infeasible with one read port a bank.
This run applies mend1's patches, gives the banks a second read port and the lanes more scalar
registers, places the update at 177 cycles, and runs the bench on the result.

2 Bank ports
============

A bank is the kit's two-port SRAM, whose ports can both read. Port B had only written. The placement
model was run without register limits for three port rules (CP-SAT status after the time given).

============================================================  ======  ======================
Port rule                                                     Period  Status
============================================================  ======  ======================
Port A reads, port B writes (mend1)                           177     infeasible
Home reads on port A, network reads and writes on port B      177     infeasible, 462 s
Any two accesses a cycle                                      177     placed, 140 s
Any two accesses a cycle                                      170     infeasible, 59 s
One home read or push, one network read, one write, two in    177     placed, 81 s
all (network read on port B when port A is taken)
The same                                                      174     infeasible, 60 s
============================================================  ======  ======================

The last rule is the one built. A network read takes port A, or port B when a home read or push
holds port A, and waits in a 32-bit operand register of its own beside the lanes' port A operands.

3 Lane registers
================

With the register limits, the generator found no placement at 177 or 185 cycles in 1,200 s. The
lane scalar lives of the unconstrained 177-cycle placement needed 10 registers on the circle of the
period, against 7 free of 8. Counted against 7, 177 cycles was infeasible (695 s), and against 8 or 9
it placed (783 s). Rotating seven lane codes with the update parity, so that the lives count on the
line of one update only, was tried first, and 177 cycles was still infeasible with seven registers
(213 to 306 s, with and without the float limit). The lane codes therefore got a fourth bit, in the
pair word's former SHIFT bits (every pair word now carries its alignment fields) and in a 51st bit of
scalar words, and the scalar unit holds sixteen lane registers. With twelve lane registers and
twelve or thirteen float registers counted, 177 cycles placed in 372 and 88 s.

`make microcode` with the stored 211-cycle placement as hint then placed 177 cycles with the
generator's own limits (fourteen lane and thirteen float registers counted, then assigned).

========================  ============  ============
Figure                    mend1         mend2
========================  ============  ============
Update cycles             211           177
Kernel words              169           169
Pair cycles W, K, F, B    150, 148,     150, 148,
                          156, 163      156, 163
Burst cycles, generator   38,090        31,993
Burst cycles, bench       38,106        32,009
ROM lines                 374           366
========================  ============  ============

4 Faults found on the bench
===========================

The first 177-cycle ROM failed the generator's whole-burst check ("home 3 twice in cycle 412", "bank
3 accessed 3 times in cycle 421"). The placement left cycle 0 of the update empty, and the ROM's
kernel loop began at its first word, so each update took 176 cycles. The ROM now idles through the
leading empty cycles.

The next ROM passed the generator, but no bench burst matched the model. Comparing bank writes, float
and lane register writes of the RTL and the model on the low_level case located the first difference
in an S_LOAD of pair W that read a sum of zero. A V_DOT takes its own home word through the pair's
network register, and the bank word that fed it selected the port B operand whenever another pair
read the same bank on port B in that cycle. The operand network now takes a pair's own bank from
port A always. The generator first flagged a home and a network read of one word in one cycle. The
macro's datasheet states no conflict handling, so such a network read takes port A's data.

5 Bench
=======

`signoff run signoff/nance_dfe.toml --only lock,design,bench` on commit c6ccd20 and then on the
workload change below: lock and design pass, 14 of 16 bench items pass, and every completed burst
matches the model word for word. The bench compiles without Verilator's --assert, so a separate build
with --assert ran the low_level case, and no assertion fired.

The workload case had used the reset energy of 2^-6, which lies just below a sixteenth of the input
power of its -6 dBFS burst, outside section 1. Its 16 differing decisions were all in that burst. The
case now sets an energy of 2^-5.

==============================  ==================================  ==================================
Run                             mend1 (211 cycles)                  mend2 (177 cycles)
==============================  ==================================  ==================================
decisions: six earlier cases    0% each                             0% each
decisions: low_ratio (new)      13.4% (generator)                   13.4% (31 of 232), fails
workload                        overrun, 3.4%                       overrun, 0 of 464
FIGURE burst_cycles             38,106                              32,009
Idle burst (processing)         not read                            32,006
==============================  ==================================  ==================================

The new case low_ratio runs two bursts (hilly and spread channels, 25 dB) at -10 dBFS with an
initial energy of 2^-7, a thirteenth of the input power, and a forgetting factor of 0.95. Its
reference makes no symbol error. Its bursts were drawn with a seed that chose nothing in the design,
and of three seeds tried at these settings, the one kept was the one that failed most (31, 12 and 2
of 232 decisions on mend1's datapath).

6 Precision at low initial energy
=================================

The misses of mend1 where the initial energy lies between 1/16 and 1/4 of the input power were
traced in the bit-exact datapath, run in program order against an exact update from the datapath's
own state at each step (lambda 0.95, urban channel, -10 dBFS, 2^-7). The gain rises to about
1.4 / (E0 4^s) in the first training updates, and its block exponent, fixed for the pass, is set for
that peak. When the first training decision leaves through the oldest-decision stage, the gain
cancels to 2^-5 to 2^-8 of that peak, and the rounding error built up before the cancellation stays,
so the late gain keeps 5 to 8 significant bits. The gain-side backward error then moves in steps of
about 0.07 against a direct error of 0.81, and the error feedback carries the mismatch into the
predictors, energies and conversion factor. Nothing saturates. The filter output saturates later,
as the reference's slicer clips it too.

The recursion does not forget such errors. In exact arithmetic a perturbation of 1e-9 of B1 or the
gain at update 20 grew 100 to 700 times by update 84 on every channel and feedback constant tried,
while the same perturbation of P in exact RLS grew at most 13 times and then decayed. The float model
of model/precision.py with 16-bit gain mantissas under ideal exponents and every other quantity exact
still missed in 9 of 77 cases at lambda 0.95, and with 20-bit words in 4 of 77.

The following datapath changes were tried in the model and none was kept: a gain adjust of -2 or -1,
a gain exponent moved every update, and feedback constants of 1.25, 1.5 and 2.5. The best, a constant
of 1.5, reduced the misses over the sweep (levels -6 to -22 dBFS, ratios 1/16 to 0.26, SNR 18 dB,
seeds 0 and 1) from 16 to 10 of 77 at lambda 0.95 and from 14 to 7 of 71 at 0.99, but made the commit
case 18 of 464 (3.9%) against 1. Before any change the sweep read as follows.

======  ===============================
Lambda  Judged bursts over 2%, largest
======  ===============================
0.95    16 of 77, 13.8%
0.96    7 of 72, 15.5%
0.97    8 of 72, 19.0%
0.98    11 of 72, 12.9%
0.99    14 of 71, 19.0%
======  ===============================

These figures are of mend1's datapath, which this run keeps. More gain mantissa bits at the start of
each pass, a different start of the pass, or the conventional P update of the specification's
section 2.7 remain. The analysis scripts were run outside the tree and are not kept.

7 Synthesis and placement
=========================

`make place NUM_CORES=8` of commit d82624f (the ROM limit of the flow raised first, since the 115-bit
ROM came to 51,200 bits after its constant columns against SYNTH_MEMORY_MAX_BITS of 32,768) ran
synthesis, floorplan and placement in 20 min. The following table compares it with the synthesis of
the earlier revisions.

=====================================  ============  ============  ============
Figure                                 Main line     mend1 trial   mend2
=====================================  ============  ============  ============
Cells without synthesis buffers        79,894        88,010        93,995
Cell area without buffers (um²)        1,083,404     1,171,516     1,237,170
Flops                                  8,798         9,071         9,508
Core at 52% (um)                       2,183 x 1,452 not placed    2,284 x 1,520
=====================================  ============  ============  ============

After detailed placement the flow report reads WNS -2.08 ns and TNS -87.2 ns, against -0.51 ns and
-12.05 ns for clean12 at the same stage. A timing query on the placed database with placement
parasitics gave 167 failing endpoints, grouped in the following table by the units of their start
and end points.

====================================  =========  ===========
Start and end                         Endpoints  Worst (ns)
====================================  =========  ===========
lane 0 to regressor (FTF line)        42         -2.076
lane 0 to slicer                      27         -1.375
sequencer to sequencer                23         -0.974
pair W to pair W                      3          -0.610
sample input to sample input          56         -0.334
reciprocal unit to scalar unit        5          -0.309
scalar unit to scalar unit            9          -0.270
pair K to lane 3, pair F to lane 5    2          -0.269
====================================  =========  ===========

The worst paths run from lane 0's result magnitude through the decision arithmetic to the FTF line
and the slicer, the family that decided clean14's setup, now about 6 ns of logic before the wire. The
sequencer's paths start at the wider ROM, and the sample input's at the burst scale. The port B
operand path does not appear. The decision loop was 9 cycles against its limit of 10, so the slicer
now registers its decided point and the lines take it a cycle later (commit 75ef90e). The placement
was searched again at 177 cycles with the slice's line write at 2 cycles, and the bench read as in
section 5. A build with Verilator's --assert ran the decisions, workload and backpressure runs with
no assertion firing, and the same build with the loop limit set to 9 failed on the decision loop
assertion.

`make place NUM_CORES=8` of commit 75ef90e (94,149 cells without buffers, 9,519 flops, 23 min)
then gave 80 failing endpoints with placement parasitics, WNS -0.665 ns and TNS -11.30 ns, as given
in the following table.

====================================  =========  ===========
Start and end                         Endpoints  Worst (ns)
====================================  =========  ===========
sequencer to sequencer                15         -0.665
scalar unit to scalar unit            31         -0.373
port B select to network register     4          -0.118
reciprocal unit to scalar unit        27         -0.108
pair B to pair B                      2          -0.104
lane 0 to lane 0                      1          -0.019
====================================  =========  ===========

The lane to FTF line and slicer paths are gone. The worst now runs from the ROM address through the
ROM's logic and the fetch decode to the next ROM address, 7.57 ns, the path that also led clean13's
first ECO pass. The port B select reaches the network registers with -0.118 ns (finding B9). The
placement misses the placement bar of -0.375 ns by 0.29 ns and was not carried on to routing.

8 Review
========

The second read port and the lane registers were reviewed (design review record, section 5). B1 is
met by the placement with register limits, B2 does not apply because the kernel never holds issue,
B5 by the same port rule in the list schedule, the whole-burst check and the model, and B10 by the
interface rows and the port A data for a word read twice. B6 and B7 went with the rotation. B9 (the
select's fan-out) waits on a layout of this RTL.

9 Not done
==========

The low-ratio misses of section 6 are open, and the decisions run fails on low_ratio. The RTL of this
run has been placed but not routed, mutated, gate-simulated or checked for equivalence, and its
placement misses the placement bar by 0.29 ns (section 7), and the
layout and sign-off figures of the README are those of run clean14 (commit 1f30dbe). Findings A5 (a
shifted product wraps the accumulator) and B9 are open.
