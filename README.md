# Nance-DFE

Nance-DFE is the burst equalizer of a four-carrier GSM/EDGE small-cell receiver, built as one flat
block (`nance_dfe`) on IHP SG13G2 at 133 MHz. It takes the T/2-spaced samples of an 8PSK normal
burst, removes the 3π/8 rotation, trains a 10-tap fractionally spaced feedforward filter and a 4-tap
feedback filter on the midamble with a fast transversal least-squares update, and sends the 116
data-symbol decisions with an 8-bit reliability each. Eight 16x16 multiply-accumulate lanes work on
four two-port 256x32 SRAM banks, and two 256x64 SRAMs buffer the bursts.

**This revision is not signed off.** The full-size RTL runs the generated equalizer program and
matches the bit-exact model word for word on every burst that the bench completes. Its recursion is
exact in double precision but diverges in the 16-bit words that the requirements fix, so its
decisions are far from exact RLS, and a burst takes 32,170 cycles against 14,500 (see Status). The
block is routed to GDS and judged by the sign-off command. Run fp3 built the RTL and flow of commit
3e7e54c from an empty build folder with the lane channel widened to 52% of the core height, and took
it through seven ECO passes. After the second, the whole sign-off run but drc passed 18 checks, LVS,
routing, antenna, equivalence and every clock item among them, with setup 0.049 ns short on 5
endpoints; after the third, setup and hold were met at every corner and mode, and drc passed on its
GDS. The fourth to sixth passes buffer the drivers near or over the capacitance limit and the
unbuffered scan ports and let the clock port drive the trunk, and the seventh, with the stage of
this revision, delays the clock trees that arrive too early. After the seventh the sign-off's slack
(setup +0.031 ns, hold +0.005 ns), electrical, clocks, LVS, routing, antenna, equivalence and
placement checks pass, drc passes on its GDS, and so do the project's own checks, with insertion
2.696 ns (limit 2.7 ns) and skew 0.522 ns (limit 0.6 ns). Since then the RTL check's registers were
fixed in the RTL and synthesis, and the trunk now starts at the port. The clean build of that
revision (run clean11) reached GDS, but a clock gate that the tree step moved across the middle SRAM
row left its routed tree at 3.294 ns of insertion, so it was stopped. The trunk script now clones
such a gate, one copy a side of the row, and the clean build of commit 5843fe1, whose RTL and flow
this revision keeps (run clean12, `make signoff` at eight threads), reached GDS in 2 h 21 min with a
routed tree of 2.562 ns insertion and 0.506 ns skew before any ECO pass. Its base read -3.669 ns of
setup at sign-off, its first ECO pass -1.288 ns over 53 endpoints and its second -0.614 ns over 39,
with hold met and the clock tree at 2.634 ns and 0.525 ns, so no routed database of this revision
passes yet; the build was in its third ECO pass when these figures were written.

![Routed block, run fp3](doc/images/routed.png)

The picture shows the routed block of run fp3 after its seventh ECO pass: SRAMs in blue, lane slices
in red, flops in green, other cells in grey.

## Targets and results

