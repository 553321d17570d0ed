===================================================================
anchor1: regressor and pair controls anchored in the lane channel
===================================================================

1 Purpose
=========

A trial of the fix that the review of run fp2 proposed for finding L1: keep the regressor and the
four pair controls in the lane channel, where the floorplan section of the plan puts them, instead
of south of the middle SRAM row, where global placement had put most of their flops (run full1's
placement and clean6's: regressor 94% south, pair controls 62 to 79%). The trial's script locked
one flop in three of each unit (279 of the regressor's 837 flops outside its sliced decision line,
and 123 of each pair control's 369) at evenly spread sites for global placement: the regressor in a box 800 um wide
and 30 rows high across the middle of the channel, centred on the gap between banks K and W, and
each pair control in a band of 16 rows beside its lanes' slices. The flops were released before
repair and legalization. Everything else was commit 762a5e5, with the synthesis of run clean6, six
threads, to global routing. The change was not committed.

2 Findings
==========

The anchors held: after global placement no regressor flop and at most 3.4% of any pair control's
flops stood south of the middle row. The logic they displaced went south instead. The following
table gives the share of cells south of y = 620 um after global placement (named cells by unit,
unnamed logic as one group).

=============================  ==========  ==========
Cells south of the middle row  clean6      anchor1
=============================  ==========  ==========
Regressor flops                94.3%       0%
Pair controls                  62 to 79%   0 to 3.4%
Operand network                0%          66.9%
Scalar unit                    7.7%        53.9%
Lane 0 named cells             6.2%        30.4%
Unnamed logic                  32.0%       50.5%
=============================  ==========  ==========

Timing with placement parasitics read WNS -0.69 ns after detailed placement (clean6 -0.48 ns) and
-0.91 ns after the tree (clean6 -0.70 ns, TNS -116 against -28.6 ns). Global routing did not
converge: after 30 extra iterations it relaxed the clock nets' routing rules and began a second
round. Its report at the 25th iteration of the first round listed 7,116 overflowing gcells
(14,146 tracks over), 9,662 of them in the band of the middle SRAM row and 4,012 in the lane
channel. Run clean6, at its 5th iteration, had 2,730 gcells (3,512 over), 3,324 of them in the row
band, and none after 16 iterations. The run was stopped in the second round.

3 Conclusion
============

The lane channel cannot take the regressor and the pair controls beside the lanes, the operand
network and the slicer at the placement density of 0.70: the south channel holds about a third of
the logic (clean6), and moving these units north pushed the operand network, the scalar unit and
part of the lanes' own logic across the row, which raised the crossing demand that causes L1. A
fix of L1 has to change the capacity on either side of the middle row or the number of tracks
across it (bank K at the west edge in run fp2 opened 777 um), not only which units sit north.

4 Not checked
=============

No detailed route, extraction or sign-off exists for this trial.
