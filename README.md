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
been routed to GDS and through a whole sign-off run (run full1): routing, DRC, LVS and the
constraint checks pass, but setup, hold, slew and clock skew fail, because nets between the south channel and
the lane channel detour round the middle SRAM row.

![Routed block, run full1](doc/images/routed.png)

The picture shows the routed block of run full1: SRAMs in blue, lane slices in red, flops in green,
other cells in grey.

## Targets and results

The following table gives the specification's targets against the figures measured so far. Each
figure names its run in runs/runs.rst. The routed figures are from run full1 on commit c3a781b and
from run grt1, which repeats full1's route stage with the repair of commit 365abb5. The bench and
schedule figures are from commit 5d51a10, whose RTL and bench are unchanged since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, setup and hold met | setup -8.18 ns over 1,447 endpoints, hold -1.28 ns, recovery -6.43 ns after extraction; with repair at global routing setup -3.24 ns over 733 endpoints, hold -0.04 ns, recovery met | full1, grt1 |
| Hold at fast | met | -1.00 ns over 929 endpoints, output hold -0.17 ns; -0.52 ns over 499 endpoints with repair at global routing | full1, grt1 |
| Placement timing bar | WNS no worse than -0.375 ns | -0.23 ns, TNS -4.26 ns with placement parasitics | full1 |
| Timing at global routing and routed | | -3.79 ns at global routing and -6.70 ns routed without repair; -0.58 ns and -2.36 ns with the repair now in the flow (flow report, nominal extraction) | full1, grt1 |
| Slew, capacitance, fanout | Liberty and SDC limits | 848, 251 and 27 pins over at slow | full1 |
| Port skew, clock slew | 0.5 ns, 150 ps | 0.617 ns, 292 ps | full1 |
| Insertion delay, skew at slow | at most 2.7 ns, 0.6 ns | 5.225 ns and 2.967 ns on the routed tree (scripts/clock_tree.tcl) | full1 |
| Sliced flops moved over 10 um after routing | at most 2% | 0 of 1,130 | full1 |
| No unknown control output after reset | four-state simulation | passes (39,619 clk samples, 0 unknown) | full1 |
| Burst cycles | at most 14,500 | 32,170 (bench FIGURE burst_cycles; the generator gives 31,803) | bench |
| Decisions against matched RLS | at most 2% differ (specification, section 2.5) | 52 to 77% in the six runs whose reference is under 5% symbol errors | bench |
| Testbench | BENCH PASS on every run | 9 of 15 items pass; six runs fail on the decision limit, the workload run also on timeslot overrun | full1 |
| Cells (planned) | 31,000 | 74,353 without buffers, by hierarchical synthesis of commit f2e408f | trial2 |
| Utilization at floorplan | 52% | 52.13%, aspect 1.503 | backend2 |
| Detailed routing | no violation | 0 after 1 h 20 min at eight threads, 12 antenna nets repaired | full1 |
| Routing, antenna, grid, macros, placement | sign-off checks | pass | full1 |
| LVS | clean | pass | full1 |
| DRC | clean | pass, main and extra rules (density not checked) | full1 |
| Equivalence, structure, crossings | sign-off checks | pass; the RTL check finds 127 of 9,091 registers recoded in the scalar unit | full1 |
| Static IR drop | 3% per rail | not measured by the command (its workload run fails); the flow's estimate reads 6.12% on VDD | full1 |
| Scan | full scan, eight chains | all 8,785 scan flops in seven clk chains and one pclk chain; the shift simulation passes on the final netlist | full1 |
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

Open:
- The recursion. The three-channel fast transversal form diverges once its vectors are rounded to
  16 bits, and no format, block exponent, input scaling or error feedback brings it within the 2%
  limit (specification, section 2.7). The conventional update of P meets the limit but is not the
  fast transversal update that the requirements name, so the datapath keeps the present form until
  that requirement is settled (review finding P1).
- Throughput. At its lower bound of 140 cycles an update the recursion needs 25,200 cycles a burst,
  so the 14,500-cycle goal cannot be met with eight lanes (specification, section 8.2).
- Floorplan (review finding L1). The middle SRAM row splits the logic, and the routed block misses
  setup, hold, slew and clock skew because of the detours round it. Repair at global routing is in
  the flow (run grt1). A middle row with an open centre reached -0.12 ns at global routing (run
  fp2), but its review found the clock trunk crossing bank K and the reciprocal and regressor still
  south of the row, so it is not adopted yet.
- Power grid. The flow's drop estimate is twice the 3% limit, with the worst spots midway between
  TopMetal1 straps.
- The ECO stage (flow/eco.tcl, `make eco`) has been tried once and stopped in detailed routing
  (run eco1); it is not yet part of `make signoff`.
- Bench: six runs fail and are listed in signoff/pending, so coverage, mutants, gatesim, power and
  IR drop are not judged by the sign-off command.
- RTL freeze is not declared, because the recursion change is pending.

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
| `make eco` | the ECO stage on the routed base, into the flow variant eco (tried once, see run eco1) |
| `make signoff NUM_CORES=8` | the flow to GDS, the views, the whole sign-off run and the project's own checks (run full1 used eight threads) |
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
