=====================================================
eco6: placement estimates under the routed parasitics
=====================================================

1 Purpose
=========

Runs eco4 and eco5 warned EST-0027 ("no estimated parasitics. Using wire load models") at every
repair, and each pass's estimate after repair (-0.25 and -0.27 ns) was far from the sign-off's (-0.63
and -0.547 ns). This run is the first ECO pass of commit bb4c96a on the routed block of full2, at
eight threads: the stage called ``estimate_parasitics -placement`` after the clock-leaf moves and read
the routed parasitics of both corners over it, so that the resizer had a source for the nets that it
changed. A first trial that estimated before the clock-leaf moves stopped at ``repair_design`` with
``[ERROR EST-0104] inconsistent parasitics state``.

2 Tool lines
============

No EST-0027 or EST-0104 was printed. ``repair_design`` resized 53 cells and inserted 19 buffers in
143 nets; setup repair met 319 endpoints, resized 129 cells, swapped pins on 45 and ended at an
estimated -0.363 ns over 6 endpoints; hold repair inserted 53 buffers. Detailed routing went 6,590,
1,064, 982, 4 and 0 violations; antenna repair fixed 15 nets with 30 diodes in one round, and the
second route ended at 0.

3 Sign-off
==========

``--only slack,electrical,clocks,antenna,routing`` on this database:

================================  ===================  ===================
Figure (sign-off)                 eco4                 eco6
================================  ===================  ===================
Setup at slow                     -0.63 ns             -1.94 ns
Failing setup endpoints           62                   69
Setup TNS at slow                 -15.2 ns             -21.7 ns
Hold at fast                      met                  -0.052 ns, 1 endpoint
Slew, capacitance at slow         18, 59 pins          18, 59 pins
Clock items                       all pass             all pass
Antenna, routing                  pass                 pass
Design area (flow report)         2,063,626 um²        2,063,508 um²
================================  ===================  ===================

The worst path is again full2's, from the sequencer's ``io_update_q[0]`` to
``bank_b_write_address_next[7]``, which eco4 had repaired.

4 Findings
==========

The change made the setup repair stop on paths that the sign-off still failed, and it is withdrawn:
the stage sets no parasitics source again and lives with the warning. The likely cause, that the
placement estimates replaced the detoured routed parasitics on the nets of every resized cell so that
sizing seemed to repair them, was not traced further.

5 Not checked
=============

DRC, LVS and the other sign-off checks were not run on this database.
