# Nance-DFE

Nance-DFE is the burst equalizer of a four-carrier GSM/EDGE small-cell receiver, built as one flat
block (`nance_dfe`) on IHP SG13G2 at 133 MHz. It takes the T/2-spaced samples of an 8PSK normal
burst, removes the 3π/8 rotation, trains a 10-tap fractionally spaced feedforward filter and a 4-tap
feedback filter on the midamble with a fast transversal least-squares update, and sends the 116
data-symbol decisions with an 8-bit reliability each. Eight 16x16 multiply-accumulate lanes work on
four two-port 256x32 SRAM banks, and two 256x64 SRAMs buffer the bursts.

**This revision is not signed off.** The full-size RTL runs the generated equalizer program and
matches the bit-exact model word for word on every burst that the bench completes. Its recursion is
exact in double precision but loses its bits in the 16-bit words of the present datapath, so 26 to
82% of its decisions differ from exact RLS, and a burst takes 32,170 cycles against 14,500 (see
Status). The float model of the recursion places the loss at the decision entries' initial energy
and follows exact RLS in 16-bit words once each burst is scaled and every entry starts from the
scaled energy, and a bit-exact trial with error feedback meets the 2% limit, but its update was
placed at 193 cycles against 174, a burst about 11% longer (specification, section 2.8). The burst
may not grow. Run mend1 built that datapath in RTL with new feedback constants and a second issue
slot for scalar words. Its bench matches the model word for word and its decisions run meets the
limit in all six cases, but its update is placed at 211 cycles (38,106 cycles a burst), initial
energies below a quarter of the input power still miss, and the placement model proves that the
update cannot be placed in the 177 cycles that the present burst time allows, because the bank
ports and the pairs together set the limit. That work is kept as patches and the main line's
datapath is unchanged. The
block is routed to GDS and judged by the sign-off command. Run clean12 is the first `make signoff`
from a clean checkout to run end to end (commit 5843fe1, eight threads, over two sessions): GDS,
three ECO passes, the views, the whole sign-off run in both modes and the project's own checks.
The command passed 21 checks, drc, LVS, routing, antenna, equivalence, RTL, electrical and clocks
among them; it failed setup (-0.498 ns over 23 endpoints after the third pass, hold met) and the
record of main figures (wire length 4% over a record from the former floorplan), and the checks
that wait on the bench's failing runs stayed open. The own checks passed but for the floorplan
check's clock gate count, which predated the trunk script's gate copies and is corrected (commit
09af3b2), with insertion 2.632 ns and skew 0.451 ns. Since then the ECO stage no longer takes delay
cells for fanout buffers, and it gives the trees that launch the worst setup paths an earlier clock
by taking out a balance stage where their own inputs have room (useful skew, commit a773614). On
clean12's block, passes from its second-pass database read -0.225 and -0.118 ns with the fanout fix
(runs fix3 and fix4) and then -0.069 and +0.030 ns with the useful skew step (runs fix6 and fix7),
setup and hold met at every corner in both modes after the last, electrical and clocks passing;
a whole sign-off run on that database passed 21 checks, drc and LVS among them (runs/skew1.rst).
`make eco` now runs four passes (commit 1f30dbe). This revision also gives the regressor's read
port a copy of each pair's network index register (commit 82202a4), since the index paths across
the middle SRAM row were clean12's worst; its build from an empty folder (run dup1) read -2.004 ns
on its routed base at sign-off against clean12's -3.669 ns, and -0.839 ns over 9 endpoints after
its first ECO pass against clean12's -1.288 ns over 53. Run clean13, `make signoff` of this
revision's flow (commit 1f30dbe) from a clean clone, built a routed base identical to dup1's, and its
first of four ECO passes read -0.769 ns over 24 endpoints at sign-off, with 24 slew and 4
capacitance pins at slow and a clock tree of 2.677 ns and 0.480 ns; its build folder was lost with
the machine during the second pass. Run clean14 built the same RTL and flow again from a clean
clone and is the first `make signoff` of this revision to end (runs/clean14.rst): after four ECO
passes the command passed 20 checks, drc, LVS, equivalence, RTL and clocks among them, and failed
setup by 0.342 ns over 6 endpoints (a lane's result through the decision arithmetic to the FTF
line, routed round the west end of the middle SRAM row) and the slew limit on three burst buffer
data pins; every own check passed, with insertion 2.687 ns and skew 0.493 ns.

