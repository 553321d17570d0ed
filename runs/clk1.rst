==================================================================
clk1: clock gate split, lane spine feeds and the slew step
==================================================================

1 Purpose
=========

Run clean16 missed two layout targets. Its clock insertion was 2.807 ns against 2.7 ns, and bank B's
B_DIN[25] had a slew of 0.603 ns against 0.595 ns. This run traces both and routes the block again
with three flow changes. They are in commits 10a32e1 to 51eccf4: a clock gate split, feed buffers
for the lane spine and an ECO step for slew sinks. The RTL, synthesis, floorplan and placement are
those of clean16, whose placed database was copied. The run went from the tree stage to GDS at ten
threads, then through ``make eco NUM_CORES=10``. No whole sign-off run was made.

2 Cause
=======

On clean16's final database the latest clock pin is the operand network's pair 0, at 2.807 ns. 2,322
pins lie between 2.7 and 2.8 ns, so the whole lane channel is late, not one tree. Two causes add up.

- The balance step levels every tree to the latest tree before balancing. That was the regressor's
  FTF gate: 512 registers, four levels below the gate, 2.356 ns. It hangs on the far tap of the
  lane spine.
- The two lane spine stages took 0.80 ns routed against 0.56 ns estimated. The extracted
  capacitance of ``clock_lane_0_net`` was 0.418 pF against 0.210 pF estimated, over 2,008 um of
  wire.

B_DIN[25]'s net has that pin as its only load. Its driver is a nor2b_1 on no failing path, and its
route stays within its pins' box. The detour step skips such a net, and the drive step takes only
drivers on failing paths.

3 Changes
=========

1. The trunk script clones a clock gate with more than 256 registers. Each copy takes half of the
   registers along the longer side of their box. Here it split the FTF gate (512), the sample gate
   (320) and the reciprocal unit's gate (489).
2. The west taps and the taps of the lane channel's western half get feed buffers of their own
   beside the spine stages. Each spine stage then drives little more than the next.
3. The ECO stage gives the drive step's buf_8 to the driver of a slew sink on a net without a
   detour, unless the driver lies on a failing setup path.

4 Results
=========

The tree stage logged the following, against clean16's run::

    Clock balance: 586 stages on 188 trees, target 2.249 ns, latest 2.339 ns
    Clock balance: 813 stages on 184 trees, target 2.480 ns, latest 2.558 ns     (clean16)

Global routing ended with no overflow. Detailed routing and every ECO pass ended with 0 violations.
The clock figures come from ``scripts/clock_tree.tcl`` at slow, with parasitics extracted 12 % high
and no derates. The slack, electrical and clocks figures come from the command
(``signoff run ... --only slack,electrical,clocks``).

================  ====================  ====================  ===========================
Database          Insertion, skew       Insertion, skew       Sign-off setup, hold,
                  (clean16)             (clk1)                electrical (clk1)
================  ====================  ====================  ===========================
Routed base       2.825, 0.652 ns       2.599, 0.629 ns       flow: WNS -0.33 ns, TNS -2.40
                                                              ns (clean16 -0.34, -1.69)
ECO pass 1        not read              2.604, 0.522 ns       -0.051 ns over 3 endpoints,
                                                              +0.034 ns, no pin over a limit
ECO pass 2        not read              2.603, 0.522 ns       +0.011 ns, +0.042 ns, no pin
                                                              over a limit
Pass 4 (final)    2.807, 0.514 ns       2.603, 0.522 ns       +0.011 ns, +0.042 ns, no pin
                                                              over a limit
================  ====================  ====================  ===========================

The routed base's global route read WNS -0.19 ns, TNS -2.36 ns (clean16 -0.11, -2.48). The first
pass's one setup miss is finding B9's path, the port B select to the operand network, as in clean16
(-0.050 ns). From the first pass on, the electrical check finds no pin over the slew or capacitance
limit. Its only failing item is the pending row for B_DIN[25], which now has nothing to hold::

    fail pending/*: nothing fails under the pending row nance_dfe:electrical: remove the row

5 Not done
==========

The checkout that judged the passes still held the electrical pending row, which is the only item
that failed. After passes 2 and 4 the slack check passed 39 of 39 items and the clocks check 16 of
16. No whole sign-off run was made, so drc, LVS, equivalence with the split gates and the
own checks other than the clock tree were not run on this layout. The build used clean16's
placement and not a clean ``make signoff``.
