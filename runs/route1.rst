==============================================
route1 and route2: layer reserves for routing
==============================================

1 Purpose
=========

Global routing of the clock tree stage of commit 5d51a10, run twice from the same database with two
sets of layer reserves, to choose the reserves before the first detailed route. Both runs used seven
threads.

2 Findings
==========

Both settings routed without overflow. The larger reserves moved about a sixth of the Metal2 and
Metal3 demand up to Metal4 and Metal5, for 3.5% more wire. Detailed routing time grows with Metal2
crowding, so the larger reserves were kept. The router reported for route2::

    Metal2          237597        134643           56.67%             0 /  0 /  0
    Metal3          416603        243781           58.52%             0 /  0 /  0
    Metal4          584548        131071           22.42%             0 /  0 /  0
    Metal5          685590        200537           29.25%             0 /  0 /  0
    Total          1924338        710032           36.90%             0 /  0 /  0

Antenna repair after global routing left no violation in either run (route2: 102, 69, 6, 2, then 0
over its rounds).

3 Results
=========

The following table compares the two runs.

==========================  ===================  ===================
Figure                      route1               route2
==========================  ===================  ===================
Reserve, Metal2 to Metal5   0.50 0.30 0.10 0.05  0.65 0.50 0.15 0.15
Metal2 demand (tracks)      166,780              134,643
Metal3 demand (tracks)      287,977              243,781
Metal4 and Metal5 demand    231,313              331,608
Overflow                    0                    0
Wire length                 6,651,295 um         6,885,943 um
Global route time           155 s                208 s
==========================  ===================  ===================

4 Detailed routing of route2
============================

route2 went on into detailed routing as a look-ahead, on seven threads. The first pass left 25,673
violations and the fifth none, after 3,754 s. The antenna check then found 14 nets over the ratio,
and after their repair a second detailed route went from 338 violations to none in about 20 minutes.
The router reported::

    [INFO DRT-0199]   Number of violations = 25673.
    [INFO DRT-0199]   Number of violations = 6162.
    [INFO DRT-0199]   Number of violations = 5368.
    [INFO DRT-0199]   Number of violations = 126.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Took 3754 seconds: detailed_route ...
    [INFO GRT-0012] Found 14 antenna violations.

5 Not checked
=============

route1 was stopped after global routing. Timing was not read at global route in either run. route2
carries the tree repair of 5d51a10, before the scan mode change of cts1, so its routed database was
used only to try the ECO stage and is not a result of any commit.
