===========================================================
eco8: second pass with detour buffers, on eco7's database
===========================================================

1 Purpose
=========

``make eco`` runs the ECO stage twice. This run is the second pass of commit 85145b2's stage on the
routed database of eco7, with both corners extracted again from it, at four threads: the two-pass
result of that stage on full2's block, to set beside eco5 (two passes without detour buffers).

The pass's script ended in an error (``invalid command name "mat"``) after it had written its
database and constraints, because flow/eco.tcl was edited in place while the pass ran (commit
df1495a) and the interpreter read on into the changed file. The report, GDS and extraction steps of the pass
were then run by hand on the database that it had written.

2 Tool lines
============

Before the repair, on eco7's extraction::

    worst slack max -0.410
    worst slack min 0.050
    tns max -10.041

No net met the detour criteria (``ECO: 0 detour buffers``). Slew and capacitance repair found 10
and 59 violations and inserted one buffer in 65 nets; setup sizing found 51 endpoints, resized 38
cells and swapped pins on 41 (estimated -0.070 ns); no hold violation; ``ECO: 77 touched nets``.
Detailed routing went 712, 387, 377 and 0 violations, with no antenna violation. The flow's final
report read WNS -0.12 ns and TNS -0.79 ns.

3 Sign-off
==========

``--only slack,electrical,clocks,antenna,routing,lvs``.

================================  ===================  ===================  ===================
Figure (sign-off)                 eco5 (2 passes)      eco7 (1 pass)        eco8 (2 passes)
================================  ===================  ===================  ===================
Setup at slow                     -0.547 ns            -0.384 ns            -0.410 ns
Failing setup endpoints           56                   48                   38
Setup TNS at slow                 -12.97 ns            -8.23 ns             -5.75 ns
Hold, recovery                    met                  met                  met
Slew, capacitance at slow         19, 58 pins          19, 57 pins          19, 57 pins
Clock items                       all pass             all pass             all pass
Antenna, routing                  pass                 pass                 pass
LVS                               not run              pass                 pass
Design area (flow report)         2,063,913 um²        2,064,024 um²        2,064,234 um²
================================  ===================  ===================  ===================

The worst path is again lane 0's ``result_magnitude[3]`` to the regressor's ``ftf_q[0]``: through
``place28906`` (buf_8, 333 fF, 0.37 ns) and eco7's ``eco_detour_1`` (buf_16, 178 fF, 0.53 ns) the
crossing of the middle row still costs about 0.9 ns after its detour was split.

4 Findings
==========

- The second pass gains TNS (-8.23 to -5.75 ns) and endpoints (48 to 38) but not the worst slack
  (-0.384 to -0.410 ns): the worst paths cross the middle SRAM row, whose detours buffering halves
  but cannot remove (finding L1).
- Slew and capacitance are unchanged: the pins over the limit (bank W's B_ADDR[0], the scan input
  ``sample_q[7][17]/SCD``, lane 1's ``operand[15]``) are not on failing setup paths, so the detour
  step of 85145b2 does not see them. Commit df1495a adds the sinks over the slew limit.
- A script must not be edited in place while a pass runs it. A pull, which replaces the file, did
  not disturb the pass of run clean6 that was running at the time.

5 Not checked
=============

DRC and the remaining sign-off checks were not run on this database.
