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
are far from exact RLS, and a burst takes 32,170 cycles against 14,500 (see Status). The back end
reaches global routing; no layout has been routed in detail yet.

![Placed block, run place6](doc/images/placed.png)

The picture shows the placed block of run place6: SRAMs in blue, lane slices in red, flops in green,
other cells in grey.

## Targets and results

The following table gives the specification's targets against the figures measured so far. Each
figure names its run in runs/runs.rst. Run place6 and the bench figures are from commit 5d51a10, the commit of this README's figures for
placement, the bench and the schedule. The back-end runs
backend2 and backend3 were made on the RTL of commit 0a6b83e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns | WNS -0.37 ns, TNS -4.58 ns after placement, 29 endpoints, most from lane 0 through the slicer | place6 |
| Placement timing bar for this stage | WNS no worse than -0.375 ns | met by 5 ps | place6 |
| Burst cycles | at most 14,500 | 32,170 (bench FIGURE burst_cycles; the generator gives 31,803) | bench |
| Decisions against matched RLS | at most 2% differ (specification, section 2.5) | 52 to 77% in the six runs whose reference is under 5% symbol errors | bench |
| Testbench | BENCH PASS on every run | 5 of 11 runs pass; the others fail on the decision limit, the workload run also on timeslot overrun | bench |
| Cells (planned) | 31,000 | 74,353 without buffers, by hierarchical synthesis of commit f2e408f | trial2 |
| Utilization at floorplan | 52% | 52.13%, aspect 1.503 | backend2 |
| Insertion delay, skew at slow | at most 2.7 ns, 0.6 ns | 2.790 ns and 0.536 ns; 2.403 ns and 0.669 ns | backend2, backend3 |
| Global route | no overflow | 0 at density 0.70, 975 at 0.60 | backend3, backend2 |
| Scan | full scan, eight chains | all 8,720 scan flops in seven clk chains of 1,194 to 1,201 and one pclk chain of 328; the shift simulation passes on the placed netlist | scan1 |
| Floorplan and scan targets | held by scripts/check_floorplan.tcl | all met | place6 |
| Constraints at placement | `signoff run --early` | PARTIAL, lock, constrained, exceptions and sdc passed | place6 |
| No unknown control output after reset | four-state simulation | passes (53,426 clk samples, 0 unknown) | scripts/four_state.sh on the RTL of 6c3754f |
| Coverage | 90% of lines and branches | not judged while runs fail; 98.1% and 98.3% on a copy whose failing checks only print | bench copy |
| Mutants | sign-off bars | not judged while runs fail; 29 of 30 and 16 of 20 caught on the same copy | bench copy |
| IR drop, DRC, LVS, slices after routing, timing after extraction | 3%, clean, clean, 2%, met | not reached | |

The planned size of 31,000 cells is corrected to about 75,000 cells by the first synthesis: the
lanes take 25,072 (6,268 per lane pair), the scalar unit 17,540, the reciprocal unit 8,443, the
slicer 5,133, the sample input 4,840 and the regressor 4,345. The core grows from the planned
1,807 x 1,204 um to 2,121 x 1,410 um at 52% utilization. Nothing was padded or cut.

## Status

Closed in this revision:
- Interface specification, APB register map and reset behaviour (doc/interface.rst), the
  specification of formats, arithmetic, reciprocal, derotation, slicer, instruction set and
  schedule (doc/specification.rst), and the review record (doc/design_review.rst).
- RTL of every unit at full size, retimed for 7.5 ns: a five-stage scalar unit, a shorter
  reciprocal, slicer and control paths, rounding in the scalar unit's fourth stage and carry-in
  operand adders (runs timing1 to timing8 and place6, from -2.93 ns to -0.37 ns placed).
- The update schedule, placed by a constraint solver and checked against program order: 174 cycles
  an update instead of 250.
- The bench applies the 2% decision limit of the specification against the matched RLS reference.
- Mode constraints, the flow through placement with scan chains stitched by location, the clock
  trunk and taps, routing stages, and the project's own checks: floorplan, clock tree, slices, scan
  shift, four-state and utilization, each seen to fail once on a damaged input in tests/cases.

Open:
- The recursion. The three-channel fast transversal form is exact in double precision but diverges
  once its vectors are rounded to 16 bits. No number format, block exponent, input scaling or error
  feedback brings it within the 2% limit (specification, section 2.7). The conventional update of P
  meets the limit in all 108 measured cases at about 430 complex products an update, but it is not
  the fast transversal update that the requirements name, so the datapath keeps the present form
  until that requirement is settled (review finding P1).
- Throughput. Even at its lower bound of 140 cycles an update the recursion needs 25,200 cycles a
  burst, so the 14,500-cycle goal cannot be met with eight lanes (specification, section 8.2). The
  decision output's one-entry room costs about 367 cycles a burst.
- Bench: six runs fail and are listed in signoff/pending, so coverage, mutants and the goal figure
  are not judged by the sign-off command.
- Placement timing meets the -0.375 ns bar by only 5 ps (place6), within the spread between runs;
  the slicer path into the feedback line is the worst.
- Back end: detailed routing, fill, GDS, the hand-off views and the whole sign-off run have not been
  reached. The clock tree has not met both insertion and skew on the flow's own database.
- Scan: the shift simulation has run on a placed netlist only, not on a routed one.

## Use

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts with
the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and Python 3 with
NumPy. `make schedule` also needs OR-Tools.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run signoff/nance_dfe.toml --only lock,design,bench,coverage` |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | flow stages into build/flow |
| `make views` | GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC from the final database |
| `make signoff` | the flow to GDS, the views, the whole sign-off run and the project's own checks |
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