![Routed block, run clean14](doc/images/routed.png)

The picture shows the routed database of run clean14's fourth ECO pass, the database that its
whole sign-off run judged: SRAMs in blue, lane slices in red, flops in green, repair buffers in light blue, other cells
in grey. It is generated by scripts/layout_dump.tcl and scripts/layout_picture.py.

## Targets and results

The following table gives the specification's targets against the figures measured so far. Each
figure names its run in runs/runs.rst. The routed figures are from run clean14 where it is named (`make signoff NUM_CORES=8` of the RTL and flow of commit 1f30dbe from a clean clone, runs/clean14.rst), and otherwise from run clean12: `make signoff
NUM_CORES=8` from a clean clone of commit 5843fe1, to GDS, three ECO passes with that commit's
stage, the views, the whole sign-off run on the third pass's database (both modes, three corners)
and the project's own checks (runs/clean12.rst, sections 7 and 8). Since then the ECO stage bars
delay cells as fanout buffers (commit 7a896bf); its pass on clean12's second-pass database and a
further pass are runs fix3 and fix4, and two passes with the useful skew step (commit a773614)
after them runs fix6 and fix7 (runs/skew1.rst). fp3 (commit 3e7e54c, before the reciprocal register change) is
the earlier build that met setup, after seven passes. The schedule figures are from commit
5d51a10, and the bench figures from commit 49661a4, where the decision limit moved into runs of its
own (run bench2); the RTL has not changed since run dup1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, setup and hold met | not met: run clean14, the main line's make signoff, reads -0.342 ns over 6 of 18,091 endpoints after four passes (TNS -1.92 ns; passes -0.769, -0.414, -0.316, -0.342 ns, routed base -2.004 ns), hold +0.045 ns at fast. Earlier, on clean12's RTL: setup -0.498 ns over 23 of 18,057 endpoints after three passes (TNS -6.09 ns), the sequencer's clear_next_q to the banks' read addresses and lane 1's result to the regressor's FTF line; routed base -3.669 ns over 219, passes -1.288 and -0.614 ns. With the fanout buffer fix from the second pass's database: -0.225 ns over 5, then -0.118 ns over 5; with the useful skew step two more passes read -0.069 ns over 5, then +0.030 ns with hold +0.048 ns (met in both modes at every corner, on clean12's RTL, not the main line's). fp3 met setup after seven passes (+0.031 ns) | clean14, clean12, fix3, fix4, fix6, fix7, fp3 |
| Hold | met at every corner | met in both modes at every corner, worst +0.040 ns at fast | clean12 |
| Placement timing bar | WNS no worse than -0.375 ns | -0.31 ns, TNS -1.61 ns with placement parasitics; clean12's flow report after detailed placement reads -0.51 ns, TNS -12.05 ns, which is not the same measurement | fp3, clean12 |
| Timing at global routing and routed | | -0.069 ns (TNS -0.18 ns) at global routing with no overflow, and -2.74 ns routed (flow report, nominal extraction); the gap is the detours of nets that cross the middle SRAM row (runs/fp3.rst, section 3.1) | clean12 |
| Build from an empty build folder | `make signoff` | clean14: routed base and GDS in 2 h 44 min at eight threads, ECO passes of 1 h 45 min, 1 h 5 min, about 1 h and 40 min with their extractions, GDS and views in 15 min, the whole sign-off run in 2 h 41 min (drc 9,491 s) and the own checks; it ran over two sessions, resuming at the third pass | clean14 |
| Slew, capacitance, fanout | Liberty and SDC limits | clean14: 3 slew pins at slow after four passes (burst buffer data inputs, 0.654 ns against 0.595 ns), capacitance and fanout met. clean12: met after the third pass, port buffers too (the electrical check passes); the base read 529 slew pins at slow, the first pass 28 slew and 2 capacitance pins, the second 4 slew pins | clean12 |
| Port skew, clock slew | 0.5 ns, 150 ps | both met (the command's clocks check passes) | clean12 |
| Insertion delay, skew at slow | at most 2.7 ns, 0.6 ns | clean14: 2.687 ns and 0.493 ns after four passes; clean12: insertion 2.632 ns, skew 0.451 ns after the third pass (scripts/clock_tree.tcl); 2.562 ns and 0.506 ns on the routed base | clean12 |
| Sliced flops moved over 10 um after routing | at most 2% | 0 of 1,130 | clean14, clean12 |
| No unknown control output after reset | four-state simulation | passes (116 decisions, 0 unknown) | clean14, clean12 |
| Burst cycles | at most 14,500 | 32,170 (bench FIGURE burst_cycles; the generator gives 31,803) | bench |
| Decisions against matched RLS | at most 2% differ (specification, section 2.5) | 25.9 to 82.3% in the six cases of the decisions run, whose reference makes no symbol error, and 69.4% in the workload run | bench2 |
| Testbench | BENCH PASS on every run | 14 of 16 items pass; the decisions run fails on the decision limit, the workload run on the limit and on timeslot overrun | bench2 |
| Cells (planned) | 31,000 | 74,353 without buffers, by hierarchical synthesis of commit f2e408f | trial2 |
| Utilization | 52% | 52.16% at floorplan and routed, aspect 1.504 | clean12 |
| Detailed routing | no violation | 0 on the base and after each pass | clean12 |
| Routing, antenna, grid, macros, placement, size, corners, parasitics, SDC, exceptions | sign-off checks | pass | clean12 |
| LVS | clean | pass | clean14, clean12 |
| DRC | clean | passes on the GDS of the fourth pass, main and extra rules (density not checked), 9,491 s; clean12: third pass, 10,212 s | clean14, clean12 |
| Equivalence, RTL, structure, crossings | sign-off checks | pass; the RTL check leaves 41 of 28,938 compare points to random cycles | clean12 |
| Record | main figures within 2% of runs/signoff.csv | fails on wire length, 5.583e6 um against eco4's 5.189e6 um from the former floorplan, on setup slack, and on two bench figures that moved with the bench (pending) | clean14 |
| Static IR drop | 3% per rail | not measured by the command (its workload run fails); the flow's analysis with default activity reads 5.0% on VDD at two rails at the east core edge, which falls to 1.45% when the decap cells are removed from the database, and 1.0% on VSS | full2 |
| Scan | full scan, eight chains | all 8,782 scan flops in seven clk chains and one pclk chain; the shift simulation passes on the final netlist (2,452 shift cycles) | clean12 |
| Coverage | 90% of lines and branches | not judged while runs fail; 98.1% and 98.3% on a copy whose failing checks only print | bench copy |
| Mutants | sign-off bars | not judged while runs fail; 29 of 30 and 16 of 20 on the same copy | bench copy |

The planned size of 31,000 cells is corrected to about 75,000 cells by the first synthesis: the
lanes take 25,072 (6,268 per lane pair), the scalar unit 17,540, the reciprocal unit 8,443, the
slicer 5,133, the sample input 4,840 and the regressor 4,345. The core grows from the planned
1,807 x 1,204 um to 2,183 x 1,452 um at 52% utilization. Nothing was padded or cut.

## Status

Closed in this revision:
- Interface specification, APB register map and reset behaviour (doc/interface.rst), the
  specification of formats, arithmetic, reciprocal, derotation, slicer, instruction set and
  schedule (doc/specification.rst), and the review record (doc/design_review.rst).
- RTL of every unit at full size, retimed for 7.5 ns (runs timing1 to timing8).
- The update schedule, placed by a constraint solver and checked against program order: 174 cycles
  an update.
- Mode constraints; the flow from synthesis to GDS with scan chains stitched by location, the clock
  trunk and taps, repair after the tree and at global routing, antenna repair, decaps, fill and the
  hand-off views (run full1).
- A whole sign-off run on the routed block (run full1: 18 checks pass, SIGNOFF FAIL), and the
  project's own checks: floorplan, clock tree, slices, scan shift, four-state and utilization.
- The coverage check runs in the test command.
- Clock tree by region (review finding L2): 13 taps in the south channel, the west strip and the lane
  channel, none feeding both sides of the middle SRAM row, with every clock net held to 8 loads. Run
  full2: skew 0.533 ns, fanout and port skew met.
- Power grid: TopMetal1 straps at 37.8 um, and the sign-off feed points generated from the floorplan
  database for the present die (`make power-sources`).
- The ECO stage (flow/eco.tcl) runs to GDS and is part of `make signoff` (run eco2). It moves clock
  leaves whose sinks see over 150 ps at slow and repairs slew and capacitance on the routed
  parasitics before sizing for setup and buffering for hold, in passes. On full2's block (run eco4) every clock
  item, hold at every corner and recovery pass, and the clock tree script reads insertion 2.680 ns
  and skew 0.490 ns.
- Detour buffers in the ECO stage. A net on a failing setup path whose sink sees over 0.30 ns of
  wire, or whose sink is over the slew limit, and whose route runs over 200 um outside its pins'
  box gets a buf_16 at the route's farthest point, driving the far sinks. On eco4's database the
  stage placed 6 and reached -0.384 ns against eco5's -0.547 ns from the same input (run eco7);
  with the slew criterion (commit df1495a) clean6's second pass cut the slew violations at slow
  from 18 pins to 4.
- A build from a clean checkout (run clean6, commit 762a5e5): `make finish` reached GDS in
  3 h 14 min, and the sign-off of its routed base reproduces full2's figures (setup -2.68 ns over
  620 endpoints, recovery -1.17 ns, clock slew 336 ps on the same lane 1 leaf, insertion 2.737 ns).
  After two ECO passes (the first with the stage of 85145b2, the second with that of df1495a) the
  whole sign-off run but drc passes 18 checks, LVS among them, with hold, recovery and every clock
  item met; the own checks pass (insertion 2.688 ns, skew 0.500 ns).
