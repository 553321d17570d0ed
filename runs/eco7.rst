==========================================================
eco7: detour buffers in the ECO stage, on eco4's database
==========================================================

1 Purpose
=========

Run eco5 (a second pass of the ECO stage on eco4's routed database) ended at -0.547 ns, all from
lane 0's ``result_magnitude[3]`` to the regressor's ``ftf_q[0]``. On eco5's sign-off report the
worst path spends 1.16 ns on one wire: ``place28996`` (buf_16, at 1,676/1,024 um in the lane
channel) drives 589 fF to ``_201635_`` at 1,631/457 um, south of the middle SRAM row. The routed
net is 2,826 um long for pins 570 um apart (``report_wire_length -detailed_route``). Sizing cannot
shorten that wire, and the resizer buffers by Steiner estimates, which do not know the detour.

This run adds one step to the ECO stage (flow/eco.tcl): each net on a failing setup path that
gives a sink more than 0.30 ns of wire delay at slow, and whose route runs more than 200 um outside
the box of its pins, gets a buf_16 at the route point farthest outside that box, and the far sinks
move to it. Everything else in the stage is as in eco5. Input: eco4's routed database and its
extraction, the same input as eco5; four threads.

2 Tool lines
============

Before the repair (the same figures as eco5)::

    worst slack max -0.645
    worst slack min 0.049
    tns max -18.850

The new step::

    ECO: net28996 detours 915.0 um; 1 far sinks on eco_detour_0 at (865.9, 309.5) um
    ECO: net28906 detours 973.9 um; 1 far sinks on eco_detour_1 at (753.6, 282.2) um
    ECO: net39560 detours 360.1 um; 2 far sinks on eco_detour_2 at (526.6, 807.7) um
    ECO: net39598 detours 248.6 um; 1 far sinks on eco_detour_3 at (1170.7, 282.7) um
    ECO: net28945 detours 969.0 um; 1 far sinks on eco_detour_4 at (789.6, 351.5) um
    ECO: _066687_ detours 800.8 um; 1 far sinks on eco_detour_5 at (469.0, 781.2) um
    ECO: 6 detour buffers

Then, as in eco5, repair_design (61 capacitance, 9 slew, 2 fanout violations; 4 buffers in 68
nets), setup sizing (16 endpoints; 11 cells resized, 13 pin swaps; estimated +0.007 ns), one hold
buffer, and ``ECO: 47 touched nets``. Detailed routing went 1,337, 501, 492, 4 and 0 violations;
one antenna round (2 nets, 8 diodes) and a second route (221 to 0) left none. The stage took
65 minutes. The flow's final report (nominal extraction) read WNS -0.07 ns and TNS -0.19 ns
(eco5: -0.25 and -2.65 ns).

3 Sign-off
==========

``--only slack,electrical,clocks,antenna,routing,lvs`` with both corners extracted again by
flow/extract.tcl. The pass writes no GDS, so that run's lvs check could not start (no file); run
alone on the GDS written afterwards, lvs passed (11 of 11 items, the SRAMs as black boxes).

================================  ===================  ===================
Figure (sign-off)                 eco5                 eco7
================================  ===================  ===================
Setup at slow                     -0.547 ns            -0.384 ns
Failing setup endpoints           56                   48
Setup TNS at slow                 -12.97 ns            -8.23 ns
Hold (worst, fast)                met                  met, +0.031 ns
Recovery                          met                  met
Slew, capacitance at slow         19, 58 pins          19, 57 pins
Clock items                       all pass             all pass (skew 0.459 ns)
Antenna, routing                  pass                 pass
LVS                               not run              pass
Design area (flow report)         2,063,913 um²        2,064,024 um²
================================  ===================  ===================

The worst path now runs from pair K's ``multiplicand_select[0]`` (0.70 ns into 152 fF) through
``wire39562``, the new ``eco_detour_2`` and ``_212616_``, an a22oi_1 that drives 86.6 fF with a
slew of 1.14 ns and a delay of 0.96 ns, to lane 2's ``product_sum_q[13]``. The stage had timed the
two new nets without parasitics (EST-0027) and saw the path as met, so it did not size
``_212616_``; a second pass on the new extraction sees it.

4 Findings
==========

- Buffering the detours on the route rather than on estimates gains 0.16 ns and 4.7 ns of TNS over
  the same pass without it, and the lane 0 to regressor paths no longer lead.
- The step is in flow/eco.tcl; ``make eco`` runs it in both passes.

5 Not checked
=============

DRC and the remaining sign-off checks were not run on this database.
