=====================================================
eco9: the three passes of make eco with the new stage
=====================================================

1 Purpose
=========

Run fp3 reached its figures in six ECO passes with four versions of the stage. This run repeats the
``make eco`` chain of three passes from fp3's routed base, in a worktree of its own, with the
stage as it stood after fp3's fourth pass (capacitance, port and clock root steps), to see whether
the chain alone reaches the same state.

2 What ran
==========

- Pass 1 (flow variant eco_1): commit e1f234c, eight threads, beside fp3's fifth pass and a drc
  run. It held the LOCKED cells as dont_touch and kept the capacitance list by pin; its
  repair_design ran through under the hold. It listed 160 drivers over the capacitance limit and placed 16 port buffers,
  101 detour buffers and 340 drive buffers, routed 1,000 touched nets again and took three antenna
  rounds, 1 h 54 min.
- Passes 2 and 3 (eco_2 and eco): commit 58cc4f5, in which the masters of resized LOCKED cells
  are restored instead (fp3's fifth pass had stopped on RSZ-3006 under the dont_touch hold). The
  script was replaced between the passes, and ``make eco`` was stopped after pass 1 and its
  extraction and the two passes were run with the same make targets (``eco-pass``, the
  extraction and ``do-gds``) at twelve threads. Pass 2: 2 capacitance drivers, 3 port buffers, 5
  detour and 8 drive buffers, 62 min; pass 3: 5 drive buffers, 42 min.
- Neither commit has the 90% capacitance margin or the buf_4 rule of this revision.

The stage's own reading at the start of each pass (routed parasitics of the previous one)::

    eco_1: worst slack max -2.150   tns max -171.071
    eco_2: worst slack max -0.305   tns max -6.238
    eco:   worst slack max -0.147   tns max -0.405

3 Sign-off
==========

Slack, electrical, clocks, LVS, routing, antenna, equivalence and placement, eight jobs::

    setup_slack_ns=-0.068604 hold_slack_ns=0.037352 clock_skew_ns=0.567 port_skew_ns=0.260
    SIGNOFF FAIL nance_dfe (not signed off): 6 passed; failed: slack, electrical

- slack fails on setup at slow: -0.069 ns over 2 of 18,061 endpoints, lane 0's
  ``result_magnitude[4]`` to the regressor's ``ftf_q[0][14]``, the same path family that fp3's
  second pass left; hold +0.037 ns.
- electrical: every item passes (the check failed only on the pending row of that branch, which
  had no miss left under it).
- clocks, LVS, routing, antenna, equivalence and placement pass.
- The clock tree check fails on both: insertion 2.721 ns (limit 2.7 ns) and skew 0.614 ns (limit
  0.6 ns), from bank F's ``A_CLK`` at 2.107 ns to the burst buffer's ``capture1[1]`` at 2.721 ns.
  fp3 read 2.697 ns and 0.596 ns after its fifth pass with the same clock root step, so the
  clock tree's margin over these two limits is smaller than the spread between runs of the stage.
- The slice check reads 0 of 1,130.

4 Conclusion
============

Three passes of the chain reach the electrical limits and come within 0.07 ns of setup, but not
the clock tree limits; fp3's six passes met setup and electrical with skew 4 ps over. The clock
tree needs margin of its own (section 8.2 of the fp3 record: the south spine and the root
buffer belong in the trunk script), and the chain's last pass needs setup margin. The drc,
whole sign-off and own checks but the clock tree and slices were not run on this database.
