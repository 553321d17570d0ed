=====================
Nance-DFE run record
=====================

1 Runs
======

Each row is one run of the flow or of the sign-off command that decided something. The record of
each run is in the file that the first column names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um²)
   * - trial1
     - working tree after 590dfe5, random ROM
     - detailed placement
     - -2.46
     - -1,697
     - -0.70
     - not routed
     - not routed
     - 1,863,841
   * - trial2
     - working tree after 590dfe5, generated ROM
     - detailed placement
     - -1.86
     - -1,537
     - not repaired
     - not routed
     - not routed
     - 1,827,691
   * - place3
     - 0327d32
     - detailed placement (CI flow)
     - -2.93
     - -2,692
     - not repaired
     - not routed
     - not routed
     - 1,915,339
   * - timing1
     - 254b4e9, before a cast correction
     - detailed placement (CI flow)
     - -1.37
     - -180
     - not repaired
     - not routed
     - not routed
     - 1,899,429
   * - timing2
     - 9c063df
     - detailed placement (CI flow)
     - -1.62
     - -195
     - not repaired
     - not routed
     - not routed
     - 1,896,328
   * - timing3
     - 8cb7da0
     - detailed placement (CI flow)
     - -1.10
     - -57
     - not repaired
     - not routed
     - not routed
     - 1,900,430
   * - timing4
     - 58306c1
     - detailed placement (CI flow)
     - -0.42
     - -13.5
     - not repaired
     - not routed
     - not routed
     - 1,910,496
   * - timing5
     - d726940
     - detailed placement (CI flow)
     - -0.86
     - -45.4
     - not repaired
     - not routed
     - not routed
     - 1,913,964
   * - timing6
     - 7111716
     - detailed placement (CI flow)
     - -0.50
     - -20.3
     - not repaired
     - not routed
     - not routed
     - 1,916,058
   * - timing7
     - 190a680 (RTL of timing6) at density 0.70
     - detailed placement (CI flow)
     - -0.44 with the scan ports held at 0
     - -30.9
     - not repaired
     - not routed
     - not routed
     - 1,914,078
   * - timing8
     - ea88972 at density 0.70
     - detailed placement (CI flow)
     - -0.10 with the scan ports held at 0
     - -0.11
     - not repaired
     - not routed
     - not routed
     - 1,926,973
   * - backend2
     - e57d62d and 21203e5 (RTL of 0a6b83e)
     - global route, stopped on overflow (GRT-0116)
     - -2.57 after the tree
     - -6,873
     - +0.050
     - 975
     - not routed
     - 2,051,285
   * - backend3
     - e99a016 with density 0.70 and the trunk of 6e8959c (RTL of 0a6b83e)
     - global route without overflow, detailed route stopped
     - -6.40 at global route
     - -14,437
     - -1.66 (SRAM pin slew, fixed in 4fc4e05)
     - 0
     - not routed
     - 2,030,380
   * - place4
     - 0657465
     - detailed placement (CI flow)
     - -3.54 (-0.44 on functional paths)
     - -14,762 (-30.9)
     - not repaired
     - not routed
     - not routed
     - 1,914,078
   * - scan1
     - 648fa79
     - detailed placement (CI flow at 3 threads)
     - -2.69 (scan enable paths, see place4)
     - -6,782
     - not repaired
     - not routed
     - not routed
     - not recorded
   * - place5
     - 8f7e1af
     - detailed placement (CI flow)
     - -0.65
     - -44.4
     - not repaired
     - not routed
     - not routed
     - 1,913,855
   * - place6
     - 5d51a10
     - detailed placement (CI flow)
     - -0.37
     - -4.58
     - not repaired
     - not routed
     - not routed
     - 1,925,222
   * - route1
     - 5d51a10, tree stage, old layer reserves
     - global route
     - not read
     - not read
     - repaired after the tree
     - 0
     - not routed
     - 2,042,784
   * - route2
     - 5d51a10 with the reserves of c3a781b
     - detailed route
     - not read
     - not read
     - repaired after the tree
     - 0
     - 0 (router)
     - 2,042,784
   * - cts1
     - c96de89 on the placement of 5d51a10
     - clock tree
     - -0.15
     - -0.66
     - repaired, +0.05 ns margin
     - not routed
     - not routed
     - 2,043,147
   * - full1
     - c3a781b, make signoff at 8 threads
     - GDS and whole sign-off run
     - -8.18 (sign-off, slow)
     - -2,046 (sign-off, slow)
     - -1.28 at slow, -1.00 at fast
     - 0
     - 0 (router); deck in record
     - 2,047,776
   * - eco1
     - 09bc80e on the database of route2
     - ECO, stopped in detailed route
     - -5.42 (ECO estimate)
     - not read
     - repaired, +0.05 ns margin
     - not read
     - not reached
     - not read
   * - grt1
     - 365abb5 on the tree of full1
     - GDS, sign-off timing checks
     - -3.24 (sign-off, slow)
     - -476.5 (sign-off, slow)
     - -0.04 at slow, -0.52 at fast
     - 0
     - 0 (router)
     - 2,078,437
   * - fp2
     - c3a781b with bank K at the west edge, repair at global routing
     - global route with repair
     - -0.12
     - -1.34
     - repaired, +0.05 ns margin
     - 0
     - not routed
     - not read
   * - tree1
     - ef098e0 taps on the placement of full1, repair at global routing
     - global route with repair
     - -0.15
     - -1.23
     - repaired, +0.05 ns margin
     - 0
     - not routed
     - 2,060,232
   * - eco2
     - ECO stage of eadd698 with one antenna round, on the routed block of grt1
     - ECO to GDS, sign-off timing checks
     - -0.65 (sign-off, slow)
     - -13.7 (sign-off, slow)
     - met at slow, -0.31 at fast
     - not read
     - 0 (router), 2 antenna nets
     - not read
   * - full2
     - 8b4c81d grid, tree and route on the placement of full1
     - GDS, sign-off without drc, LVS clean
     - -2.38 (sign-off, slow)
     - -255 (sign-off, slow)
     - met at slow, -0.09 at fast
     - 0
     - 0 (router); deck: pass
     - 2,061,594
   * - eco3
     - ECO stage of eadd698 on the routed block of full2
     - ECO to GDS, sign-off timing, antenna and routing checks
     - -0.44 (sign-off, slow)
     - -8.77 (sign-off, slow)
     - met at slow, -0.031 at fast
     - not read
     - 0 (router)
     - 2,063,265
   * - eco4
     - ECO stage of 5a8700f on the routed block of full2
     - ECO to GDS, sign-off without drc, LVS clean; drc separately
     - -0.63 (sign-off, slow)
     - -15.2 (sign-off, slow)
     - met at every corner
     - not read
     - 0 (router); deck: pass
     - 2,063,626
   * - eco5
     - second pass of the ECO stage of 5a8700f, on the routed database of eco4
     - ECO to GDS, sign-off timing, antenna and routing checks
     - -0.547 (sign-off, slow)
     - -12.97 (sign-off, slow)
     - met at every corner
     - not read
     - 0 (router)
     - 2,063,913
   * - eco6
     - first ECO pass of bb4c96a (placement estimates under the routed parasitics) on full2
     - ECO to GDS, sign-off timing, antenna and routing checks; change withdrawn
     - -1.94 (sign-off, slow)
     - -21.7 (sign-off, slow)
     - -0.052 at fast
     - not read
     - 0 (router)
     - 2,063,508
   * - eco7
     - ECO stage with detour buffers, on the routed database of eco4 (the input of eco5)
     - ECO to GDS, sign-off timing, electrical, clock, antenna, routing and LVS checks
     - -0.384 (sign-off, slow)
     - -8.23 (sign-off, slow)
     - met at every corner
     - not read
     - 0 (router)
     - 2,064,024
   * - eco8
     - second pass of the ECO stage of 85145b2, on the routed database of eco7
     - ECO to GDS, sign-off timing, electrical, clock, antenna, routing and LVS checks
     - -0.410 (sign-off, slow)
     - -5.75 (sign-off, slow)
     - met at every corner
     - not read
     - 0 (router)
     - 2,064,234
   * - anchor1
     - 762a5e5 with a third of the regressor's and pair controls' flops anchored in the lane channel for global placement
     - global routing, stopped without convergence
     - -0.69 (placement parasitics)
     - -7.08 (placement parasitics)
     - not repaired
     - 7,116 gcells after 30 extra iterations
     - not routed
     - not read
   * - clean6
     - 762a5e5 from a clean checkout, ``make finish`` at eight threads; sign-off of the routed base
     - GDS, whole sign-off run but drc on the base
     - -2.68 (sign-off, slow)
     - -282.5 (sign-off, slow)
     - -0.049 at typical
     - 0 after 16 extra iterations
     - 0 (router)
     - 2,061,573
   * - clean6 (ECO pass 1)
     - ECO stage of 85145b2 on clean6's routed base
     - ECO, sign-off timing, electrical, antenna and routing checks
     - -1.085 (sign-off, slow)
     - -30.6 (sign-off, slow)
     - met at every corner
     - not read
     - 0 (router)
     - 2,064,806
   * - clean6 (ECO pass 2)
     - ECO stage of df1495a on clean6's first pass
     - ECO to GDS, whole sign-off run but drc, own checks
     - -0.581 (sign-off, slow)
     - -12.83 (sign-off, slow)
     - met at every corner
     - not read
     - 0 (router)
     - 2,065,639
   * - fp4
     - 3893f92 with the lane channel at 58% and the slice fix of 3e7e54c, four threads
     - detailed placement, stopped in the tree stage
     - -0.50
     - -7.78
     - not read
     - not routed
     - not routed
     - 1,934,960
   * - fp5
     - as fp4 with bank K 300 um west
     - detailed placement, stopped in the tree stage
     - -0.38
     - -7.27
     - not read
     - not routed
     - not routed
     - 1,934,590
   * - fp3
     - 3e7e54c from an empty build folder (lane channel at 52%), four threads to the tree, eleven
       from global routing
     - GDS of the routed base
     - -1.46 (flow report); -2.150 (slow extraction)
     - -55.0 (flow report); -171.1 (slow extraction)
     - repaired at global routing, +0.05 ns margin
     - 0 after 16 extra iterations
     - 0 (router), one antenna net left
     - 2,056,570
   * - fp3 (ECO pass 1)
     - ECO stage with the weak-driver step on fp3's base, twelve threads
     - ECO, sign-off slack, electrical and clocks
     - -0.383 (sign-off, slow)
     - -5.42 (sign-off, slow)
     - +0.032
     - not read
     - 0 (router)
     - 2,067,710
   * - fp3 (ECO pass 2)
     - the same stage on pass 1's database
     - ECO to GDS, whole sign-off run but drc, own checks
     - -0.049 (sign-off, slow)
     - -0.135 (sign-off, slow)
     - +0.015
     - not read
     - 0 (router)
     - 2,068,780
   * - fp3 (ECO pass 1 without the weak-driver step)
     - pass 1 on fp3's base with the weak-driver step switched off in a copy of the stage
     - failed at the ECO stage's placement check (DPL-0033)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - fp3 (ECO pass 3)
     - the stage of d3beeaf on pass 2's database, eight threads
     - ECO to GDS; sign-off slack, electrical, clocks, LVS, routing, antenna, equivalence, placement
     - +0.014 (sign-off, slow)
     - 0
     - +0.037
     - not read
     - 0 (router)
     - not read
   * - fp3 (ECO pass 4)
     - a copy of the stage with the capacitance, port and dont_touch steps on pass 3's database,
       eight threads
     - ECO to GDS; sign-off slack, electrical, clocks, LVS, routing, antenna, equivalence, placement
     - +0.011 (sign-off, slow)
     - 0
     - +0.039
     - not read
     - 0 (router)
     - 1,499,230
   * - fp3 (ECO pass 5)
     - the stage of 6ef35f6 on pass 4's database, six threads
     - ECO to GDS; sign-off slack, electrical, clocks, LVS, routing, antenna, equivalence, placement
     - +0.012 (sign-off, slow)
     - 0
     - +0.039
     - not read
     - 0 (router)
     - 1,499,491
   * - fp3 (ECO pass 6)
     - the stage of 0efb56a (capacitance margin, buf_4 in repair_design) on pass 5's
       database, four threads
     - ECO to GDS; sign-off slack, electrical, clocks, LVS, routing, antenna, equivalence, placement
     - +0.031 (sign-off, slow)
     - 0
     - +0.039
     - not read
     - 0 (router)
     - 1,500,081
   * - fp3 (ECO pass 7)
     - the stage of 7b167c6 (skew trim) on pass 6's database, eight threads
     - ECO to GDS; sign-off slack, electrical, clocks, LVS, routing, antenna, equivalence, placement
     - +0.031 (sign-off, slow)
     - 0
     - +0.005
     - not read
     - 0 (router)
     - 1,500,400
   * - fp3 drc
     - the command's drc check on pass 3's GDS, four jobs
     - drc
     - 
     - 
     - 
     - 
     - passes, main and extra rules, 9,363 s
     - 
   * - fp3 drc (pass 4)
     - the command's drc check on pass 4's GDS, four jobs
     - drc
     - 
     - 
     - 
     - 
     - passes, main and extra rules, 9,857 s
     - 
   * - fp3 drc (pass 7)
     - the command's drc check on pass 7's GDS, four jobs
     - drc
     - 
     - 
     - 
     - 
     - passes, main and extra rules, 9,055 s
     - 
   * - eco9
     - the three passes of make eco on fp3's routed base: pass 1 with e1f234c at eight threads,
       passes 2 and 3 with 58cc4f5 at twelve
     - ECO to GDS; sign-off slack, electrical, clocks, LVS, routing, antenna, equivalence, placement
     - -0.069 (sign-off, slow)
     - -0.135 (sign-off, slow)
     - +0.037
     - not read
     - 0 (router)
     - 1,501,037
   * - rtl1 (rtl0, before the fix)
     - 486ed53
     - floorplan (2_1); sign-off rtl and equiv on that database
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2,269,085 (synthesis)
   * - rtl1
     - 094343b
     - floorplan (2_1); sign-off rtl and equiv on that database
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2,270,310 (synthesis)
   * - views1
     - d18a3f1 views on fp3's seventh pass, with and without the port drivers
     - slow timing view
     - not timed
     - not timed
     - not timed
     - routed
     - not run
     - not read
   * - clean10
     - d18a3f1 from a clean clone, eight threads (make signoff)
     - stopped in detailed routing when the RTL changed
     - not reached
     - not reached
     - not reached
     - not read
     - not reached
     - not read
   * - trunk1
     - the trunk of 6029bcd on clean10's placed database, four threads
     - detailed routing; balance target 2.356 ns (clean10: 2.383 ns), routed insertion 2.862 ns
       and skew 0.742 ns (fp3's base: 2.926 ns and 0.753 ns)
     - not read
     - not read
     - not read
     - not read
     - 0 (router)
     - not read
   * - clean11
     - 6029bcd from a clean clone, eight threads (make signoff)
     - routed base and GDS, stopped in the first ECO pass; clock tree check 3.294 ns, 1.150 ns
     - -2.77 (flow report)
     - -163.4 (flow report)
     - not read
     - 0
     - 0 (router)
     - not read
   * - clean11 (gates held)
     - the tree step on clean11's placed database with the clock gates FIRM, six threads
     - tree; balance target 2.555 ns, 928 stages (clean11: 2.365 ns, 728); not kept
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - split1
     - the trunk of 5843fe1 on clean11's placed database, tree at eight threads, routing at six
     - detailed routing; balance target 2.336 ns (clean11: 2.365 ns), routed insertion 2.562 ns
       and skew 0.506 ns; the same tree, global route and routed tree as clean12
     - -0.069 (global routing)
     - -0.18 (global routing)
     - +0.033 (global routing)
     - 0
     - 0 (router)
     - not read
   * - clean12
     - 5843fe1 from a clean clone, eight threads (make signoff)
     - routed base and GDS in 2 h 21 min; clock tree check 2.562 ns, 0.506 ns; slack, electrical
       and clocks on the base
     - -3.669 (sign-off, slow)
     - -250.7 (sign-off, slow)
     - -0.038 (sign-off, fast)
     - 0
     - 0 (router)
     - 2,056,430
   * - clean12 (ECO pass 1)
     - ECO stage of 5843fe1 on clean12's base, eight threads (make signoff)
     - ECO to the final report; slack, electrical and clocks; clock tree check 2.619 ns, 0.508 ns
     - -1.288 (sign-off, slow)
     - -12.95 (sign-off, slow)
     - -0.015 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - clean12 (ECO pass 2)
     - the same stage on pass 1's database (make signoff)
     - ECO to the final report; slack, electrical and clocks; clock tree check 2.634 ns, 0.525 ns
     - -0.614 (sign-off, slow)
     - -9.55 (sign-off, slow)
     - met
     - not read
     - 0 (router)
     - not read
   * - clean12 (ECO pass 3)
     - the same stage on pass 2's database (make signoff, resumed in a new session)
     - ECO to GDS; the whole sign-off run (runs/clean12.rst, sections 7 and 8)
     - -0.498 (sign-off, slow)
     - -6.09 (sign-off, slow)
     - +0.040 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - fix3 (clean12.rst, section 7)
     - ECO stage of 99df824 on clean12's pass 2 database, six threads
     - ECO to the final report; slack, electrical and clocks; clock tree check 2.632 ns, 0.451 ns
     - -0.225 (sign-off, slow)
     - -1.11 (sign-off, slow)
     - +0.041 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - fix4 (clean12.rst, section 9)
     - the stage of 99df824 on fix3's database, four threads
     - ECO to the final report; slack, electrical and clocks; clock tree check 2.631 ns, 0.450 ns
     - -0.118 (sign-off, slow)
     - -0.58 (sign-off, slow)
     - +0.047 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - fix5 (clean12.rst, section 9)
     - the stage with a 0.2 ns setup margin (1bbe550, not on the main line) on fix4's database
     - ECO to the final report; slack, electrical and clocks
     - -0.151 (sign-off, slow)
     - -0.665 (sign-off, slow)
     - +0.048 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - dup1
     - 0cad493 (regressor index copy) from an empty build folder, eight threads; make signoff from
       global routing on with b6f9d3e and 1bbe550
     - routed base; slack, electrical and clocks on it; clock tree check 2.643 ns, 0.574 ns
     - -2.004 (sign-off, slow)
     - -247.4 (sign-off, slow)
     - -0.024 (sign-off, fast)
     - 0
     - 0 (router)
     - not read
   * - dup1 (ECO pass 1)
     - the ECO stage of 1bbe550 (fanout fix and 0.2 ns margin) on dup1's base, eight threads
     - ECO to the final report; slack, electrical and clocks; clock tree check 2.671 ns, 0.479 ns
     - -0.839 (sign-off, slow)
     - -3.72 (sign-off, slow)
     - +0.025 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - fix6 (skew1.rst)
     - a first version of the useful skew step (failing paths only, not committed) on fix4's
       database
     - ECO to the final report; slack, electrical and clocks; clock tree check 2.632 ns, 0.451 ns
     - -0.069 (sign-off, slow)
     - -0.332 (sign-off, slow)
     - +0.048 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - fix7 (skew1.rst)
     - the useful skew step of a773614 on fix6's database
     - ECO to the final report; slack, electrical and clocks; clock tree check 2.631 ns, 0.450 ns
     - +0.030 (sign-off, slow)
     - 0
     - +0.048 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - clean13 (ECO pass 1)
     - make signoff NUM_CORES=8 from a clean clone, 1f30dbe (regressor index copy, useful skew,
       four passes); base identical to dup1's
     - first ECO pass; slack, electrical and clocks; clock tree check 2.677 ns, 0.480 ns
     - -0.769 (sign-off, slow)
     - -6.84 (sign-off, slow)
     - +0.030 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - fix7 (whole sign-off, skew1.rst section 4)
     - the whole sign-off run on fix7's database and GDS, six jobs
     - SIGNOFF FAIL: 21 checks pass (drc 8,964 s, LVS); equiv failed on a stale synthesized netlist
       and passes alone on clean12's; record fails on wire length and slack
     - +0.030 (sign-off, slow)
     - 0
     - +0.048 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - bench2
     - 49661a4, the bench check at four jobs; the stat_resend_removed patch on copies of d11c946
       and 49661a4
     - bench check OPEN, 14 of 16 items (d11c946: 9 of 15); with the patch FAIL, 11 of 16 items
       (d11c946: OPEN, 9 of 15)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - clean14 (routed base)
     - make signoff NUM_CORES=8 from a clean clone of d11c946 (RTL and flow of 1f30dbe)
     - routed base; slack, electrical and clocks; 486 slew and 184 capacitance pins at slow
     - -2.004 (sign-off, slow)
     - -247.4 (sign-off, slow)
     - -0.024 (sign-off, fast)
     - 0
     - 0 (router)
     - not read
   * - clean14 (ECO passes 1 to 3)
     - the same build; pass 3 resumed from a clone of 698a9ee over the same build folder
     - passes 1 to 3, each judged by slack, electrical and clocks; 24, 4 and 3 slew pins at slow
     - -0.769, -0.414, -0.316 (sign-off, slow)
     - -6.84, -2.32, -1.75 (sign-off, slow)
     - +0.030, +0.033, +0.045 (sign-off, fast)
     - not read
     - 0 (router)
     - not read
   * - clean14 (ECO pass 4, whole sign-off)
     - the same build
     - GDS, views, whole sign-off (SIGNOFF FAIL, 20 checks pass, drc and LVS among them; electrical
       fails on 3 slew pins); own checks pass, clock tree 2.687 ns and 0.493 ns
     - -0.342 (sign-off, slow)
     - -1.92 (sign-off, slow)
     - +0.045 (sign-off, fast)
     - not read
     - 0 (drc check passes)
     - 1,518,000
   * - precision2
     - e7044de and the commit after it; model/precision.py over the 144-case grid, six processes
     - model study: with scaled bursts and every entry from E0 4^s, 0 of 105 cases over 2% under
       ideal exponents and 0 of 105 (largest 1.7%) with error feedback in fixed Q3.13 formats; the
       datapath is unchanged
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - precision2, trial 7 again
     - 698a9ee with runs/precision2_trial7.patch; the generator, the grid at four processes, and
       CP-SAT at three workers
     - model study: the same ROM (430 words, 193 cycles an update, 35,203 a burst) and 0 of 105
       cases over 2%, largest 0.6%, no rescue; no placement at 174 cycles in 900 s or at 186 in
       600 s without the register limits
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - mend1
     - runs/mend1_model.patch and runs/mend1_rtl.patch; generator, case run, grid at four
       processes, bench (lock, design, bench), make synth, CP-SAT
     - model and RTL study: constants 1.5, 2, 2 give 0 of 105 grid cases over 2% (largest 0.3%),
       commit_alt 27 of 464; trial RTL matches the model on every bench run; with dual issue 177
       cycles an update proved infeasible, best placement 211 cycles with register limits
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 1,171,516 (synthesis, without buffers)
   * - mend2
     - 75ef90e (second placement), d82624f (first), c6ccd20, 9125a53 and 75ef90e (bench);
       generator, CP-SAT, bench (lock, design, bench), make place at eight threads
     - update placed at 177 cycles with a second read port and sixteen lane registers; bench
       matches the model, FIGURE burst_cycles 32,009, decisions run fails on low_ratio (13.4%);
       detailed placement, first -2.08 ns, then -0.665 ns with the slicer's point registered
     - -0.665 (placement parasitics, 80 endpoints)
     - -11.30
     - not timed
     - not routed
     - not routed
     - 1,237,820 (synthesis, without buffers)
   * - mend3
     - 19bb9db (studies), 65889d6 (wider formats, then withdrawn); model/sweep.py and
       model/sensitivity.py at six to fourteen processes, runs/mend3_gain_tracker.patch,
       runs/mend3_formats.patch, make cases, bench (lock, design, bench), make place of 65889d6 at
       eight threads
     - sweep 36 of 169 judged bursts over 2%; gain tracker 35; weights Q4.12 and A3's decision part
       Q2.14 27 and low_ratio 0%, but 4 of 320 on a second grid where the present datapath misses
       none, so withdrawn; ideal 16-, 20- and 24-bit mantissas 10, 1 and 0 of 169; new held_out
       case 5.6%
     - -0.804 (65889d6, placement parasitics, 64 endpoints)
     - -19.43
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - fp6
     - 21a1d96 from an empty build folder, make route at eight threads (lane channel at 52%)
     - global routing, stopped after over 200 extra iterations with 3,228 gcells congested
     - -0.67 (detailed placement)
     - -11.30
     - not read
     - 3,228 gcells
     - not routed
     - 2,139,269
   * - fp6
     - 462f082's floorplan (lane channel at 68%) on 21a1d96's synthesis, make route at four threads;
       two trials with a blockage over the south channel, one stopped at DPL-0036
     - global routing, then detailed routing
     - -0.49 (detailed placement), -0.11 (global routing)
     - -18.55, -2.48
     - not read
     - 0
     - detailed routing of the trial lost with its machine (7,295 violations after its second
       iteration)
     - 2,272,792 (global routing)
   * - clean15
     - 462f082 from a clean clone, make signoff at eight threads
     - detailed routing, lost with its machine
     - -0.11 (global routing)
     - -2.48
     - not read
     - 0
     - not routed
     - 2,272,792 (global routing)
   * - clean16 (routed base)
     - make signoff NUM_CORES=12 from a clean clone of 1d6316d (RTL and flow of 462f082)
     - routed base; slack, electrical and clocks; 18 slew and 19 capacitance pins at slow
     - -0.34 (flow report), -0.957 (sign-off, slow)
     - -1.69 (flow report), -26.78 (sign-off, slow)
     - -0.047 (sign-off, fast)
     - 0
     - 0 (router)
     - 2,272,792 (global routing)
   * - clean16 (ECO passes 1 to 3)
     - the same build
     - passes 1 to 3, each judged by slack, electrical and clocks; 2, 1 and 1 slew pins at slow
     - -0.050, +0.005, +0.005 (sign-off, slow)
     - -0.050, 0, 0 (sign-off, slow)
     - +0.032, +0.026, +0.040 (sign-off, worst corner)
     - not read
     - 0 (router)
     - not read
   * - clean16 (ECO pass 4, whole sign-off)
     - the same build; the pending list of a2925fe and afdbc43 laid into the clone during the build
     - GDS, views, whole sign-off (SIGNOFF FAIL, 20 checks pass, drc and LVS among them; size fails
       at 94,147 cells; electrical open on 1 slew pin); own checks pass but the clock tree, insertion
       2.807 ns (limit 2.7 ns), skew 0.514 ns
     - +0.005 (sign-off, slow)
     - 0 (sign-off, slow)
     - +0.040 (sign-off, worst corner)
     - not read
     - 0 (drc check passes)
     - 1,708,400 (sign-off figure)
   * - mend4
     - 36edcf9 (bench with the two_path case), runs/mend4_model.patch on it; model/sweep.py at eight
       to twelve processes, make microcode and make cases on the patched model, signoff run
       --only lock,design,bench of 36edcf9
     - model only: 12 of 169 judged bursts over 2% against 36, 0 with a clean reference; 0% in
       low_ratio, held_out and two_path; with the write a cycle later (runs/mend4_write_stage.patch)
       the update placed at 184 cycles, none at 183 in 900 s; bench of the present RTL 14 of 16,
       decisions failing on the three
     - not synthesized
     - not synthesized
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - clk1
     - 51eccf4's flow on clean16's placed database (RTL of 1d6316d), tree stage to GDS and make eco
       at ten threads
     - four ECO passes; target 2.249 ns (586 stages); insertion 2.599 ns routed base, 2.604, 2.603
       and 2.603 ns after passes 1, 2 and 4, skew 0.522 ns; pass 1 no pin over a limit, setup -0.051 ns
       over 3 endpoints, hold +0.034 ns (sign-off)
     - -0.33 (flow, routed base), +0.011 (sign-off, pass 4)
     - -2.40 (flow, routed base), 0 (sign-off, pass 4)
     - +0.042 (sign-off, pass 4)
     - 0
     - 0 (router)
     - not read
