==================================
Nance-DFE verification plan
==================================

1 Testbench
===========

The top-level testbench ``nance_dfe_tb`` instantiates the block once as ``dut`` and reaches it only
through its ports. It is written from the Nance-DFE interface specification and reads its expected
results from the case files of the reference model, so no expectation is taken from the RTL. It is
built by Verilator with ``--binary --timing`` and runs from the project root, once for each entry of
the run list in section 3.

``clk`` runs at the period given by ``+period_ns`` and ``pclk`` at 25 ns, with a phase drawn from the
seed. Every ``pclk`` edge lies 61 ps off the 250 ps grid of the ``clk`` edges and of all reset edges,
so no two clocks or resets change in one time step. The bench samples every port through clocking
blocks just before the edge and drives on the edge with non-blocking assignments, so that no check
depends on the order of processes within a time step.

The bench contains the following parts:

* a sample driver that sends planned bursts word by word, with optional random gaps, holding each
  word until it is accepted;
* a decision monitor that compares every accepted decision with the case's expected stream, word for
  word, including ``dec_first``, ``dec_last`` and the tags;
* a ``dec_ready`` driver that holds the ready high, low, random, or random in phases of 20 to 1,500
  cycles with a duty of 2 to 100%;
* an APB3 master with read, write, polling and error-response tasks;
* reset tasks that assert ``rst_n``, ``presetn`` or both at their minimum lengths, with a skew
  between the two where asked;
* protocol checkers and a watchdog.

A core reset cuts every burst whose samples were taken but whose ``dec_last`` was not yet accepted.
The monitor then drops those bursts from its queue, accepts the decisions that had already left as
a correct prefix, and expects the next decision to carry ``dec_first``.

2 Checks
========

The checks below run in every run. Each rule comes from the Nance-DFE interface specification, in
the section named in the table.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Check
     - Section
   * - ``smp_ready``, ``dec_valid``, ``dec_data`` and the flags are 0 while ``rst_n`` is low and, outside scan mode, on the two ``clk`` edges after its release
     - 3.2
   * - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 while ``presetn`` is low and on the two ``pclk`` edges after its release
     - 3.2
   * - The outputs of each domain clear within 0.1 ns of its reset falling
     - 3.2, 5
   * - ``smp_ready`` is 0 for the 3 cycles after every transfer, and 1 from the fourth cycle while a burst holds a buffer
     - 4.1
   * - Every burst gives 116 decisions, with ``dec_first`` on the first, ``dec_last`` on the last and the burst's tags
     - 5
   * - ``dec_valid`` stays 1, and ``dec_data`` and the flags stay stable, until the decision is accepted
     - 5
   * - Every decision equals the model's, and bursts leave in order
     - 5
   * - No APB access waits, except a COMMIT, which waits at most 10 ``pclk`` cycles
     - 6.1, 7.2
   * - ``apb_prdata`` is 0 on writes, and ``apb_pslverr`` is 1 exactly where stated
     - 6.1
   * - BURSTS and DROPS equal the bench's own counts 16 ``pclk`` cycles after the last event
     - 6.2, 7.3
   * - RESCUES equals the model's count where the case is replayed exactly, and 0 where the model expects none
     - 6.2

The decision-error limit of the Nance-DFE datapath specification (section 2.5) measures the
recursion rather than the ports, so it is judged only in the ``workload`` and ``decisions`` runs.
Over the decisions that a run accepts from the bursts of a case, including those of bursts that a
reset cuts, the bench counts the decisions whose symbol differs from the RLS reference and the
reference decisions whose symbol differs from the transmitted one. A burst that followed the second
set throughout is counted against the reference of that set. The run prints both counts and their
shares in a ``NOTE case`` line for each case. Where the reference's own symbol errors reach the bound
of the datapath specification, the limit is not applied, because the reference is then no fair
measure of the recursion. Every other run prints the same line without counting the limit, so its
verdict rests on the checks of the table above.

A run ends with ``BENCH PASS`` only when no check failed. The watchdog ends a run with
``BENCH FAIL`` when it runs past its cycle budget, and every wait on the streams or on ``apb_pready``
has its own limit.

3 Runs
======