The following table gives the specification's targets against the figures measured so far. Each
figure names its run in runs/runs.rst. The routed figures are from run fp3: commit 3e7e54c built from
an empty build folder to the routed base, then three ECO passes with the stage of commit d3beeaf
(the weak-driver step, which the run used before it was committed), a fourth with a trial copy of
the stage, a fifth with the stage of commit 6ef35f6, a sixth with that of commit 0efb56a and a
seventh with that of commit 7b167c6, the stage of this revision (runs/fp3.rst, section 8), judged
by the sign-off command with the configuration and constraints of commit 7b167c6: the whole run but
drc after the second pass, drc on the third, fourth and seventh passes' GDS, and slack, electrical, clocks,
LVS, routing, antenna, equivalence and placement after the third to seventh. These builds predate
the reciprocal unit's register change (commit bc705a9) and the synthesis setting that keeps
state encodings (commit 05cb955), so no routed database of this revision's RTL exists yet. The
bench and schedule figures are from commit 5d51a10. Since then the RTL has changed only in the
reciprocal unit's registers, and the bench prints the same on every run (run rtl1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, setup and hold met | met after the seventh ECO pass, worst setup +0.031 ns, as after the sixth (+0.014 ns after the third); after two passes -0.049 ns over 5 of 18,061 endpoints, all lane 0's result magnitude to the regressor (routed base: -2.150 ns, TNS -171.1 ns; clean6 after two passes: -0.581 ns over 54) | fp3 |
| Hold | met at every corner | met, worst +0.005 ns at fast, bank F's read address to the SRAM whose clock the seventh pass delayed (+0.039 ns after the sixth) | fp3 |
| Placement timing bar | WNS no worse than -0.375 ns | -0.31 ns, TNS -1.61 ns with placement parasitics (clean6 on the former floorplan: -0.48 ns, TNS -6.24 ns) | fp3 |
| Timing at global routing and routed | | -0.05 ns (TNS -0.26 ns) at global routing and -1.46 ns routed (flow report, nominal extraction); the gap is the detours of nets that cross the middle SRAM row (runs/fp3.rst, section 3.1) | fp3 |
| Build from an empty build folder | `make finish`, then `make eco` | synthesis to the routed base and GDS in 1 h 51 min of stage time (four threads to the tree, eleven after), the first two ECO passes in 1 h 41 min at twelve threads, the third in 32 min at eight | fp3 |
| Slew, capacitance, fanout | Liberty and SDC limits | met after the sixth and seventh passes, port buffers too (the electrical check passes); after the fifth 2 capacitance pins at slow, after the third 52 at slow, 7 at fast and 7 scan ports without a buffer | fp3 |
| Port skew, clock slew | 0.5 ns, 150 ps | both met (the command's clocks check passes) | fp3 |
| Insertion delay, skew at slow | at most 2.7 ns, 0.6 ns | insertion 2.696 ns, skew 0.522 ns on the routed tree after the seventh pass (scripts/clock_tree.tcl); 2.696 ns and 0.604 ns after the sixth, 2.752 ns and 0.583 ns after the third | fp3 |
| Sliced flops moved over 10 um after routing | at most 2% | 0 of 1,130 | fp3 |
| No unknown control output after reset | four-state simulation | passes | fp3 |
| Burst cycles | at most 14,500 | 32,170 (bench FIGURE burst_cycles; the generator gives 31,803) | bench |
| Decisions against matched RLS | at most 2% differ (specification, section 2.5) | 52 to 77% in the six runs whose reference is under 5% symbol errors | bench |
| Testbench | BENCH PASS on every run | 9 of 15 items pass; six runs fail on the decision limit, the workload run also on timeslot overrun | fp3 |
| Cells (planned) | 31,000 | 74,353 without buffers, by hierarchical synthesis of commit f2e408f | trial2 |
| Utilization | 52% | 52.16% at floorplan and routed, aspect 1.504 | fp3 |
| Detailed routing | no violation | 0; one antenna net left on the base, none after the ECO passes' antenna rounds | fp3 |
| Routing, antenna, grid, macros, placement | sign-off checks | pass | fp3 |
| LVS | clean | pass | fp3 |
| DRC | clean | passes on the GDS of fp3's seventh pass, main and extra rules (density not checked), 9,055 s at four jobs, as on the third and fourth passes' (9,363 s and 9,857 s); the fifth and sixth were not checked to the end | fp3 |
| Equivalence, structure, crossings | sign-off checks | pass; the RTL check read 127 of 9,091 registers as differing on fp3's ECO database, and passes on this revision's floorplan database (9,039 of 9,080 proved, no difference in 64 random runs) | fp3, rtl1 |
| Static IR drop | 3% per rail | not measured by the command (its workload run fails); the flow's analysis with default activity reads 5.0% on VDD at two rails at the east core edge, which falls to 1.45% when the decap cells are removed from the database, and 1.0% on VSS | full2 |
| Scan | full scan, eight chains | all 8,785 scan flops in seven clk chains and one pclk chain; the shift simulation passes on the final netlist | fp3 |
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

Open:
- The recursion. The three-channel fast transversal form diverges once its vectors are rounded to
  16 bits, and no format, block exponent, input scaling or error feedback brings it within the 2%
  limit (specification, section 2.7). The conventional update of P meets the limit but is not the
  fast transversal update that the requirements name, so the datapath keeps the present form until
  that requirement is settled (review finding P1).
- Throughput. At its lower bound of 140 cycles an update the recursion needs 25,200 cycles a burst,
  so the 14,500-cycle goal cannot be met with eight lanes (specification, section 8.2).
- Setup margin is thin (+0.031 ns after six and seven passes in fp3), and each pass times the nets
  that it changes with wire load models (EST-0027), so its own estimate is optimistic (fp3 pass 1:
  +0.011 ns estimated, -0.383 ns at sign-off). fp3's figures come from three passes of the earlier
  stage, three of intermediate ones and one of this one. Run eco9 repeated the three passes of `make eco` on
  fp3's routed base with the stage as it stood before the 90% margin (runs/eco9.rst): electrical
  met, but setup -0.069 ns over 2 endpoints (lane 0 to the regressor's `ftf_q`), and the clock tree
  check missed on insertion (2.721 ns) and skew (0.614 ns). The three passes with this
  revision's stage have not been run.
- Floorplan (review finding L1). The middle SRAM row still splits the logic: on fp3's routed base
  240 of the 305 failing endpoints run through a net with pins on both sides of the row, whose route
  goes round it, and 94% of the regressor lies south of the row. On clean12's base and first ECO
  pass the worst paths run from the pairs' network index registers in the lane channel to their
  regressors south of the row (-3.669 ns and -1.288 ns at sign-off, against fp3's -2.150 ns and
  -0.383 ns). A middle row with an open centre (run fp2) and anchoring the regressor and pair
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
- Clock insertion passes by 4 ps in fp3 (2.696 ns after its sixth and seventh passes), at the burst
  buffer's capture1 flops below the south spine; clean12's routed base reads 2.562 ns. The tree
  stage balances every tree to a target estimated before routing (2.383 ns), set by the gated trees
  of the slicer, the lanes and pair B (2.04 to 2.27 ns before balancing), and the routed south
  channel trees come out 0.2 to 0.3 ns later (runs/trunk1.rst). The trunk now starts at the port and
  splits the south spine (commit 6029bcd), which lowered the target by 27 ps and the routed
  insertion before any ECO pass from 2.926 to 2.862 ns on the same placement (run trunk1).
- Hold margin after fp3's seventh pass is 5 ps at fast, on bank F's address inputs behind the
  pass's new clock stage: a pass times the nets that it adds on estimates, so its 0.05 ns hold
  margin holds only once another pass sees them routed. No eighth pass was run.
- Power grid. The flow's analysis of full2 reads 5.0% on VDD at two rails at the east core edge. The
  same routed database reads 1.45% with its 11,364 decap cells removed, although a decap leaks
  0.2 nW, so the figure is an effect of the decap cells in that analysis whose cause was not found.
  The command's own IR check cannot run while the workload run fails.
- DRC passed on the GDS of full2, eco4 and fp3's third, fourth and seventh passes (the command's
  drc check alone, 10,910 s, 11,433 s, 9,363 s, 9,857 s and 9,055 s); density is not checked.
- `make signoff` has not run end to end in one go, and it takes longer than one working session:
  clean12 took 2 h 21 min to the routed base and GDS at eight threads and 1 h 26 min for its first
  ECO pass, and the command's drc check alone takes about 2.5 h. fp3 ran its parts in order from an
  empty build folder, with other runs beside it: 1 h 51 min of stage time to the routed base and GDS,
  1 h 41 min for the first two ECO passes and 32 min for the third, and 21 min for the sign-off run
  but drc at six jobs. The ECO passes are now file targets, so a stopped build resumes at the pass
  that did not end.
- The sign-off's RTL check read 1,359 of 8,952 registers and 3 SRAM data inputs as differing on
  clean6's routed base, although its synthesized netlist is identical to full1's but for source
  paths, and the cause was not traced. Its 127 of 9,091 on the ECO databases came from form2_q,
  which the FSM pass recoded, and from constant reciprocal flops that synthesis removed. Both are
  fixed in this revision, and the check passes on its floorplan database (run rtl1) and on the
  routed database of clean12's first ECO pass, where equiv passes too with the cloned clock gate
  (the rtl check leaves 41 of 28,938 compare points to random cycles).
- Bench: six runs fail and are listed in signoff/pending, so coverage, mutants, gatesim, power and
  IR drop are not judged by the sign-off command.
- RTL freeze is not declared, because the recursion change is pending.
- runs/signoff.csv holds the 13 main figures of eco4's sign-off run (every check but drc, with
  --record); no whole run has compared against it yet.

## Use

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts with
the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and Python 3 with
NumPy. `make schedule` also needs OR-Tools.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run signoff/nance_dfe.toml --only lock,design,bench,coverage` |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | flow stages into build/flow |
| `make views` | LEF, slow and fast Liberty and SPEF from the final database, beside its GDS, netlist and SDC |
| `make eco` | the ECO stage in three passes on the routed base, into the flow variants eco_1, eco_2 and eco (run fp3) |
| `make signoff NUM_CORES=8` | the flow to GDS, the three ECO passes, the views, the whole sign-off run on the ECO database and the project's own checks (run full1 used eight threads) |
| `make power-sources` | prints the TopMetal1 feed points of the sign-off configuration from the floorplan database |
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
