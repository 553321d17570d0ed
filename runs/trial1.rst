==========================================
trial1: first placement of the full RTL
==========================================

1 Purpose
=========

The first placement of the whole RTL at 7.5 ns, taken before the microcode generator had produced its
ROM. A random 420-word ROM of the same width stood in for ``dfe_microcode``, so the cell count and the
paths through the sequencer are estimates. Every other unit was the RTL of this revision. Scan flops,
clock gates, 5% OCV and 225 ps of setup uncertainty were in.

2 Findings
==========

Synthesis first stopped on the microcode ROM, which Yosys inferred as a 28,672-bit memory::

    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The ROM and the small register arrays are meant to be logic, so the limit was raised to 32,768 bits.

The floorplan sized the core at 2129 x 1417 um for 52% utilization, against 1,807 x 1,204 um in the
plan. The placed design held 82,552 cells once ABC's buffers were removed, tie cells included, against
the planned 31,000. The flat netlist names only registers by unit, so the count by unit waits for a
hierarchical synthesis.

Placement at the slow corner missed 7.5 ns by 2.46 ns. The failing endpoints, grouped by unit, were
as follows::

       32   -2.456 u_core.u_scalar -> u_core.u_scalar.g_lane[1]
      837   -2.154 u_core.u_scalar -> u_core.u_scalar
        9   -1.903 u_core.u_scalar -> u_core.u_bank_w
       32   -1.792 u_core.u_lane_1 -> u_core.u_regressor
       40   -0.965 u_core.u_sequencer -> u_core.u_sequencer
       28   -0.791 u_core.u_pair_w -> u_core.u_lane_1
       34   -0.553 u_core.u_pair_k -> u_core.u_lane_2

The scalar unit's normalization and rounding take about 9.5 ns in one stage, and the slicer path from
the filter-output register of lanes 0 and 1 into the feedback line takes about 9.1 ns. Hold at the
slow corner was -0.70 ns on the bank SRAM inputs before any hold repair.

3 Results
=========

The following table gives the figures of this run.

==========================  ===============
Figure                      trial1
==========================  ===============
Cells after ABC buffers     82,552
Core                        2129 x 1417 um
Utilization after repair    62%
WNS at slow, placed         -2.46 ns
TNS at slow, placed         -1,697 ns
signoff --early             PARTIAL, 4 passed
Run time to placement       19 min, 6 threads
==========================  ===============

4 Not checked
=============

The microcode was a stand-in, so no figure of this run is the design's. The clock tree, routing and
the floorplan check were not run.