The runs and what each covers are given in the following table. The findings are those of the
Nance-DFE design review record.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Plusargs
     - Coverage
     - Findings
   * - ``+test=workload +case=workload``
     - The case's first timeslot of 576.9 us (76,923 cycles at 7.5 ns), its four carriers offered
       together at the slot boundary, ``dec_ready`` held high. Prints ``burst_cycles``,
       ``carrier_stall_cycles`` and ``rls_decision_differences``, and fails when a burst finishes
       after the end of the slot or when the case exceeds the decision-error limit. Activity for
       power. The run ends with the last decision, so the activity is that of continuous processing
       and overstates the slot average.
     - R1, R6, S2
   * - ``+test=backpressure +seed=1 +case=backpressure``
     - Three bursts with random ``smp_valid`` gaps and phased random ``dec_ready``, a ``dec_ready``
       stall of 3,080 cycles while the parked left half leaves (longer than forward training), and
       one longer than the first burst took and at least 20,500 cycles (longer than a whole burst).
     - S3
   * - ``+test=registers +seed=1``
     - Reset values, access types, unused bits, address bits 1 and 0, every ``apb_pslverr`` case,
       COMMIT latency, COMMIT during a transfer, held-register writes during a transfer, status
       latency, writes and COMMIT during a long core reset, APB reset alone with the status
       registers read as 0 until the core has sent them again, a core reset after an APB reset, and
       both resets alone in scan mode. There the raw reset pins act at once, so ``smp_ready`` rises
       two ``clk`` cycles earlier than after a functional core reset and the first access after an
       APB reset completes without a wait state.
     - R7, S4, S5
   * - ``+test=core_reset +seed=1 +case=reset``
     - Core reset alone while a burst enters as another is processed, and while decisions leave,
       with ``smp_valid`` high and an APB read in the first cycle after release. Status reads 0,
       the committed set is resent, the rest of a cut burst is discarded without a drop, and the
       next burst has the cut burst's tags and starts with ``dec_first``.
     - R6, R7, S4
   * - ``+test=apb_reset +seed=1 +case=reset``
     - APB reset alone during status reads and decision traffic, a write in the first cycle after
       release, status restored, the core's set kept in force, and a core reset after the APB reset
       that leaves the core waiting for a COMMIT.
     - R7
   * - ``+test=reset_sweep +seed=1 +case=commit +case2=commit_alt``
     - Power-up from minimum-length resets. ``rst_n`` alone, ``presetn`` alone and both (together or
       overlapping) at their minimum lengths, in each ``clk`` cycle of a configuration transfer and
       of a status transfer, from a random start, followed by recovery checks. At two offsets an
       APB reset cuts a COMMIT of the second set, and the next burst must use the whole old or the
       whole new set.
     - R7
   * - ``+test=reset_sweep +seed=2 +case=commit +case2=commit_alt``
     - As above with another ``pclk`` phase and other start states.
     - R7
   * - ``+test=drops +seed=1 +case=drop``
     - The model's drop case up to the first good burst after its last drop, then a tag change,
       stray words, a second ``smp_first``, an early ``smp_last``, a one-word burst, word 155
       without ``smp_last`` and a good burst.
     - R6
   * - ``+test=rescue +case=rescue``
     - The model's rescue case (zero run, deep fade, overdriven input), compared word for word,
       with RESCUES checked against the model.
     - R2
   * - ``+test=low_level +case=low_level``
     - Bursts at the lowest stated input level, -30 dBFS.
     - R3
   * - ``+test=commit_race +seed=1 +case=commit +case2=commit_alt``
     - Two sets that differ in LAMBDA and ENERGY. While one burst runs and the next waits in its
       buffer, a COMMIT of the other set lands near the end of the running burst, three times, with
       the delay moved in halving steps towards the point where the waiting burst changes sets.
       The waiting burst must use the new set whole when the set reached the core before the
       running burst's ``dec_last`` left, and otherwise either set whole. A COMMIT during a core
       reset sets the burst after it.
     - S5
   * - ``+test=decisions +seed=1``
     - Nine cases one after another, each from both resets with its own set and with ``dec_ready``
       held high: burst 1 of ``backpressure`` (three-path, -15 dBFS), burst 0 of ``reset``,
       ``commit`` and ``commit_alt`` (flat, -14 and -16 dBFS), both bursts of ``low_energy``
       (-30 dBFS, initial energy 2^-8) and ``high_energy`` (-6 dBFS, 2^-4), each on the flat and
       the three-path channel at SNR 25 dB, and both bursts of ``low_ratio`` (hilly and spread
       channels, -10 dBFS, initial energy 2^-7, a thirteenth of the input power, lambda 0.95,
       SNR 25 dB) and of ``held_out`` (three-path and spread channels, -10 dBFS, initial energy
       2^-7, lambda 0.98, SNR 18 dB, bursts drawn once after the datapath's formats and constants
       were last set) and of ``two_path`` (the two-path channel (0.8+0.3j, 0.4-0.2j) at symbol
       spacing through the pulse (0.12, 0.55, 1, 0.55, 0.12), -10 dBFS, initial energy 0.08 of the
       input power, lambda 0.98, SNR 18 dB). The
       decision-error limit is judged over each case alone, and a case that cannot be judged fails
       the run.
     - S1, P1

