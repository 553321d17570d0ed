=========================
Nance-DFE floorplan
=========================

1 Outline
=========

The block is a 3:2 rectangle whose core is sized by ``initialize_floorplan -utilization`` at 52%.
Utilization counts standard cells and macros over the core area. The flow removes the buffers that
ABC leaves before the core is sized, so the figure counts logic only, and the tie cells that the
floorplan step adds afterwards (about 1% of the core) are not part of it.

The six SRAMs take 571,427 um², which is 2 x 784.48 x 118.78 um for the burst buffers and
4 x 702.83 x 136.97 um for the banks. With the planned 0.56 mm² of standard cells the outline follows
as shown in the table below. The exact figures are set by each synthesis.

================================  ==============  ==========================================
Quantity                          Value           Derivation
================================  ==============  ==========================================
Cell and macro area               1.131 mm²       0.560 + 0.571
Core area                         2.176 mm²       1.131 / 0.52
Core width                        1,807 um        sqrt(1.5 x 2.176 mm²)
Core height                       1,204 um        core width / 1.5, 318 rows of 3.78 um
Core margin                       10 um           snapped up to the site and row grid
Die                               1,827 x 1,224   core plus the margin on each side
================================  ==============  ==========================================

The margin carries only the signal pins and the ends of the straps. No supply ring is drawn, because
the TopMetal1 straps are the supply pins.

2 Macro rows and channels
=========================

The SRAMs stand in three rows, every row flush with the east core edge and every pin edge facing the
logic. Neighbours in a row are 40 um apart. The following table gives the rows.

========  ========================  ===========  ===================================================
Row       Macros (west, east)       Orientation  Place
========  ========================  ===========  ===================================================
North     u_bank_f, u_bank_b        R0           flush with the north edge, pins facing south
Middle    u_bank_k, u_bank_w        MX           68% of the core height below the north row
South     u_buf0, u_buf1            MX           flush with the south edge, pins facing north
========  ========================  ===========  ===================================================

The channels between the rows follow from the outline, as listed in the next table for the present
core of 2,284.32 x 1,519.56 um (read off the floorplan database of run fp6).

========================  ==========  ==========================================================
Region                    Size        Derivation
========================  ==========  ==========================================================
West strip                839 um      2,284.32 - 2 x 702.83 - 40, beside the north and middle rows
Lane channel              1,034 um    0.68 x 1,519.56, snapped to the row grid
South channel             93 um       1,519.56 - 2 x 136.97 - 1,033.94 - 118.78
Southwest corner          675 um      2,284.32 - 2 x 784.48 - 40, west of the south row
Bank gap                  40 um       between the two macros of a row
========================  ==========  ==========================================================

The middle row blocks Metal2 to Metal4, so a net between the south channel and the lane channel
east of the row's west end must pass the 40 um bank gap, about 80 tracks a layer, or go round the
west end. The south channel is therefore kept to what the sample input and the burst buffer control
need. With the lane channel at 52% of the core height the placer filled the south channel with the
regressor, the slicer and parts of the lane pairs, 689 nets crossed the middle row, and global
routing did not converge. At 68% those units lie in the lane channel, 79 nets cross the row, and
global routing ends with no overflow (run fp6); the clean build of this floorplan routed with no
violation and met setup and hold after two ECO passes (run clean16). Placement blockages over the south channel at 52%
were tried as well, but a hard one stopped the detailed placer and a soft one lost 1.9 ns at
placement. Earlier trials on smaller RTL chose the channel by placement timing alone: 44% read
-0.48 ns (run clean6), 52% -0.31 ns (run fp3) and 58% -0.50 ns (run fp4).

The lane channel holds the four lane pairs, two under the north row and two over the middle row, with
the operand network, the regressor and the slicer between them. The south
channel holds the sample input, the derotator and the burst buffer control. The west strip holds the
APB registers, the sequencer, the scalar unit and the reciprocal unit.

3 Rows and keep-outs
====================

The standard cell rows are 3.78 um high on a site of 0.48 um. Rows are cut 10 um around every SRAM,
which keeps the Metal2 pin escapes at each pin edge clear of cells. The 40 um gap within a macro row
then keeps only 20 um of row, too narrow to hold a strap of each net, so rows shorter than 30 um are
removed and the gaps remain routing channels. Signal routing uses Metal2 to Metal5 in the global
router, with Metal1 for the cells' own pins and the rails, on tracks of 0.48 um by 0.42 um that start
at the core origin.

4 Pins
======

The pins are placed by interface, as listed in the following table. Each group is restricted to its
span and ordered along it by the placer.

===================  ======  ===============================================================
Interface            Edge    Span
===================  ======  ===============================================================
Samples (smp_*)      West    the south channel, between the south and middle rows
Decisions (dec_*)    East    the lane channel, between the middle and north rows
APB (apb_*, pclk,    North   the west strip, west of u_bank_f and its keep-out
presetn)
clk, rst_n           South   within 30 um of the southwest corner
Scan (scan_*)        South   from there to the keep-out of u_buf0
===================  ======  ===============================================================

