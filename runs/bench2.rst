====================================================
bench2: the decision-error limit in runs of its own
====================================================

1 Cause
=======

The testbench counted the 2% decision-error limit of the Nance-DFE datapath specification (section
2.5) into the same error count as every other check, in every run that completed case bursts. The
three-channel recursion misses that limit in 16-bit words (specification, section 2.7), so the
backpressure, core_reset, apb_reset and both reset_sweep runs each ended ``BENCH FAIL`` with one
error, the limit, and stood in signoff/pending on that figure alone. Any other failure in those
runs gave the same verdict under the same row, and the sign-off's bench check stayed OPEN whatever
the reset, status, framing or back-pressure checks found.

The patch of section 3, which stops the core from sending its status again after an APB reset
alone, showed this on commit d11c946. Three runs failed on DROPS, and the check still read::

    OPEN  bench        9 of 15 items passed, 56 s
        fail run/test=apb_reset,seed=1,case=reset: BENCH FAIL, after: ERROR at 245361.811 ns, cycle 32715: DROPS restored after APB reset: register 028 reads 00000000, expected 00000001; ... [open: 54.9% of the decisions differ ...]

2 Change
========

The limit is judged only in the workload run and in a new run, ``+test=decisions +seed=1``
(commit 49661a4). Every other run prints the same figures in a ``NOTE case`` line and does not
count them. The decisions run plays six cases one after another, each from both resets with its
own set and ``dec_ready`` held high, and judges each case alone. A case whose reference cannot be
judged fails the run. It takes about 5 s of the bench's 30 s of simulation.

Two cases were added to model/make_cases.py (commit 8072d32), at the extremes of input level and
initial energy of the specification's precision study. Each has a flat and a three-path burst at
SNR 25 dB. The generator writes the 48 former case files byte for byte as before. The decisions
run gave the following figures for its cases.

==============  ===========================================  ==========  ===============
Case            Bursts played                                RLS errors  Differ from RLS
==============  ===========================================  ==========  ===============
backpressure    burst 1, three-path, SNR 20 dB, -15 dBFS     0 of 116    67.2%
reset           burst 0, flat, SNR 20 dB, -14 dBFS           0 of 116    57.8%
commit          burst 0, flat, SNR 18 dB, -16 dBFS           0 of 116    79.3%
commit_alt      the same samples, LAMBDA 0xF333, 2^-7        0 of 116    75.0%
low_energy      both, -30 dBFS, initial energy 2^-8          0 of 232    82.3%
high_energy     both, -6 dBFS, initial energy 2^-4           0 of 232    25.9%
==============  ===========================================  ==========  ===============

Every decision of the run matched the model word for word, so its six errors are the limit alone.
The five former rows left signoff/pending, and the decisions run took one row with these figures.

3 Results
=========

The bench check (``signoff run signoff/nance_dfe.toml --only bench -j 4``) gave the following
items before and after the change. The mutant is ``tests/cases/stat_resend_removed.patch``
applied to a copy of each revision. The five other runs are registers, drops, rescue, low_level
and commit_race.

==================================  ==================================  ==================================
Item                                d11c946                             49661a4
==================================  ==================================  ==================================
Bench check                         OPEN, 9 of 15 items                 OPEN, 14 of 16 items
workload                            fail, open (overrun, 69.4%)         the same
backpressure                        fail, open (71.3%)                  pass
core_reset                          fail, open (52.3%)                  pass
apb_reset                           fail, open (54.9%)                  pass
reset_sweep, seeds 1 and 2          fail, open (77.2% and 75.0%)        pass
The five other runs                 pass                                pass
decisions                           not present                         fail, open (six cases)
Mutant                              OPEN, 9 of 15 items                 FAIL, 11 of 16 items
Wall time, all runs                 49 s, 25.2 s of simulation          55 s, 29.6 s of simulation
==================================  ==================================  ==================================

With the mutant on 49661a4 the command read::

    FAIL  bench        11 of 16 items passed, 53 s
        fail run/test=apb_reset,seed=1,case=reset: BENCH FAIL, after: ERROR at 245361.811 ns, cycle 32715: DROPS restored after APB reset: register 028 reads 00000000, expected 00000001
        fail run/test=reset_sweep,seed=1,case=commit,case2=commit_alt: BENCH FAIL, after: ERROR at 84736.811 ns, cycle 11298: DROPS after KIND_APB reset at cycle 3: register 028 reads 00000000, expected 00000001
        fail run/test=reset_sweep,seed=2,case=commit,case2=commit_alt: BENCH FAIL, after: ERROR at 84419.311 ns, cycle 11256: DROPS after KIND_APB reset at cycle 3: register 028 reads 00000000, expected 00000002

The registers run passes with the mutant, because it reads the status only before the core would
have sent it again. The figure ``bench_rls_decision_differences`` moved from 243 to 248, since the
command takes it from the first passing run that prints it, which is now backpressure instead of
drops.

4 Not checked
=============

Coverage and mutants are still not judged by the command while the workload and decisions runs
fail, and were not measured again on a copy. Gate-level simulation was not run, so the gatesim row
of signoff/pending still describes the former bench. The decisions run plays one burst of each
former case, so their figures rest on 116 decisions each, and the remaining bursts of those cases
are judged by no run.
