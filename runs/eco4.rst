==================================================
eco4: ECO stage with clock leaves and slew repair
==================================================

1 Purpose
=========

Run eco3 left the lane 1 result leaf at 336 ps of clock slew and 152 slew and 93 capacitance pins at
slow, all on weak drivers of long routed nets, which the stage's sizing cannot reach. This run is the
ECO stage of commit 5a8700f on the same routed block of full2, at six threads, with two additions:

- Every register clock pin is read at the slow corner with the routed parasitics. A clock buffer whose
  sinks are over 150 ps there moves to the centroid of its sinks, after the incremental router opens,
  so that both of its nets are routed again.
- ``repair_design`` runs on the routed parasitics before the setup and hold repair.

2 Tool lines
============

::

    ECO: clock leaf clkbuf_3_2__f_u_core.u_lane_1.result_clk moved from (2090.9, 699.3) to (2086.4, 405.4) um, 4 sinks
    ECO: clock leaf clkbuf_3_4__f_u_core.u_lane_1.result_clk moved from (1929.1, 699.3) to (1935.0, 564.2) um, 4 sinks
    [INFO RSZ-0034] Found 70 slew violations.
    [INFO RSZ-0035] Found 10 fanout violations.
    [INFO RSZ-0036] Found 77 capacitance violations.
    [INFO RSZ-0039] Resized 55 instances.
    [INFO RSZ-0038] Inserted 19 buffers in 143 nets.
    [INFO RSZ-0094] Found 326 endpoints with setup violations.
    [INFO RSZ-0051] Resized 156 instances: 156 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 62 instances.
    [INFO RSZ-0046] Found 60 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 58 hold buffers.
    ECO: 681 touched nets, 604 of them cleared here, 681 signal nets without wires

The two moved leaves are the ones that the sign-off's clock-slew check named in full2 and eco3.
``repair_design`` ran without the error RSZ-0074 that setup buffering gave on a routed block (run
eco1). Setup repair met 326 failing endpoints against eco3's 571.

Detailed routing went 7,380, 1,133, 1,100, 6, 2, 2 and 0 violations. Antenna repair needed three
rounds: 17 nets (25 diodes), then 1 net (1 diode), then none. The flow's final report read WNS
-0.21 ns and TNS -2.12 ns, with 9 slew, 34 capacitance and 2 fanout violations (eco3: -0.06 ns,
-0.13 ns, 83, 68 and 11).

3 Sign-off
==========

The whole sign-off run but drc on the ECO database (``-D variant`` naming it, ``--record``), and the
project's own checks on it. DRC runs separately on the same GDS (section 5). The following table
compares it with full2 and eco3.

================================  ===================  ===================  ===================
Figure (sign-off)                 full2                eco3                 eco4
================================  ===================  ===================  ===================
Setup at slow                     -2.38 ns             -0.44 ns             -0.63 ns
Failing setup endpoints           540                  50                   62
Setup TNS at slow                 -255 ns              -8.77 ns             -15.2 ns
Recovery at slow                  -1.22 ns, 11         met                  met
Hold, worst of all corners        -0.091 ns, 10        -0.031 ns, 1         met (+0.031 ns)
Slew, capacitance at slow         236, 117 pins        152, 93 pins         18, 59 pins
Clock slew at typical             327.6 ps, 6 pins     336.4 ps, 6 pins     met
Insertion, skew (own script)      2.724, 0.533 ns      not run              2.680, 0.490 ns
Antenna, routing, LVS             pass                 pass, pass, not run  pass
Design area (flow report)         2,061,594 um²        2,063,265 um²        2,063,626 um²
================================  ===================  ===================  ===================

The command passed 17 checks: lock, design, size, placement, structure, antenna, crossings, equiv,
grid, macros, parasitics, corners, constrained, exceptions, sdc, routing and lvs. Every one of the 16
clock items passed; the check failed only because signoff/pending still listed the clock slew, and
that row is removed. The open checks are slack (setup alone), electrical, rtl (127 of 9,091
registers, as in full2), and bench, coverage, mutants, gatesim, power, ir and goals, which wait on
the bench's failing runs.

The project's own checks all passed: scan shift through the eight chains, four-state, utilization
(52.16% at floorplan, 65.10% routed), the floorplan check, clock tree (insertion 2.680 ns, skew
0.490 ns; latest pin ``u_burst_buffer.capture1[41]``) and slices (0 of 1,130 moved).

4 Findings
==========

- The worst setup path, from the sequencer's ``rom_address[4]`` to ``train_index_q[2]``, is 21
  stages deep and passes a buf_1 that ``repair_design`` added for fanout (``fanout40227``, 179 fF,
  0.79 ns). The stage's timer sees the new nets with estimated parasitics; its estimate after repair
  was -0.25 ns, the routed report -0.21 ns and the sign-off -0.63 ns.
- The lane 1 operand register ``operand[15]`` was sized up to sdfrbpq_2 (limit 600 fF) but still
  drives 852 fF, and bank W's ``B_ADDR[0]`` reads 1.93 ns of slew against the SRAM's 0.595 ns.

5 DRC and what was not checked
==============================

The command's drc check ran alone on this GDS and passed::

    PASS  drc          3 of 3 items passed, 11433 s
            note: density was not checked

Which of the remaining misses cross the middle SRAM row was not counted.
