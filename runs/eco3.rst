============================================
eco3: ECO stage on the routed block of full2
============================================

1 Purpose
=========

The ECO stage as committed (flow/eco.tcl of commit eadd698, unchanged to 397d6cd) on the routed
block of run full2, at eight threads, started with ``make eco``. Run full2 had been judged without
it, so ``make signoff``'s ECO database had no sign-off figures.

2 Tool lines
============

The stage's own timer, on the routed parasitics of the base block, read before the repair::

    worst slack max -2.376
    worst slack min -0.079
    tns max -273.215

Setup repair by sizing and pin swaps::

    [INFO RSZ-0094] Found 571 endpoints with setup violations.
    [INFO RSZ-0051] Resized 176 instances: 176 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 66 instances.
    [INFO RSZ-0046] Found 60 endpoints with hold violations.
    ECO: 524 touched nets, 0 of them cleared here, 638 signal nets without wires

Hold repair closed every endpoint to the 0.05 ns margin in the stage's timer. The final netlist has
55 more hold buffers than the base (394 against 339, counted by name in the two netlists).

Detailed routing went 4,682, 1,049, 973, 4 and 0 violations. The first antenna check found 10 nets;
15 diodes and a second detailed route (553 violations down to 0) left none::

    [INFO ANT-0002] Found 10 net violations.
    [INFO GRT-0015] Inserted 15 diodes.
    [INFO ANT-0002] Found 0 net violations.

The stage took 73 minutes, beside another ECO run and a DRC run on the same machine.

3 Sign-off
==========

The sign-off command judged the ECO database with ``--only slack,electrical,clocks,antenna,routing``
and ``-D variant=eco``. The following table compares it with full2.

================================  ===================  ===================
Figure (sign-off)                 full2                eco3
================================  ===================  ===================
Setup at slow                     -2.38 ns             -0.44 ns
Failing setup endpoints           540                  50
Setup TNS at slow                 -255 ns              -8.77 ns
Recovery at slow                  -1.22 ns, 11         met
Hold at fast                      -0.091 ns, 10        -0.031 ns, 1
Slew, capacitance at slow         236, 117 pins        152, 93 pins
Clock slew at typical             327.6 ps, 6 pins     336.4 ps, 6 pins
Antenna, routing                  pass                 pass
Flow report WNS, TNS              -1.71, -96.1         -0.06, -0.13
================================  ===================  ===================

The worst setup path runs from pair W's ``home_q412_q`` to ``stage_line0_q[14]``: a buf_1 drives
430 fF (2.22 ns slew) and an o21ai_1 146 fF (2.41 ns slew, 3.19 ns delay). The worst slew and
capacitance pins are unchanged from full2: the lane 1 operand register ``operand[15]`` (a sliced,
locked sdfrbpq_1) still drives 802 fF: the stage did not resize it, and it adds no buffers on setup
or electrical grounds. The only hold miss is ``u_input.wr_data[3]`` to the burst buffer's ``A_DIN[3]``.

4 Findings
==========

- Most of the remaining setup and all of the remaining slew and capacitance misses are weak drivers
  on long routed nets, which only buffering repairs. The next run (eco4) adds ``repair_design`` to
  the stage.
- The clock slew miss is the leaf of lane 1's result registers, which the stage leaves alone.
- The resizer's closing line "Inserted 3 hold buffers" in run eco2 counts only its last pass: the
  final netlist of eco2 has 570 more hold buffers than grt1's (2,276 against 1,706), so hold repair
  in the stage did add buffers. The 62 endpoints that eco2's sign-off still found under hold at fast,
  after the stage's timer had closed all but one, were not traced.

5 Not checked
=============

DRC, LVS and the other sign-off checks were not run on this database.