5 Power grid
============

The grid has Metal1 rails on every row, horizontal Metal5 straps and vertical TopMetal1 straps. The
block's supply pins are the TopMetal1 straps, and nothing is drawn on TopMetal2. The strap figures are
given in the next table.

=====================  =======  ========  ==================================================
Layer                  Width    Pitch     Placement
=====================  =======  ========  ==================================================
Metal1 rails           0.44 um  3.78 um   on every row edge
Metal5 straps          1.60 um  75.60 um  20 rows, midway between two rails, VDD and VSS
                                          37.8 um apart
TopMetal1 straps       2.20 um  37.80 um  VDD and VSS 18.9 um apart, joined to the rails
                                          and the Metal5 straps by via stacks
Metal5 over each SRAM  2.00 um  20.00 um  VSS 5 um and VDD 15 um from the macro's edge
=====================  =======  ========  ==================================================

A Metal5 strap midway between two rails keeps 0.87 um from the nearer rail, so the via stacks from the
rails to TopMetal1 never pass through a strap of the other net. The SRAM supply pins VDD!, VDDARRAY!
and VSS! run upright on Metal4, and VDD! covers only the third of each column next to the pin edge.
The 20 um stripes cross that part at least twice and VDDARRAY! at least three times in either
orientation.

The Metal5 straps run parallel to the rails and do not join them, so each rail reaches TopMetal1 only
through the via stacks where the straps of its net cross it, and the drop is mostly along the rails
between two stacks. It grows with the square of the stack spacing. On the placed block of run full1,
with the flow's default activity and every strap fed, the worst drop was 40 mV on VDD (3.7%) with a
TopMetal1 pitch of 75.6 um and 10 mV (0.9%) with 37.8 um, so the pitch is 37.8 um. The static drop
limit is 3% on each rail.

6 Bit slices
============

The lanes' operand, product and accumulator registers and the feedback line are placed by the flow
before global placement and stay locked, so that legalization moves the other cells around them. Lane 2b sits under or over the left half of bank b (data bits 15 to 0)
and lane 2b+1 under or over its right half (bits 31 to 16), with b = 0 for W, 1 for K, 2 for F and
3 for B. The operand register bit j stands at the x of the bank's read data pin of that bit, in the
row next to the keep-out. Wider registers are spread in bit order over the same span, on as many rows
as their flops need side by side. The rows of each register, counted from the keep-out, are given in
the following table.

==================  =====  ==========================================================
Register            Row    Note
==================  =====  ==========================================================
operand_q           0      one flop under each read data pin
product_sum_q       24     after the Booth rows and the carry-save tree
product_carry_q     27     beside the sum, bit for bit
accumulator_q       33     after the final adder
==================  =====  ==========================================================

The feedback line, the four entries of the regressor's decision line, is placed the same way along the
middle of the lane channel under u_bank_b, next to the slicer. Each sliced flop carries its site in the
database (properties slice_x and slice_y), from which its drift after routing is measured.

7 Clock tree
============

The clock pin of clk sits at the southwest corner, so the tree must cross most of the block to reach
the lanes and banks. The middle SRAM row blocks Metal4, the vertical clock layer, from the west strip to
the east core edge, so no branch of the tree serves sinks on both sides of it. The sinks fall into three
regions: the south channel below the middle row, the west strip beside the middle and north rows, and
the lane channel between those rows. Each register and SRAM clock pin is judged at the pin, since an
SRAM's pins face the channel beside it.

A trunk of sg13g2_buf_16 stages climbs the west side from the pin, whose port drives the first stage
directly. At the height of the south channel it starts a spine east along the channel, in three stages,
and at the middle of the lane channel a second spine runs east along the channel's centre. A stage costs about 145 ps at the slow corner, nearly all of it in the cell
while the wire stays on Metal4 and Metal5, so stages run up to about 900 um. The spines and the top of
the trunk drive 13 taps, listed in the following table. Each sink is moved to the nearest tap of its
region, and the tree builder builds the tree below the taps only, with clusters of at most 8 sinks, the
kit's fanout limit. The trunk cells are legalized and fixed before the tree is built.

A clock gate is judged at the centroid of its registers, since the tree builder moves it there, and
takes the region that holds most of them. A gate with registers both south of the middle row and in
the lane channel would get a tree that crosses the row, and its centroid can fall in the row's
shadow, so the trunk script clones it: the copy takes the same enable and test inputs and the
registers north of the row, and each copy hangs on a tap of its own side. On clean11's placement this
split pair F's regressor gate (35 registers south, 13 north).