- Floorplan: the lane channel takes 52% of the core height instead of 44%, so the middle SRAM row
  stands lower and less logic is placed south of it (run fp3: placement -0.31 ns against clean6's
  -0.48 ns, which meets the placement bar; global routing -0.05 ns against -0.39 ns). Channels of
  58%, and 58% with bank K moved west, placed worse (runs fp4 and fp5).
- Weak drivers in the ECO stage: each driver on a failing setup path whose output slew is over
  0.45 ns at slow gets a buf_8 beside it that takes its loads (commit d3beeaf). With the new
  floorplan two passes took fp3's routed base from -2.150 ns to -0.049 ns over 5 endpoints at
  sign-off, and a third met setup (+0.014 ns); the step's own share was not measured, since the
  pass without it failed (see Open).
- Setup and hold at every corner and mode (run fp3, third ECO pass). `make eco` now runs three
  passes (flow/flow.mk); fp3 ran the third as a pass of its own on the second's database, with the
  same stage.
- Slew, capacitance and port buffers (the electrical check passes after fp3's sixth pass). In the
  ECO stage each driver whose load reaches 90% of its Liberty limit at any corner gets a buf_8
  beside it (an SRAM output at its pin), each port whose net meets logic gets a buf_4 at its pin,
  and repair_design inserts buf_4 or larger. On fp3's database the fourth to sixth passes took the
  capacitance pins at slow from 52 to 10, 2 and 0 and at fast from 7 to 1, 0 and 0
  (runs/fp3.rst, section 8).
- Clock insertion: the ECO stage lets the clock port drive the trunk's second buffer and takes out
  the root buffer at the port, which moves every sink by the same amount: 2.757 ns to 2.697 ns in
  fp3's fifth pass, 2.696 ns after the sixth.
- A LOCKED slice flop that the ECO repair sizes up gets its own master back before legalization,
  so the stage no longer stops at DPL-0033 on it (holding such cells as dont_touch stopped
  repair_design instead, RSZ-3006, in the fifth pass's first attempt).
- DRC passes on the GDS of fp3's third, fourth and seventh passes, main and extra rules.
- Clock skew: the ECO stage gives each clock tree whose earliest pin arrives over 0.55 ns (with the
  SDC's derate) before the latest clk pin one more buf_4 stage at its top. fp3's seventh pass put
  six in (four SRAM clock pins, the reciprocal unit's gated tree and the first west tap's tree) and
  took skew from 0.604 to 0.522 ns (runs/fp3.rst, section 8.4).
- Timing views are written without the SDC's port drivers, which the timing model would count into
  every arc from a port (0.100 ns on each clk output arc, 0.132 ns on pclk ones, run views1), and
  `make eco` resumes at the first pass that has not ended.
- The RTL check's 127 registers (run rtl1): synthesis runs without FSM extraction, so `form2_q`
  keeps its encoding, and the reciprocal unit no longer registers the bits of its stage-0 rows and
  seed that never change. On the floorplan database of the change the check passes (9,039 of 9,080
  registers proved, no difference in 64 random runs), equivalence passes, and the bench prints the
  same on all eleven runs.
- Clock gates across the middle SRAM row (commit 5843fe1). The trunk script clones a clock gate
  whose registers lie both south of the row and in the lane channel, one copy a side, and each gate
  takes its tap from its registers' centroid, where the tree step moves it. In clean11 pair F's
  regressor gate had been moved across the row while hung on a south tap (routed base 3.294 ns of
  insertion, 1.150 ns of skew). On the same placement the balance target fell from 2.365 to
  2.336 ns and the stages from 728 to 690, and the clean build of the change (run clean12) read
  2.562 ns of insertion and 0.506 ns of skew on its routed base before any ECO pass, the first base
  to meet both limits (fp3's: 2.926 ns and 0.753 ns).
- Delay cells as fanout buffers (commit 7a896bf). With buf_1 and buf_2 barred, the ECO stage's
  repair_design took sg13g2_dlygate4sd3_1 for every fanout buffer it inserted (23 after clean12's
  second pass, one with 1.45 ns on the worst path). The stage now bars the delay cells there too,
  frees them for the hold repair, and makes an earlier pass's delay-cell fanout buffers buf_4. From
  clean12's second-pass database the pass read -0.225 ns over 5 endpoints at sign-off, with
  electrical and clocks passing, where the former stage's third pass read -0.498 ns over 23 (run
  fix3, runs/clean12.rst, section 7).
- Useful skew in the ECO stage (commit a773614). A tree that launches a setup path under 0.2 ns of
  slack loses the balance stage at its top when its registers' inputs keep 0.3 ns of setup past
  the stage's delay, the paths it launches lose at most 0.1 ns of hold (which the hold repair
  takes), and its earliest pin stays inside the skew trim's window. On clean12's block two passes
  from fix4 took lane 1's, then lane 0's result trees, the scalar unit's second-stage tree and one
  lane channel tap tree a stage earlier, and setup from -0.118 ns to -0.069 ns and then +0.030 ns
  at sign-off, hold +0.048 ns, electrical and clocks passing, insertion and skew unchanged at
  2.631 ns and 0.450 ns (runs fix6 and fix7, runs/skew1.rst). `make eco` runs four passes since
  commit 1f30dbe.
- The decision limit in runs of its own (run bench2). Only the workload run and the decisions run,
  which plays six cases from both resets each and judges every case alone, count the 2% limit; the
  reset and back-pressure runs judge everything else and pass, so they gate CI again. A core that
  no longer sends its status again after an APB reset alone (tests/cases/stat_resend_removed.patch)
  now fails the bench check, where it used to read OPEN.
- The interface specification gives the processing time P that the block meets (32,161 cycles with
  the core idle, 32,170 back to back) and says that four aligned carriers overrun the timeslot
  while P exceeds 14,500 cycles.

Open:
- The recursion (review finding P1). The datapath rounds the three-channel form's vectors to the
  fixed formats of the specification's section 1 and starts every entry from E0, and 26 to 82% of
  its decisions differ from exact RLS. The float model places the loss at the decision entries'
  initial energy: with bursts scaled by their burst scale s and every entry started from E0 4^s,
  the form follows exact RLS under ideal exponents (0 of 105 cases over 2%), and with error
  feedback in fixed formats by vector part it stays within 0.9% (section 2.8, run precision2).
  The datapath needs scaled bursts, lane scalars with an exponent of their own, formats by vector
  part and error feedback. Bit-exact trials outside the repository read 5 of 105 cases over 2%
  (largest 2.9%) without the feedback at the present 174 cycles an update, and with it 0 of 105
  (largest 0.6%, no burst over 2 of 116, no rescue), but the feedback's dot products load pairs F
  and B to 172 and 167 cycles an update, and that kernel was placed at 193 cycles, 35,203 cycles a
  burst against the generator's present 31,803. Its 167 words and pair F's 172 cycles fill 96% and
  99% of a 174-cycle update, and no placement was found at 174, 184 or 192 cycles, so the limit is
  met only with a burst about 11% longer unless the update gets more issue or operand bandwidth
  (specification, section 2.8). The trial's change to the model is kept as
  runs/precision2_trial7.patch (commit 698a9ee), and its figures were read again from it. Run mend1
  then took it further. Feedback constants of 1.5, 2 and 2 give 0 of 105 grid cases over 2%
  (largest 0.3%) and bring commit to 1 of 464 and commit_alt to 27 of 464 without rescue, but
  initial energies of 1/16 to 1/4 of the input power, which the grid never reached, still read 3 to
  18%. A second issue slot for scalar and reciprocal words, no home read for a zero-preload V_GAIN,
  three vector homes moved and decisions pushed during the forward kernel were reviewed (findings A1
  to A6) and built in RTL. With the generator's best placement under register limits, 211 cycles,
  the bench matched the model word for word, the decisions run passed (0 differences in each case)
  and the workload run read 3.4% and 38,106 cycles a burst. Synthesis of the datapath part read
  10.2% more cells, with the lanes' round stage one gate level deeper. The placement model proves
  177 cycles, the longest update that keeps the present burst time, infeasible for the two-stage
  schedule. The model and RTL are kept as runs/mend1_model.patch and runs/mend1_rtl.patch, which
  apply with git apply at commit 7769a5a (runs/mend1.rst, section 7).
- Throughput. At its lower bound of 140 cycles an update the recursion needs 25,200 cycles a burst,
  so the 14,500-cycle goal cannot be met with eight lanes (specification, section 8.2).
- Setup. clean12's three passes with the stage of commit 5843fe1 left -0.498 ns over 23 endpoints
  (pending). Each pass times the nets that it changes with wire load models (EST-0027), so its own
  estimate is optimistic: the repair ended at +0.013 ns in fix3 and +0.001 ns in fix4, which read
  -0.225 and -0.118 ns at sign-off on the same paths (lane 1's result through the decision point's
  arithmetic to the FTF line south of the middle row). A repair aimed 0.2 ns past zero did not
  help (run fix5: -0.151 ns); the useful skew step met setup on clean12's block after six passes
  in all (run fix7: +0.030 ns), with 30 ps to spare on the worst path. The four passes of this
  revision's stage ran in clean13, whose first read -0.769 ns over 24 endpoints (14 from the
  sequencer's ROM address, 6 from lane 1's result to the FTF line) and whose build was lost in the
  second (runs/clean13.rst). Run clean14 built the same revision to its end: -0.769, -0.414,
  -0.316 and -0.342 ns over its four passes, the last with 6 failing endpoints, every one from a
  lane's result to the FTF line through a chain whose route runs 3,572 um round the west end of the
  middle row for 580 um of height (runs/clean14.rst). The useful skew step has no stage left to
  take on those trees, while the 40 um gap between banks K and W still has free tracks.
- Floorplan (review finding L1). The middle SRAM row still splits the logic: on fp3's routed base
  240 of the 305 failing endpoints run through a net with pins on both sides of the row, whose route
  goes round it, and 94% of the regressor lies south of the row. On clean12's base and first ECO
  pass the worst paths run from the pairs' network index registers in the lane channel to their
  regressors south of the row (-3.669 ns and -1.288 ns at sign-off, against fp3's -2.150 ns and
  -0.383 ns), and after three passes the sequencer's clear_next_q to the banks and lane 1's result
  to the FTF line. A middle row with an open centre (run fp2) and anchoring the regressor and pair
  controls in the lane channel (run anchor1, global routing did not converge) were tried earlier;
  trials should be judged at global routing or routed, since placement estimates do not see the
  detours.
- Global routing is optimistic: fp3 reads -0.05 ns at global routing and -1.46 ns routed at the same
  nominal RC. On the nets of the worst routed paths the detailed routes carry 1.7 to 1.9 times the
  global route's wire capacitance, and up to eight times their pin spread in length (runs/fp3.rst,
  section 3.1), so the repair before routing sizes for wires that the router then lengthens.
