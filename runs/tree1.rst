=========================================
tree1: clock taps by region
=========================================

1 Purpose
=========

The clock tree and route stages of run full1 again, from its placed database, with the trunk and taps
of commit ef098e0 in place of the four quadrant taps. Everything before the tree is full1's (commit
c3a781b), and the route stage is that of run grt1, with repair at global routing. The run stopped
after global routing, at eight threads.

2 Cause
=======

On the routed block of full1 the latest register clock pin had 5.225 ns of insertion delay. Its path
ran from the trunk's split at the centre of the lane channel to the southeast tap, which stood at
y 529 um after the tree step, below the middle SRAM row, and from there through six balance stages and a
tree whose branches crossed the row twice::

    clock_trunk_3/X                        at 1103.0  994.1  arr 0.687
    clock_tap_east_south/X                 at 1501.4  529.2  arr 1.634
    clkbuf_0_clock_tap_east_south_net_regs at 1478.4  536.8  arr 2.662
    clkbuf_2_1_0_clock_tap_east_south_...  at 1506.7  514.1  arr 2.920 (input 3.717)
    clkbuf_5_12__f_clock_tap_east_south_.. at 1459.2  699.3  arr 4.205 (input 4.839)
    clkbuf_leaf_18_clock_tap_east_south_.. at 1435.2  521.6  arr 5.225

Each quadrant tap fed the lane channel and the south channel at once, and the row blocks Metal4, the
only vertical clock layer, over 1,446 um, so those tree wires detoured round its west end. The same
run's sign-off also found 27 root buffers of gated trees driving 16 or 32 registers, because the tree
builder gives a small gated net a single root buffer.

3 Fix
=====

The trunk climbs the west side and feeds a spine along the south channel and one along the centre of
the lane channel. Thirteen taps sit in three regions (three in the south channel, two in the west
strip, eight in the lane channel), and each sink takes the nearest tap of its own region, judged at
its clock pin. The trunk cells are legalized before the tree (none moved more than 20 um) and then fixed.
After the tree every clock net with more than 8 loads is split into groups of 8 behind an
sg13g2_buf_8 (44 buffers here). The balance step then added 703 stages on 160 trees::

    Clock balance: 703 stages on 160 trees, target 2.355 ns, latest 2.420 ns

In this run the balance step took only the tree roots named clkbuf_regs_* below a tap, so the 197
registers of the south channel's first tap, whose tree has no gate or SRAM and so no separate register
root, stayed at about 1.07 ns with placement parasitics. Commit ef098e0 takes every buffer below a tap
as a tree top.

4 Results
=========

The following table compares the global route of grt1 and of this run, both with placement and tree
repair first and repair at global routing. The first setup row is read after repair_design, at the
start of the setup repair, and the second from the global-route report after antenna repair.

=====================================  ===================  ===================
Figure                                 grt1                 tree1
=====================================  ===================  ===================
Setup before setup repair              -1.95 ns, 1,017 ep   -1.58 ns, 840 ep
Setup at global routing (report)       -0.58 ns             -0.15 ns
Setup TNS at global routing (report)   -18.6 ns             -1.23 ns
Overflow                               0                    0
Global route wire length               6,976,252 um         6,884,222 um
Metal2 to Metal5 demand                720,510              713,243
Design area at global routing          2,078,437 um²        2,060,232 um²
=====================================  ===================  ===================

With placement parasitics the register clock pins lay between 2.0 and 2.5 ns, apart from the
unbalanced tap, and the SRAM clock pins between 2.00 and 2.07 ns. The global-route report still lists
8 signal pins over the fanout limit of 8 (the worst is a lane operand register with 12 loads) and one
buffer over the capacitance limit.

5 Not checked
=============

The run was not routed in detail, so the insertion delay and skew of the routed tree were not
measured here. That is run full2, which also carries the TopMetal1 pitch of commit 04b8cfd.
