=========================================
eco2: ECO stage on a routed block
=========================================

1 Purpose
=========

The ECO stage (flow/eco.tcl, ``make eco``) end to end on the routed block of run grt1, at six threads,
to decide whether it can join ``make signoff``. Run eco1 had stopped in detailed routing.

2 Faults met
============

The first attempt stopped while the stage read the flow's constraints over the final SDC::

    Signal 11 received
     3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The final SDC gives the port delays with reference pins from the built tree. The stage now loads the
synthesis SDC, which has none, and then sources the flow's constraints as the tree step does.

The second attempt stopped in hold repair::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental router works under the flow's layer reserves (0.65 on Metal2, 0.50 on Metal3). It is
now opened with ``-allow_congestion``, so local overflow is left to the detailed router.

3 Results
=========

Setup was repaired by sizing and pin swaps only (289 cells upsized, 116 swaps), since new buffers on
setup paths stop the incremental router (run eco1). Hold repair found 557 failing endpoints but added
only 3 buffers. The resizer had already dropped the wires of the changed nets::

    ECO: 1767 touched nets, 0 of them cleared here, 1953 signal nets without wires

Detailed routing took four iterations to 0 violations (9,567 after the first), antenna repair then
fixed 39 of 41 nets, and a second detailed route ended clean. The stage now runs up to three antenna
rounds. The following table compares the sign-off command's timing checks (``--only
slack,electrical,clocks``) on the block before and after the stage.

================================  ===============  ===============
Figure (sign-off)                 grt1             eco2
================================  ===============  ===============
Setup at slow                     -3.24 ns         -0.65 ns
Failing setup endpoints           733              73
Setup TNS at slow                 -476.5 ns        -13.7 ns
Hold at slow / fast               -0.04 / -0.52    met / -0.31
Slew, capacitance at slow         233, 113 pins    89, 66 pins
Fanout                            27 pins          27 pins
Port skew at slow                 0.626 ns         0.617 ns
Clock slew at typical             279 ps           289 ps
Flow report WNS, TNS              -2.36, -170      -0.33, -2.15
================================  ===============  ===============

4 Not checked
=============

The clock tree of grt1 is the quadrant tree, which the stage leaves alone, so port skew, clock slew
and the 27 fanout pins of its gated roots stay as they were. Hold repair in the stage is weak (3 buffers),
and its cause was not found in this run. DRC, LVS and the other sign-off checks were not run on the
ECO database.