- Electrical margin: a pass cannot see what its own routing adds. The 90% rule left no pin over
  after fp3's sixth pass, but the buf_4 rule for repair_design was not exercised there (the repair
  found nothing to do).
- Clock insertion: clean12 reads 2.562 ns on its routed base and 2.632 ns after three passes
  (fp3: 2.696 ns after seven, 4 ps inside the limit). The tree
  stage balances every tree to a target estimated before routing (2.383 ns), set by the gated trees
  of the slicer, the lanes and pair B (2.04 to 2.27 ns before balancing), and the routed south
  channel trees come out 0.2 to 0.3 ns later (runs/trunk1.rst). The trunk now starts at the port and
  splits the south spine (commit 6029bcd), which lowered the target by 27 ps and the routed
  insertion before any ECO pass from 2.926 to 2.862 ns on the same placement (run trunk1).
- Regressor index copy (commit 82202a4). The pair control drives the regressor's read port from a
  copy of network_index_q, proved equal to it by `make regressor-copy`; the bench prints the same,
  and equiv and rtl pass on its floorplan database. In run dup1 the copies lie south of the middle
  row beside the regressor and the originals north of it. Its routed base read -2.004 ns over 467
  endpoints (TNS -247.4 ns) at sign-off against clean12's -3.669 ns over 219 (TNS -250.7 ns): the
  index paths start at the copy now, whose net the base leaves unbuffered, and 328 endpoints run
  from the sequencer's clear to the regressor's lines (8 in clean12), a placement difference
  (runs/dup1.rst). After the first ECO pass (with the fanout fix and a 0.2 ns repair margin that
  the main line does not have) setup read -0.839 ns over 9 endpoints (TNS -3.72 ns), none from the
  index or its copy, against clean12's -1.288 ns over 53 (TNS -12.95 ns); 30 slew and 3
  capacitance pins at slow, worst the enable of lane 1's cloned result gate. dup1 stopped in its
  second pass and was not resumed; run clean13 builds the same RTL with the main line's stage.
