======================================================
clean15: make signoff of the lower middle row
======================================================

1 Purpose
=========

The build that run fp6 asked for: ``make signoff NUM_CORES=8`` of commit 462f082 (the lane channel
at 68% of the core height) from a clean clone and an empty build folder, with an empty HOME.

2 Progress
==========

The build started at synthesis and reached detailed routing. The following table gives the stages
that ended, with the time at which each database was written, counted from the start.

======================  ============  ===================================================
Stage                   Written at    Flow report
======================  ============  ===================================================
Synthesis               3 min         94,149 cells without synthesis buffers
Floorplan               5 min
Placement               30 min        WNS -0.49 ns, TNS -18.55 ns
Clock tree              44 min        813 balance stages on 184 trees, target 2.480 ns
Global routing          65 min        0 overflow in 62 s, WNS -0.11 ns, TNS -2.48 ns,
                                      design area 2,272,792 um²
======================  ============  ===================================================

These figures equal those of fp6's trial at four threads. At 52% the tree step had balanced 918
stages on 194 trees to a target of 2.532 ns. The worst setup path at global routing runs from lane 6's
product start to its accumulator, and the one at placement from the sequencer's ROM address to the
next address.

3 Not done
==========

The machine stopped during the first iterations of detailed routing, and the build folder was lost
with it, so there is no routed, extracted or signed-off figure from this run. Run clean16 repeats
the build from an empty build folder.
