# Nance-DFE

Nance-DFE is the burst equalizer of a four-carrier GSM/EDGE small-cell receiver, built as one flat
block (`nance_dfe`) on IHP SG13G2 at 133 MHz. It takes the T/2-spaced samples of an 8PSK normal
burst, removes the 3π/8 rotation, trains a 10-tap fractionally spaced feedforward filter and a 4-tap
feedback filter on the midamble with a fast transversal least-squares update, and sends the 116
data-symbol decisions with an 8-bit reliability each. Eight 16x16 multiply-accumulate lanes work on
four two-port 256x32 SRAM banks, and two 256x64 SRAMs buffer the bursts.

**This revision is not signed off.** The full-size RTL runs the generated equalizer program and
matches the bit-exact model word for word on every burst that the bench completes. Its recursion is
exact in double precision but diverges in the 16-bit words that the requirements fix, so its decisions
are far from exact RLS, and a burst takes 32,170 cycles against 14,500 (see Status). The block has
been routed to GDS and judged by the sign-off command. In run eco4 (the ECO stage on the routed block
of run full2) 17 checks pass, among them routing, antenna, LVS, equivalence, crossings and the
constraint checks; every clock item, hold and recovery now pass, and setup (-0.63 ns), slew and
capacitance still fail. The command's DRC check, run alone on eco4's GDS, passes too. The ECO stage
now also buffers routes that detour round the middle SRAM row; on eco4's database it reached
-0.384 ns (run eco7). Run clean6 built this flow from a clean checkout to GDS and through both ECO
passes: 18 checks pass, LVS among them, hold, recovery and every clock item are met, and setup
misses by 0.581 ns at slow.

![Routed block, run clean6](doc/images/routed.png)

The picture shows the routed block of run clean6 after its two ECO passes: SRAMs in blue, lane
slices in red, flops in green, other cells in grey.

## Targets and results