Two rules cannot be seen at the ports, and the bench does not reach inside the block: the
decision-loop bound of finding R4 and the rule that no bank word is read in its write cycle. They are
assertions in the RTL, so every run evaluates them and fails on a violation.

The pair control drives the regressor's read port from a copy of its network index register, so
that the placer can put the copy beside the regressor. An assertion in the RTL says that the copy
equals the original while an operation is active; every run evaluates it, and
``scripts/regressor_copy.sh`` (``make regressor-copy``, part of ``make ci``) proves it by temporal
induction on the pair control with every input free, then runs the same proof on a copy of the RTL
whose index steps by two and requires it to fail.

4 Figures
=========

The bench prints the following figures, each on a line of its own.

==============================  ===================================================================
Figure                          Definition
==============================  ===================================================================
``burst_cycles``                Most ``clk`` cycles of any burst from the start of its processing
                                to the transfer of its ``dec_last`` in the workload run. The start
                                is the later of the transfer of the burst's last word and the
                                transfer of the previous burst's ``dec_last``, so the figure
                                includes the hand-over and the previous burst's drain.
``carrier_stall_cycles``        Most cycles that the first word of a burst waited for
                                ``smp_ready`` in the workload run.
``rls_decision_differences``    Decisions whose symbol differs from that of the exact RLS
                                equalizer with the burst's own set, summed over the run. The
                                ``NOTE case`` lines of section 2 give it for each case.
==============================  ===================================================================

5 Test cases
============

The cases are written by the reference model (``model/make_cases.py``) into ``tests/cases``, one set
of files per case, each line one value in hexadecimal for ``$readmemh``, ending with a line of ``f``
digits. The files are given in the following table.

=================  ======  ======================================================================
File               Digits  Content
=================  ======  ======================================================================
``NAME.cfg.hex``   11      APB writes before traffic, {address[11:0], data[31:0]}
``NAME.smp.hex``   20      Sample words: [73] last, [72] first, [71:68] slot, [67:64] carrier,
                           [63:0] ``smp_data``
``NAME.dec.hex``   5       Expected decisions: [17] last, [16] first, [15:0] ``dec_data``
``NAME.rls.hex``   5       Decisions of the exact RLS equalizer, same format
``NAME.sym.hex``   5       Transmitted symbols at the decision positions, same format with the
                           reliability 0 and the symbol in [2:0]
``NAME.stat.hex``  11      Status at the end, {address, value}
=================  ======  ======================================================================

A run without its case's decision or status file fails.

6 Coverage and mutants
======================

The sign-off command judges coverage and mutants only when every run passes with no mutant on, so
neither is judged while the ``workload`` and ``decisions`` runs fail. They were measured once on a copy
of the bench in which the decision-error limit and the timeslot check only print. On that copy the
runs reached 98.1% of the lines (1,953 of 1,990) and 98.3% of the branches (940 of 956). The 16
branches not reached are datapath modes that the present program never issues (``V_MOVE``,
``S_CONJ``, ``S_NEG`` and some regressor modes), so no exclusion is written while the program can
still change.

The same copy caught 29 of 30 drawn mutants and 16 of 20 in control logic. The registers run gained
two checks for it: DROPS read twice right after an APB reset, and ``smp_ready`` and the first APB
access in scan mode after each reset. The survivors are listed in the following table, with the
reason that no test catches them yet.

=======  ===================================  ======================================================
Mutant   Change                               Reason not caught
=======  ===================================  ======================================================
25       Slicer reliability sum off by one    Shows only at an exact step of the reliability scale,
         least significant bit                which no case reaches in a short run
90       Lost reset on a lane flag            The flag loads a signal that is 0 during reset on every
                                              clock edge, so it is clear when reset ends
92       Lane result enable stuck at 1        Not caught and not proven harmless; open
103      Status dirty flag                    Status is resent with the same values and latency, so
                                              the ports cannot show it
110      Reciprocal write to F10              The program never writes a reciprocal to F10
=======  ===================================  ======================================================

``tests/cases/stat_resend_removed.patch`` takes ``~apb_up`` out of the condition that marks the
core's status for sending, so the counters are not sent again after an APB reset alone. Applied to
a copy of the project with ``git apply``, it makes the ``apb_reset`` run and both ``reset_sweep``
runs fail on DROPS read after the APB reset.
