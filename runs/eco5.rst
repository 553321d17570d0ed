==================================================
eco5: second ECO pass on the database of eco4
==================================================

1 Purpose
=========

Run eco4's stage estimated -0.25 ns after its setup repair, and the sign-off read -0.63 ns on the
routed result. This run repeats the same stage (flow/eco.tcl of commit 5a8700f) on eco4's routed
database, with both corners extracted again from it by flow/extract.tcl, at eight threads, to see
whether a second pass on true parasitics gains what the first one missed.

2 Tool lines
============

Before the repair, on eco4's own extraction::

    worst slack max -0.645
    worst slack min 0.049
    tns max -18.850

The stage's timer now agrees with the sign-off (-0.63 ns). Then::

    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0035] Found 2 fanout violations.
    [INFO RSZ-0036] Found 61 capacitance violations.
    [INFO RSZ-0038] Inserted 4 buffers in 68 nets.
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0094] Found 68 endpoints with setup violations.
    [INFO RSZ-0051] Resized 21 instances: 21 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 38 instances.
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: 56 touched nets, 51 of them cleared here, 56 signal nets without wires

The setup repair ended at an estimated -0.272 ns over 5 endpoints. Detailed routing went 1,055, 496,
479, 4 and 0 violations; one antenna round (3 nets, 24 diodes) and a second route (347 to 0) left
none. The flow's final report read WNS -0.25 ns and TNS -2.65 ns.

3 Sign-off
==========

``--only slack,electrical,clocks,antenna,routing`` on the database of this pass.

================================  ===================  ===================
Figure (sign-off)                 eco4                 eco5
================================  ===================  ===================
Setup at slow                     -0.63 ns             -0.547 ns
Failing setup endpoints           62                   56
Setup TNS at slow                 -15.2 ns             -12.97 ns
Hold, recovery                    met                  met
Slew, capacitance at slow         18, 59 pins          19, 58 pins
Clock items                       all pass             all pass
Antenna, routing                  pass                 pass
Design area (flow report)         2,063,626 um²        2,063,913 um²
================================  ===================  ===================

The worst paths now all run from lane 0's ``result_magnitude[3]`` to the regressor's ``ftf_q[0]``
bits.

4 Findings
==========

- A second pass on extracted parasitics gains 0.08 ns and 2.2 ns of TNS. ``make eco`` now runs two
  passes.
- The warning EST-0027 (also in eco4, at each of its three repairs) shows that the stage had set no
  parasitics source before reading the routed SPEF, so the resizer had no estimate for the nets that
  it changed. Setting placement estimates as the source was tried in run eco6 and withdrawn.

5 Not checked
=============

DRC, LVS and the other sign-off checks were not run on this database.
