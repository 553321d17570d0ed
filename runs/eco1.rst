====================================
eco1: first trial of the ECO stage
====================================

1 Purpose
=========

A trial of flow/eco.tcl on the routed database of the look-ahead run route2, with its own extracted
parasitics, to try the stage's steps before the first routed block of a commit.

2 Findings
==========

Three problems were met and two were fixed in the script:

- Inside ``global_route -start_incremental``, a removed buffer stopped the incremental router
  (``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``).
  Buffer removal is now skipped.
- Rebuffering on a setup path then stopped the repair (``[ERROR RSZ-0074] Failed to build tree from
  global routes for pin 'place30756/X'``). Setup is now repaired by sizing and pin swaps only, and
  hold repair adds the cells.
- With the repair started before ``global_route -start_incremental``, 81 of the new nets got no
  route guide, so the incremental router must be started first, as the script does.

With these changes the stage ran on route2's database: setup from -9.24 ns to -5.42 ns by 607
upsized cells and 223 pin swaps, 51 hold buffers, legalization that moved only the 5,196 new or
changed cells, incremental global routing and detailed routing.

3 Not checked
=============

The trial was stopped in the first pass of detailed routing (19,400 violations) to free the machine
for run grt1, so the stage has not reached a routed, filled database, a final report or a GDS. The
script counted no wires to clear, although 607 cells had changed, which was not explained before the
stop. The stage is therefore not part of ``make signoff``.