A gate with more than 256 registers is cloned the same way, each copy taking half of its registers
along the longer side of their box, because its tree would otherwise be a level deeper than the rest
and set the balance target below. On clean16's placement this split the regressor's FTF gate (512
registers), its sample gate (320) and the reciprocal unit's gate (489), and the balance target fell
from 2.480 to 2.409 ns.

The two lane spine stages lead to the latest trees, and on clean16's routed tree they took 0.80 ns
where placement estimates gave 0.56 ns, because the first drove 2,008 um of routed wire to the
second and to four taps. The west taps and the taps of the channel's western half are therefore fed
by buffers of their own beside the spine stages, whose delay their balance stages absorb. With both
changes the balance target on clean16's placement was 2.249 ns.

===============  =====  ===========================================================
Region           Taps   Sites
===============  =====  ===========================================================
South channel    3      middle of the channel, at one sixth, one half and five
                        sixths of the core width
West strip       2      middle of the strip, beside the middle row and the north row
Lane channel     8      one for each half of the channel under each quarter of its
                        length
===============  =====  ===========================================================

The tree builder gives a small gated net a single root buffer for all of its registers, up to 32, so
every clock net with more than 8 loads is split after the tree into groups of 8 neighbouring loads,
each behind an sg13g2_buf_8.

The tree builder does not balance the trees below the clock gates, or those below different taps,
against each other. After the tree each such tree is therefore delayed at its top by whole buffer
stages until its latest register is within half a stage of the latest register of clk. The SRAM clock pins are brought to a lead of
0.2 ns on the registers, which relieves the bank read path, because the SRAM inputs have setup to spare.
The stages are counted on placement estimates, and the routed south channel trees come out 0.2 to
0.3 ns later than the rest, so the ECO stage gives one more buf_4 stage to each tree whose earliest pin
arrives over 0.55 ns (derated) before the latest clk pin. The same stage also takes the balance
stage at the top of a tree that launches a setup path under 0.2 ns of slack, when the tree's own
inputs keep 0.3 ns of setup past the stage's delay and its earliest pin stays inside that window
(useful skew; runs/skew1.rst).
Clock nets are routed on Metal4 and Metal5 only. The limits are 2.7 ns of insertion delay and 0.6 ns of
skew at the slow corner, measured over every register and SRAM clock pin of clk by
scripts/clock_tree.tcl.

8 Scan chains
=============

The flops are replaced by scan flops before the power grid is built, and the chains are stitched
after global placement in order of location. Seven chains hold the flops of clk and one those of
pclk, so that no chain crosses clocks, and the chain split matches the shift-mode constraints. Every
scan flop is a member of a chain, the synchronizer stages included. The chain order is written next
to the flow's results, where the scan shift simulation reads it.

The chains and the synchronizers that they hold are listed in the table below.

=======  =====  ============================  =====================================================
Chain    Clock  Ports                         Synchronizers
=======  =====  ============================  =====================================================
0 to 6   clk    scan_in[0:6], scan_out[0:6]   u_core_reset.u_sync, u_cfg_core.u_sync_alive,
                                              u_cfg_core.u_sync_cfg_req, u_cfg_core.u_sync_stat_ack
7        pclk   scan_in[7], scan_out[7]       u_apb_reset.u_sync, u_cfg_apb.u_sync_alive,
                                              u_cfg_apb.u_sync_loaded, u_cfg_apb.u_sync_cfg_ack,
                                              u_cfg_apb.u_sync_stat_req
=======  =====  ============================  =====================================================

The first stage of a synchronizer must drive nothing but its own second stage. The first stages are
therefore left out of the location order, and each is stitched directly ahead of its second stage,
whose D and SCD pins both take its output. A chain never ends on a first stage, because its second
stage always follows it. The four clk synchronizers fall into whichever of chains 0 to 6 holds
their second stage after placement.

9 Placement density
===================

At a target density of 0.60 the placer spread part of the pair W lanes into the south channel, and
about 50 nets crossed bank W, where the SRAM blocks both upright routing layers, so global routing
overflowed. A density of 0.70 packs the lane logic around its slices and routed globally without
overflow (run backend3), at the cost of setup at placement.

10 Routing reserves
===================

The global router keeps a share of each layer's tracks free for the detailed router. The shares are
given in the following table. Metal2 takes the cells' pin escapes, and crowding it slows detailed
routing most, so Metal2 and Metal3 keep the largest shares. With these shares about a sixth of the
Metal2 and Metal3 demand moved to Metal4 and Metal5, without overflow (runs route1 and route2).

========  ===========  ===================================================
Layer     Reserve      Use
========  ===========  ===================================================
Metal2    0.65         Vertical, pin escapes from Metal1
Metal3    0.50         Horizontal, blocked over the SRAMs
Metal4    0.15         Vertical, clock nets with Metal5
Metal5    0.15         Horizontal, crosses the macro rows
========  ===========  ===================================================
