==============================================
fp2: middle SRAM row with an open centre
==============================================

1 Purpose
=========

A trial of review finding L1's cause: bank K moved from under bank F to the west core edge, so that
the centre of the middle row, about 777 um wide, is open between the lane channel and the south
channel. Bank W stays flush east under bank B. The run used commit c3a781b with that one change in
flow/floorplan.tcl, repair at global routing switched on, and four threads, from synthesis to global
routing. The change was not committed.

2 Findings
==========

The global route report read::

    tns max -1.34
    wns max -0.12

The following table compares the trial with the present floorplan at the same repair settings. The
detour counts compare each net's global route guides with the spread of its pins, on each run's
global route database.

==============================  ===============  ===============
Figure                          grt1             fp2
==============================  ===============  ===============
WNS at placement                -0.23 ns         -0.29 ns
TNS at placement                -4.26 ns         -10.7 ns
Global route demand (tracks)    720,510          672,482
Overflow                        0                0
WNS at global routing           -0.58 ns         -0.12 ns
TNS at global routing           -18.6 ns         -1.34 ns
repair_design time              400 s            56 s
Nets 400 um over pin spread     681              569
Nets 1,000 um over pin spread   270              123
==============================  ===============  ===============

3 Review
========

The change was reviewed before adoption, and the review found the following faults:

- The clock trunk climbs the west strip from the southwest clock pin, and its first stage now
  crosses bank K, which blocks Metal4, so the trunk must go round the macro's east end (about
  1,350 um more wire) or be led through the open centre.
- Most of the reciprocal unit, the regressor and the pair controls are still placed south of the
  middle row, so the cause of the detours is reduced but not removed. Placement regions in the lane
  channel are the proposed fix.
- The K operand registers move about 740 um west, which lengthens the operand broadcast from bank K
  to the lanes of F and B.
- The floorplan check and the floorplan document would have to follow the new macro place.

4 Not checked
=============

The trial stopped at global routing, so no detailed route, extraction, clock tree measurement, hold
figure or drop analysis exists for it. The change is therefore not adopted in this revision.