The following table gives the specification's targets against the figures measured so far. Each
figure names its run in runs/runs.rst. The routed figures are from run eco4: the ECO stage of commit
5a8700f on the routed block of run full2, which was made from the placement of full1 (commit
c3a781b, whose RTL and synthesis are unchanged since) with the grid, tree and route stages of commit
8b4c81d. The sign-off command judged eco4 at commit 020787a, whose configuration and constraints are
those of this revision. The bench and schedule figures are from commit 5d51a10, whose RTL and bench
are unchanged since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, setup and hold met | setup -0.63 ns over 62 endpoints (TNS -15.2 ns), recovery and hold met (full2 before the ECO: -2.38 ns over 540, recovery -1.22 ns) | eco4 |
| Hold at fast | met | met, worst +0.031 ns over all corners (full2: -0.09 ns over 10 endpoints) | eco4 |
| Second ECO pass | | setup -0.547 ns over 56 endpoints (TNS -12.97 ns), hold and clocks met; slew, capacitance 19 and 58 pins | eco5 |
| ECO with detour buffers | | on eco4's database: setup -0.384 ns over 48 endpoints (TNS -8.23 ns), hold, recovery and clocks met, LVS passes; slew, capacitance 19 and 57 pins | eco7 |
| Second pass with detour buffers | | two passes on full2's block: setup -0.410 ns over 38 endpoints (TNS -5.75 ns), hold, recovery and clocks met, LVS passes; slew, capacitance 19 and 57 pins | eco8 |
| Placement timing bar | WNS no worse than -0.375 ns | -0.23 ns, TNS -4.26 ns with placement parasitics; the clean build misses it, -0.48 ns (TNS -6.24 ns) | full1, clean6 |
| Timing at global routing and routed | | -0.39 ns at global routing and -1.71 ns routed in full2; -0.21 ns after the ECO stage (flow report, nominal extraction); the clean build: -0.39 ns and -1.98 ns | full2, eco4, clean6 |
| Build from a clean checkout | `make finish`, then `make eco` | GDS in 3 h 14 min at eight threads on a shared machine; routed base at sign-off: setup -2.68 ns over 620 endpoints, recovery -1.17 ns, 17 checks pass, LVS among them (full2: -2.38 ns over 540); after the first ECO pass -1.085 ns over 80 endpoints; after the second -0.581 ns over 54 endpoints (TNS -12.83 ns), hold, recovery and clocks met, slew and capacitance 4 and 55 pins at slow, LVS passes, 18 checks pass; insertion 2.688 ns and skew 0.500 ns | clean6 |
| Slew, capacitance, fanout | Liberty and SDC limits | 18 and 59 pins over at slow, fanout met (full2: 236 and 117) | eco4 |
| Port skew, clock slew | 0.5 ns, 150 ps | both met (full2: clock slew 328 ps on 6 pins at typical) | eco4 |
| Insertion delay, skew at slow | at most 2.7 ns, 0.6 ns | 2.680 ns and 0.490 ns on the routed tree (scripts/clock_tree.tcl); full2 had 2.724 and 0.533 ns | eco4 |
| Sliced flops moved over 10 um after routing | at most 2% | 0 of 1,130 | eco4 |
| No unknown control output after reset | four-state simulation | passes on the RTL (39,619 clk samples, 0 unknown) | eco4 |
| Burst cycles | at most 14,500 | 32,170 (bench FIGURE burst_cycles; the generator gives 31,803) | bench |
| Decisions against matched RLS | at most 2% differ (specification, section 2.5) | 52 to 77% in the six runs whose reference is under 5% symbol errors | bench |
| Testbench | BENCH PASS on every run | 9 of 15 items pass; six runs fail on the decision limit, the workload run also on timeslot overrun | eco4 |
| Cells (planned) | 31,000 | 74,353 without buffers, by hierarchical synthesis of commit f2e408f | trial2 |
| Utilization at floorplan | 52% | 52.13%, aspect 1.503 | backend2 |
| Detailed routing | no violation | 0, with 18 antenna nets repaired in three rounds | eco4 |
| Routing, antenna, grid, macros, placement | sign-off checks | pass | eco4 |
| LVS | clean | pass | eco4 |
| DRC | clean | pass, main and extra rules (density not checked), on the GDS of eco4 and of full2 | eco4, full2 |
| Equivalence, structure, crossings | sign-off checks | pass; the RTL check finds 127 of 9,091 registers recoded in the scalar unit (on clean6's routed base before the ECO stage 1,359 of 8,952, not traced) | eco4, full1, clean6 |
| Static IR drop | 3% per rail | not measured by the command (its workload run fails); the flow's analysis with default activity reads 5.0% on VDD at two rails at the east core edge, which falls to 1.45% when the decap cells are removed from the database, and 1.0% on VSS | full2 |
| Scan | full scan, eight chains | all 8,785 scan flops in seven clk chains and one pclk chain; the shift simulation passes on the final netlist | eco4 |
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
  parasitics before sizing for setup and buffering for hold, in two passes. On full2's block (run eco4) every clock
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

Open:
- The recursion. The three-channel fast transversal form diverges once its vectors are rounded to
  16 bits, and no format, block exponent, input scaling or error feedback brings it within the 2%
  limit (specification, section 2.7). The conventional update of P meets the limit but is not the
  fast transversal update that the requirements name, so the datapath keeps the present form until
  that requirement is settled (review finding P1).
- Throughput. At its lower bound of 140 cycles an update the recursion needs 25,200 cycles a burst,
  so the 14,500-cycle goal cannot be met with eight lanes (specification, section 8.2).
- Setup. Run eco4 misses by 0.63 ns over 62 endpoints; a second pass on its extracted database
  (run eco5) reached -0.547 ns, all from lane 0's result magnitude to the regressor, where one
  buffer drove 589 fF over a route of 2,826 um for pins 570 um apart. With detour buffers the same
  pass reached -0.384 ns (run eco7), worst now from pair K's multiplicand select to lane 2 through
  an a22oi_1 driving 86.6 fF that the pass had timed without parasitics. A second pass (run eco8)
  cut the failing endpoints to 38 and TNS to -5.75 ns but read -0.410 ns, again on the lane 0 to
  regressor crossing, whose detour a buffer halves but cannot remove. The clean build after two
  passes reads -0.581 ns over 54 endpoints on the same crossing (run clean6). Every pass warns EST-0027
  (wire load models) for the nets that it changes, so its own estimate is optimistic (eco7:
  +0.007 ns estimated, -0.384 ns at sign-off); giving the resizer placement estimates for them
  instead (run eco6) made setup worse, -1.94 ns, and was withdrawn.
- Floorplan (review finding L1). The middle SRAM row splits the logic; the routed block of full2
  missed setup by 2.38 ns before the ECO stage, worst from the sequencer in the west strip to bank B
  at the northeast corner. A middle row with an open centre reached -0.12 ns at global routing (run
  fp2), but its review found the reciprocal and regressor still south of the row, so it is not
  adopted. Anchoring a third of the regressor's and the pair controls' flops in the lane channel
  for global placement (run anchor1) moved those units north but pushed the operand network, the
  scalar unit and part of the lanes south, and global routing did not converge (7,116 gcells over
  after 30 extra iterations, most in the row's band); the south channel has to hold about a third
  of the logic, so a fix must change the capacity on either side of the row or the tracks across it.
- Global routing is optimistic: full2 and clean6 read -0.39 ns at global routing and -1.71 and
  -1.98 ns routed (flow report), and the clean build's placement reads -0.48 ns against full1's
  -0.23 ns, over the bar of -0.375 ns; neither difference was traced.
- Slew and capacitance: 18 and 59 pins at slow in eco4 (19 and 57 in eco7; 4 and 55 in clean6
  after two passes, worst bank B's B_DIN[28] at 0.697 ns and a buffer driving 701 fF), worst a scan input
  net (4.0 ns), bank W's B_ADDR[0] (1.93 ns against the SRAM's 0.595 ns) and a lane 1 operand
  register driving 852 fF. The B_ADDR[0] buffer stands at the bank's southwest corner, south of the
  row, and its route runs 2,918 um round the row to the pin on the bank's north edge (an earlier
  revision of this file gave the buffer as 15 um from the pin, measured from the bank's origin
  instead of the pin). The ECO stage now buffers such sinks too (commit df1495a); in clean6's
  second pass it took B_ADDR[0] and the scan input off the list.
- Power grid. The flow's analysis of full2 reads 5.0% on VDD at two rails at the east core edge. The
  same routed database reads 1.45% with its 11,364 decap cells removed, although a decap leaks
  0.2 nW, so the figure is an effect of the decap cells in that analysis whose cause was not found.
  The command's own IR check cannot run while the workload run fails.
- DRC passed on the GDS of full2 and of eco4 (the command's drc check alone, 10,910 s and
  11,433 s); the databases of eco5 to eco8 and clean6 have not been through it.
- `make signoff` has not run end to end in one go: the flow took 3 h 14 min to GDS in clean6, an
  ECO pass about 1 h 10 min with its antenna rounds, and the command's drc check alone about 3 h,
  about 8.5 h in all on this machine. clean6 ran its parts in order from one clean checkout (the
  ECO passes with the stage of later commits, see its record).
- The sign-off's RTL check read 1,359 of 8,952 registers and 3 SRAM data inputs as differing on
  clean6's routed base, although its synthesized netlist is identical to full1's but for source
  paths; on the same build's ECO database it reads 127 of 9,091, as on eco4. The cause of the
  base's figure was not traced.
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
| `make eco` | the ECO stage in two passes on the routed base, into the flow variants eco_1 and eco (runs eco4 and eco5) |
| `make signoff NUM_CORES=8` | the flow to GDS, the two ECO passes, the views, the whole sign-off run on the ECO database and the project's own checks (run full1 used eight threads) |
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