- Hold margin after fp3's seventh pass is 5 ps at fast, on bank F's address inputs behind the
  pass's new clock stage: a pass times the nets that it adds on estimates, so its 0.05 ns hold
  margin holds only once another pass sees them routed. No eighth pass was run.
- Power grid. The flow's analysis of full2 reads 5.0% on VDD at two rails at the east core edge. The
  same routed database reads 1.45% with its 11,364 decap cells removed, although a decap leaks
  0.2 nW, so the figure is an effect of the decap cells in that analysis whose cause was not found.
  The command's own IR check cannot run while the workload run fails.
- DRC passed on the GDS of full2, eco4, fp3's third, fourth and seventh passes and clean12's third
  (the command's drc check alone, 10,910 s, 11,433 s, 9,363 s, 9,857 s, 9,055 s and 10,212 s);
  density is not checked.
- `make signoff` takes longer than one working session: clean12 took about 8 h 40 min of build
  time at eight threads, with other runs beside it, and ran over two sessions; the ECO passes are
  file targets, so a stopped build resumes at the pass that did not end.
- The sign-off's RTL check read 1,359 of 8,952 registers and 3 SRAM data inputs as differing on
  clean6's routed base, although its synthesized netlist is identical to full1's but for source
  paths, and the cause was not traced. Its 127 of 9,091 on the ECO databases came from form2_q,
  which the FSM pass recoded, and from constant reciprocal flops that synthesis removed. Both are
  fixed in this revision, and the check passes on its floorplan database (run rtl1), on the
  routed database of clean12's first ECO pass and in clean12's whole run, where equiv passes too
  with the cloned clock gate (the rtl check leaves 41 of 28,938 compare points to random cycles).
- Bench: the workload and decisions runs fail on the decision limit and are listed in
  signoff/pending, so coverage, mutants, gatesim, power and IR drop are not judged by the sign-off
  command.
- RTL freeze is not declared, because the recursion change is pending.
- runs/signoff.csv holds the 13 main figures of eco4's sign-off run (every check but drc, with
  --record). clean12's whole run, the first to compare against it, failed on wire length (5.398e6
  against 5.189e6 um, pending); the record is to be renewed from a whole run whose slack passes.

