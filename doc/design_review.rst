===============================
Nance-DFE design review record
===============================

1 Scope
=======

The block plan was reviewed against the customer requirements before design work started. Reviewers
who had no part in the plan worked concrete cases through it (area and pin counts, timing budgets
across boundaries and corners, clock and power plans, and the design's own hazards) and reported only
faults that they could show with a failing case. A second review of the plan added five cases, and the
project's own prototypes added one finding. Every finding is listed below with its status in this
revision.

2 Findings
==========

The following table gives each finding, its failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Run names refer to the testbench runs of the verification
plan and to the records under runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every single-input fast RLS form divides twice per update, by the forward energy and by the
       conversion factor, and the conversion factor lies on the serial path to the weight and
       backward-predictor updates. One reciprocal per symbol in the west strip stretched the update
       to about 90 cycles.
     - High
     - The reciprocal unit is pipelined, takes the inverse conversion factor as well as energies,
       returns two results per update and sits in the lane channel beside pair K. The schedule shows
       both slots.
     - Schedule of the specification (section 8), the microcode generator's cycle report and the
       workload run's burst_cycles figure.
   * - R2
     - Under 16-bit rounding the conversion factor can reach zero or change sign, and no recovery was
       defined.
     - High
     - A range check on every divisor. The rescue reinitializes the predictors and the gain from the
       initial energy, keeps the weights, and counts the event in RESCUES.
     - Testbench run with the model's rescue case (deep fade), compared word for word.
   * - R3
     - With an initial energy of 2^-6, a forgetting factor of 0.98 and a first sample of 0.125 the
       first extended-gain entry is about 4.0, so gains and predictors saturate in Q1.15.
     - High
     - Gain mantissas share one block exponent taken from the forward energy, predictors are Q4.12,
       and the accepted input levels and initial energies are stated in the specification
       (section 1).
     - Model runs over the stated ranges without saturation, and the testbench run at the lowest
       stated input level.
   * - R4
     - 71 of the 99 complex MACs of an update multiply a bank K word by a scalar and add the home
       word, which the planned lane could not issue. In a dot product the real lane also needs the
       Q half that lies under the partner lane.
     - Medium
     - Each lane multiplies a home or network half by a scalar register or a regressor entry, the
       accumulator preloads from the home operand register, and the partner half crosses through
       the network register.
     - Instruction set of the specification (section 7) and the RTL assertion on every symbol that
       its decision is in the feedback line at most 10 cycles after the last weight read.
   * - R5
     - A first synthesis near 35,000 cells would have picked 6 lanes under the plan's rule, which
       leaves a bank without a writer and misses the burst budget. Ten lanes add a pair with no bank
       port.
     - High
     - The lane count is 8, one pair per bank. The first synthesis reports cells by unit and per
       lane pair, and a count off the plan corrects the planned size.
     - First synthesis record under runs/ (trial2): 74,353 cells.
   * - R6
     - Four carriers aligned to a timeslot wait up to about 29,000 cycles, interleaved carriers could
       deadlock the ping-pong buffers, and after a core reset a burst with the same tags could not be
       told from the cut one.
     - Medium
     - A burst arrives whole with one tag, the stall bound is stated, a tag change or a second
       smp_first drops the burst and counts it, dec_first marks each burst's first decision, and a
       core reset ends the stream without dec_last.
     - Testbench runs with four aligned carriers (stall measured), a tag change and a second
       smp_first inside a burst, and a core reset in mid-stream followed by a burst with the same
       tags.
   * - R7
     - An APB reset just before the core loads the held configuration could clear it inside the
       load window, and after a core reset status stayed at its old value.
     - Medium
     - Held data stays stable from request to acknowledge across an APB reset, the core's reset
       state is synchronized into pclk, status is sent when it changes and once after the core
       leaves reset, and an APB reset alone leaves the core's configuration in force.
     - Testbench runs with each reset in each cycle of a configuration and of a status transfer, and
       a status read after a core reset alone.
   * - S1
     - The single-input recursion extends its line by one entry per update, but three regressor
       entries are new each symbol (two T/2 samples and one decision), so its gain is not the gain of
       the equalizer's regressor. The floating-point prototype confirmed it: the equalizer diverged.
     - High
     - The three-channel form, whose gain is the exact least-squares gain of the equalizer's
       regressor, replaces it. In double precision it gives the decisions of exact RLS, but in
       16-bit words it diverges (finding P1). Open.
     - Floating-point study in the specification (section 2.4), and the bench limit of 2% of
       tracking decisions against the matched RLS reference, which the workload and decisions runs
       fail.
   * - S2
     - The dependent steps of one update (forward error, extended gain and gain, then the weight and
       backward updates) take more than 80 cycles in series.
     - High
     - Adjacent updates overlap in a modulo schedule placed by a constraint solver, with every
       cross-update dependency listed in the specification (section 8). The update takes 174
       cycles and a burst 32,170, and even the lower bound of 140 cycles an update gives 25,200 a
       burst, so the goal cannot be met with this recursion and eight lanes. Open.
     - Microcode generator's schedule report and the workload run's burst_cycles figure.
   * - S3
     - A long stall on the decision stream could let the next burst's parked left half overwrite
       words that were not sent yet, or lose right-half decisions.
     - High
     - The sequencer stops at a symbol boundary whenever the output cannot take the next decision,
       and parked words are reused only after they have been sent.
     - Testbench back-pressure run with dec_ready low for longer than forward training and longer
       than a whole burst.
   * - S4
     - A core reset alone lost the core's configuration, and an APB write during a long core reset
       could stall the bus.
     - High
     - The core's reset state is synchronized into pclk. During core reset, writes complete in the
       held registers without a transfer. After release the last committed set is sent again, and
       the core processes no burst until it holds a set.
     - Testbench reset runs: configuration in force after a core reset alone, and APB writes during
       a core reset.
   * - S5
     - Two separate configuration writes could straddle a burst boundary, so a burst ran with a pair
       of values that software never set.
     - Medium
     - Writes change only the held registers. A write to COMMIT transfers the whole set in one
       request, and the core applies it as a whole at the start of a burst's processing.
     - Testbench commit run: a burst that starts right after a COMMIT uses the whole old or the whole
       new set.
   * - P1
     - The three-channel fast transversal recursion is exact only while its vectors are exact. With
       16-bit words its gains and predictors drift from update to update, and the bit-exact
       decisions differ from the matched RLS reference on 26 to 82% of the tracking decisions of the
       decisions run's cases.
     - High
     - The decision entries start from E0 against a unit decision power and lose their bits in the
       first training updates. Scaled bursts with every entry started from E0 4^s, formats by vector
       part, lane scalars with an exponent and error feedback meet the limit over the measured grid
       in a bit-exact trial, but the feedback loads pairs F and B to 172 and 167 cycles an update and
       the kernel was placed at 193 cycles, none at 174 (specification, section 2.8). The datapath keeps
       the present form until a longer burst, or more issue or operand bandwidth, is chosen. Open.
     - Precision measurement of the specification (section 2.7) and the bench's decisions run.

   * - L1
     - Logic placed in the south channel connects through the middle SRAM row, which blocks Metal2
       to Metal4. In run full1, the global route guides of 717 nets were at least 400 um longer
       than the spread of their pins, and of 345 at least 1,000 um longer, mostly between the south channel and the lane channel at the
       K and W banks. Setup read -0.78 ns after the tree with placement parasitics, -3.79 ns at
       global routing and -8.18 ns at sign-off. Clock leaves that straddle the row had up to
       597 fF, and the chain neighbours on either side of it missed hold by 1.28 ns.
     - High
     - Timing is now repaired again with the global routes (run grt1: -3.79 ns to -0.58 ns at
       global routing). The floorplan itself still splits the logic. A trial with bank K at the
       west core edge and the centre of the middle row open (run fp2) reached -0.12 ns at global
       routing, but its review found that the clock trunk then crosses bank K, that the reciprocal,
       regressor and pair controls still sit south of the row, and that the K operand paths grow
       by about 740 um, so it was not adopted. With the RTL of the precision mend the south channel
       drew the regressor, the slicer and parts of the lane pairs, 689 nets crossed the row, and
       global routing did not converge. The middle row now stands 68% of the core height below the
       north row, so the south channel keeps 93 um of rows for the sample input and the burst buffer
       control, 79 nets cross the row, and global routing ends with no overflow (run fp6). A
       clean build of this floorplan routed with no violation, and its ECO passes met setup and
       hold from the second on (run clean16).
     - Runs full1, grt1, fp6 and clean16.

   * - L2
     - Each of the four quadrant clock taps fed sinks on both sides of the middle SRAM row, which
       blocks Metal4, the vertical clock layer, over 1,446 um. Their trees detoured round the row,
       and on the routed block of run full1 the latest register clock pin arrived at 5.225 ns with
       2.967 ns of skew, against limits of 2.7 and 0.6 ns. The tree builder also gave 27 small gated
       nets one root buffer for up to 32 registers, over the fanout limit of 8.
     - High
     - Thirteen taps in three regions (south channel, west strip, lane channel), each sink on the
       nearest tap of its region, clock nets split to eight loads, and every tap's register tree
       balanced (floorplan, section 7). Run full2: insertion 2.724 ns and skew 0.533 ns on the
       routed block, no fanout violation. Insertion still misses by 24 ps. Open.
     - scripts/clock_tree.tcl and the sign-off fanout items on run full2.

3 Recursion status
==================

The floating-point study of finding S1 is given in the specification (section 2.4). Every form whose
gain is aligned with the regressor converged, but the block-diagonal forms, which leave out the
correlation between the samples and the decisions, stayed far from exact RLS after 26 training
symbols. The three-channel form followed exact RLS in double precision and was chosen. Finding P1
then showed that it loses its bits in 16-bit words. The cause and a form that holds 16-bit words are
given in the specification's section 2.8. The datapath now scales each burst, holds its vectors in
formats by part with error feedback and gives each lane scalar an exponent. Its update needs more
issue and operand bandwidth than one word a cycle and one read port a bank give, and sections 4 and 5
give the reviews of the changes that provide it. The datapath meets the decision limit on every
judged case of the bench but one, whose initial energy is a thirteenth of the input power at a
forgetting factor of 0.95. Findings S1, S2 and P1 stay open.

4 Dual issue and kernel pushes
==============================

A change that adds a scalar issue slot, drops the home read of a zero-preload V_GAIN, moves the homes
of A3d, B2f and B3f and pushes decisions during the forward kernel was reviewed before its RTL, by
reviewers who had no part in it and were given the requirements, the change and the present
specification. The following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The burst holds 32,161 cycles only with an update of at most 177 cycles (about 162 + 180 P),
       and the best placement shown was 180 cycles without register limits, a burst of about
       32,562 cycles. A search that times out marks no bound.
     - High
     - With one read port a bank, 177 cycles is infeasible (run mend1). The second read port and
       sixteen lane registers of section 5 place the update at 177 cycles with the register limits,
       and a burst takes 32,006 cycles idle and 32,009 back to back on the bench (run mend2).
     - Run mend2; the bench's workload run (FIGURE burst_cycles).
   * - A2
     - A push that waits for no room and issues two cycles after another, with dec_ready low and one
       decision held, finds room still signalled and overruns the two-entry buffer, so a decision is
       lost and never sent again.
     - High
     - Such a push takes exactly the condition that C_WAITDEC waits for (room and no push in flight),
       in the sequencer of runs/mend1_rtl.patch.
     - The bench's backpressure run, which passed on the patched RTL (run mend1).
   * - A3
     - With that condition, two kernel pushes closer than the six-cycle round trip give one push an
       update, which leaves 27 decisions to the drain and 32,176 cycles at 177.
     - Medium
     - The generator keeps the two pushes at least six cycles apart on the period and checks it.
     - model/microcode.py in runs/mend1_model.patch.
   * - A4
     - With dec_ready low from the forward pass on, the forward kernel runs to its end and the core
       waits only in the drain, so the interface's statement that the core stops at a symbol
       boundary would no longer hold.
     - Low
     - The interface specification (section 5) states that the core keeps its decisions in bank B
       and waits only once every decision of the burst is computed.
     - The bench's backpressure run.
   * - A5
     - An alignment of 4 with a lane exponent of 7 shifts a product of 0x8000 and 0x8000 to 2^41,
       beyond the 40-bit accumulator, which wraps instead of saturating. The model wraps the same way.
     - Low
     - Limit the sum of alignment and exponent, or saturate the shifted product. Open.
     - None yet.
   * - A6
     - The exponent of a lane scalar register was defined only for S_TOFIX with GSEL = 2, so a register
       reused by another write could keep a stale exponent.
     - Low
     - Every write of a lane register sets its exponent, 0 unless GSEL = 2, as the model does, and
       V_GAIN applies none.
     - The bench's word-for-word match of the trial RTL (run mend1, section 3).

5 Second read port and lane registers
=====================================

The update of section 4 needs a bank to serve a home read and a network read in one cycle, and more
lane scalar registers than eight. The change gives each bank a network read on port B when a home
read or push holds port A, with an operand register for the port B word. It was reviewed, while its
RTL was being written, by a reviewer who had no part in it and was given the requirements, the change
and the present specifications. It then proposed that seven lane codes rotate with the update parity. The placement
model showed seven registers too few on the line of one update, so the RTL gives the lane codes a
fourth bit and the scalar unit sixteen lane registers instead. The following table gives the
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The 177-cycle placement was shown only without register limits, and 178 cycles already
       exceeds the burst time.
     - High
     - The generator places 177 cycles with fourteen of the fifteen free lane registers and
       thirteen of the fourteen free float registers counted, then assigns both exactly.
     - Run mend2; make microcode checks every placement rule over a whole burst.
   * - B2
     - A C_WAITDEC inside the kernel would hold issue while issued pair words run on, so a later
       network read could meet a write on port B.
     - High
     - None needed. The kernel holds no C_WAITDEC, and its pushes with PMODE = PUSH_IF_ROOM never
       hold issue (specification, section 7.5). C_WAITDEC stays in the drain.
     - The bench's backpressure run.
   * - B3
     - The burst time of 162 + 180 P cycles assumes push slots that the placement may not give.
     - Medium
     - The burst is measured, not estimated: 31,993 cycles by the generator and 32,009 on the bench.
     - The bench's workload run (FIGURE burst_cycles).
   * - B4
     - An update of 177 cycles only keeps the present burst time, 2.2 times the 14,500-cycle goal.
     - Medium
     - None. The goal stays open in signoff/pending with its figure.
     - Pending row of the burst_cycles goal.
   * - B5
     - The port rule was given to the kernel solver only, so a set-up that overlaps the last kernel
       update could meet three accesses on one bank.
     - Medium
     - The list schedule of the set-ups, the whole-burst check and the bit-exact model take the same
       rule (model/microcode.py BANK_ACCESSES, model/datapath.py).
     - make microcode; every bench burst matches the model word for word.
   * - B6
     - A set-up word of stage 1 belongs to the update of the other parity, so a rotating lane code
       could name a register that no set-up word wrote.
     - Medium
     - Withdrawn with the rotation. Lane codes have four bits and no parity.
     - None needed.
   * - B7
     - The constant lane register's bit pattern was not stated.
     - Low
     - The set-up writes it with S_IMM (0x0800), as every other lane write, in register 15.
     - The bench's word-for-word match.
   * - B8
     - The change gave no area or flop figures.
     - Low
     - Given from synthesis in run mend2.
     - Run mend2.
   * - B9
     - One select flop a bank drives 32 multiplexers along a 700 um pin row.
     - Low
     - Left to the placement's repair. In the layout of this RTL it was the one endpoint that
       missed setup after the first ECO pass (-0.050 ns at sign-off), and it is met from the
       second pass on.
     - Run clean16.
   * - B10
     - The interface table of meeting requests lacked a home and a network read of one bank, a push
       with a network read, and one word read on both ports. The macro's datasheet states no conflict
       handling.
     - Low
     - Rows added to the interface specification (section 8). A network read of the word that port
       A reads in the same cycle takes port A's data, so no word is read on both ports.
     - make microcode; the bench's word-for-word match.


6 Scale codes on bank words
===========================

The precision mend of run mend4 gives every bank word a 2-bit scale code, chosen at the write from
the value written, and widens the accumulator so that coded words enter it exactly. It was reviewed
before any RTL, on its arithmetic and on its hardware, by reviewers who had no part in it and were
given the requirements, the change and the present specifications, and for the hardware the RTL and
the last layout's record. The version reviewed held the codes alone. The version kept in
runs/mend4_model.patch adds lane exponents down to -3 for the gain stages' and error scalars, and
the weights and A3's decision part one integer bit wider, in answer to R1 and R8. No RTL of it
exists, so every finding below is open or answered in the model only. The following table gives the
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The change's figures came from an emulation that reads 30 of 169 judged bursts over 2% where
       the bit-exact datapath reads 36. Built bit-exactly, the codes alone read 19 to 24 of 169,
       with one miss whose reference makes no symbol error.
     - High
     - Judged on the bit-exact model only. With the lane exponents and formats of run mend4 it
       reads 12 of 169, none with a clean reference.
     - Run mend4, ``make sweep`` with the patch.
   * - R2
     - Widening the vectors that V_GAIN reads as partners (w, B1) or whose entries are constants
       (A2, A3, B2, B3) doubles or halves copies and constants unless the constant lanes and
       adjusts follow.
     - Medium
     - The kept version widens only the weights and A3's decision part, with the alignments and
       the first copy's adjust of runs/mend3_formats.patch.
     - ``make microcode`` matches program order on 3 bursts with the patch.
   * - R3
     - A network read goes to port A when no home read holds it, so a code array read on port B
       for every network read gives another word's code.
     - Medium
     - Each code port follows its own SRAM port's address, and the code travels with the data into
       the same operand register, port A's data included.
     - Open (no RTL).
   * - R4
     - A preload and two shifted products reach 2^45.008 at a shift of 14, so 43 bits are not
       exact. The kernel's largest shift with the patch is 16, and two full-scale halves still wrap
       46 bits.
     - Low
     - The patch keeps 46 bits and wraps. Limiting NALIGN plus the lane exponent in the generator
       is open, as is finding A5.
     - Open.
   * - R5
     - B1 one bit wider makes its direct dot reach 2^42.6, beyond 43 bits.
     - Low
     - B1 keeps Q5.11 in the kept version.
     - Run mend4.
   * - R6
     - The PRE = 2 clamp at 23 halves a preload in the wider frame (HALIGN 3, dg 3).
     - Low
     - The clamp moves with the frame (23 plus the extra fraction bits).
     - runs/mend4_model.patch. No kernel word uses PRE = 2.
   * - R7
     - The code must hold for both halves of a word, which sit in lanes 2b and 2b + 1, and the
       result register and the written word now differ.
     - Low
     - One code for both halves. V_DOT results are rounded without a code, and the written word
       carries its code.
     - runs/mend4_model.patch.
   * - R8
     - The gain stages' lane scalars keep fewer than 10 significant bits in 83 to 98% of their
       writes, and the codes give them nothing.
     - Medium
     - Lane exponents from -3, applied by V_GAIN too. V_FILL writes a negative exponent as the
       word's code.
     - Run mend4 (24 misses of 169 without them, 12 with them and the formats).
   * - R9 and H7
     - The change counted 36 code regions. The model's layout uses 38, or 1,216 flops for 2-bit
       codes.
     - Low
     - Corrected here.
     - None.
   * - H1
     - Choosing the code needs both lanes of a word and four rounding tests. Synthesized alone it
       arrives 2.08 ns later than the present result stage, beyond the cycle.
     - High
     - A write stage of its own, so every write lands one cycle later.
     - Open (no RTL).
   * - H2
     - A code read with the data makes the network shift data-dependent in the operand cycle: 2.46
       ns more on the path that met by +0.005 ns in run clean16.
     - High
     - Read the code in the address cycle, so that each pair's shift comes from a register.
     - Open (no RTL).
   * - H3
     - The code arrays add about 5,200 cells and the lanes about 1,700, so the block would count
       about 101,000 cells against the 93,000 that the size check allows.
     - High
     - None within the limit. The mend needs area found elsewhere or the customer's word on the
       limit.
     - Open.
   * - H4
     - A write one cycle later breaks two cross-update dependencies of the stored placement that
       have no slack. 177 cycles is not shown to hold, and each cycle more adds 180 cycles a burst.
     - High
     - Only writes take the extra stage, V_DOT keeps five cycles, and the placement is searched
       again. The solver then placed 184 cycles (33,228 a burst) and none at 183 in 900 s.
     - Open. Run mend4, section 4.
   * - H5
     - The scalar unit's load path is 40 bits wide through four stages, and its negation was the
       worst placed path of run timing8.
     - Medium
     - Widen and time it, or drop the new low bits as the accumulator is kept if the model agrees.
     - Open.
   * - H6
     - With the kernel's largest shift a full-scale product wraps the wider accumulator.
     - Medium
     - As R4.
     - Open.
   * - H8
     - The pair result register is the bank's write data, so it cannot both hold a code-free
       result and the coded word.
     - Low
     - Only V_DOT results are code-free, and the slicer reads only those.
     - runs/mend4_model.patch.