## Use

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts with
the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and Python 3 with
NumPy. `make schedule` also needs OR-Tools.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the regressor copy proof, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run signoff/nance_dfe.toml --only lock,design,bench,coverage` |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | flow stages into build/flow |
| `make views` | LEF, slow and fast Liberty and SPEF from the final database, beside its GDS, netlist and SDC |
| `make eco` | the ECO stage in four passes on the routed base, into the flow variants eco_1, eco_2, eco_3 and eco |
| `make signoff NUM_CORES=8` | the flow to GDS, the four ECO passes, the views, the whole sign-off run on the ECO database and the project's own checks (run clean12, eight threads) |
| `make power-sources` | prints the TopMetal1 feed points of the sign-off configuration from the floorplan database |
| `make regressor-copy` | proves the regressor address copy equal to its source register, and sees the proof fail on a mutant |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make microcode` | regenerates rtl/dfe_microcode.sv from the stored kernel placement and checks it |
| `make schedule` | searches the kernel placement again |
| `make cases` | regenerates tests/cases from the model |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; dfe_microcode.sv is generated |
| tb/ | top-level testbench |
| model/ | bit-exact model, exact RLS, channel and case generators, microcode generator, precision study |
| tests/cases/ | generated test bursts and the damaged inputs of the project's own checks |
| constraints/ | one SDC per mode |
| flow/ | flow settings and hook scripts |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, floorplan, verification plan and review record |
| runs/ | table and records of the runs |
