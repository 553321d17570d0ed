=================================
Nance-DFE interface specification
=================================

1 Design
========

The block ``nance_dfe`` has three interfaces and two clocks. Samples enter on
the west edge as a 64-bit valid/ready stream in the core clock domain
(``clk``). Decisions leave on the east edge as a 16-bit valid/ready stream in
the same domain. Configuration and status are reached over a 32-bit APB3 slave
on the north edge in the APB clock domain (``pclk``), which is asynchronous to
``clk``.

Configuration written over APB is kept in held registers and reaches the core
only on a write to COMMIT, which sends the whole set across the clock
boundary. Status counters live in the core and are copied to the APB side
whenever they change. The recursion, the number formats and the update
schedule are defined in the Nance-DFE datapath specification and are not
repeated here.

2 Ports
=======

Every output of the block is driven directly by a flop, and every input is
captured by a flop after at most a few gates, so the port budgets do not
depend on the core's logic. The budget is the time left inside the block
after the external delay and the setup uncertainty, at the slow corner.

The core-clock ports are listed in the following table. Reset values are those
seen while ``rst_n`` is low.

=================  ===  =====  =====  ======  ========  ==========================================
Port               Dir  Width  Clock  Reset   External  Description
                                              delay
=================  ===  =====  =====  ======  ========  ==========================================
``clk``            in   1      ``-``  ``-``   ``-``     Core clock, 7.5 ns
``rst_n``          in   1      async  ``-``   ``-``     Core reset, active low (section 3.2)
``smp_valid``      in   1      clk    ``-``   3.0 ns    Sample word valid
``smp_ready``      out  1      clk    0       3.0 ns    Sample word accepted when valid is 1
``smp_data``       in   64     clk    ``-``   3.0 ns    ``{Q1, I1, Q0, I0}``, Q1.15 each
``smp_carrier``    in   2      clk    ``-``   3.0 ns    Carrier tag
``smp_slot``       in   3      clk    ``-``   3.0 ns    Slot tag
``smp_first``      in   1      clk    ``-``   3.0 ns    First word of a burst
``smp_last``       in   1      clk    ``-``   3.0 ns    Last word of a burst
``dec_valid``      out  1      clk    0       3.75 ns   Decision valid
``dec_ready``      in   1      clk    ``-``   3.75 ns   Decision accepted when valid is 1
``dec_data``       out  16     clk    0       3.75 ns   ``{slot, carrier, reliability, symbol}``
``dec_first``      out  1      clk    0       3.75 ns   First decision of a burst
``dec_last``       out  1      clk    0       3.75 ns   Last decision of a burst
=================  ===  =====  =====  ======  ========  ==========================================

In ``smp_data``, ``I0`` is bits 15 to 0 and ``Q0`` bits 31 to 16 of the
earlier T/2 sample r(2n), and ``I1`` is bits 47 to 32 and ``Q1`` bits 63 to 48
of the later sample r(2n+1). In ``dec_data``, the symbol is bits 2 to 0, the
reliability bits 10 to 3, the carrier bits 12 to 11 and the slot bits 15 to 13.

The APB ports are listed in the following table. Reset values are those seen
while ``presetn`` is low.

=================  ===  =====  =====  ======  ========  ==========================================
Port               Dir  Width  Clock  Reset   External  Description
                                              delay
=================  ===  =====  =====  ======  ========  ==========================================
``pclk``           in   1      ``-``  ``-``   ``-``     APB clock, 25 ns
``presetn``        in   1      async  ``-``   ``-``     APB reset, active low (section 3.2)
``apb_psel``       in   1      pclk   ``-``   12.5 ns   Select
``apb_penable``    in   1      pclk   ``-``   12.5 ns   Access phase
``apb_pwrite``     in   1      pclk   ``-``   12.5 ns   1 for a write
``apb_paddr``      in   12     pclk   ``-``   12.5 ns   Byte address
``apb_pwdata``     in   32     pclk   ``-``   12.5 ns   Write data
``apb_prdata``     out  32     pclk   0       12.5 ns   Read data
``apb_pready``     out  1      pclk   0       12.5 ns   Transfer completes in this cycle
``apb_pslverr``    out  1      pclk   0       12.5 ns   Error response, valid with ``apb_pready``
=================  ===  =====  =====  ======  ========  ==========================================

The scan ports are listed in the following table. In functional mode
``scan_en`` and ``scan_mode`` must be 0. In test, ``scan_mode`` is set at least five cycles
of each clock before the first shift and held until the test ends, because
the implementation times it as a five-cycle path. The RTL ties ``scan_out``
low and leaves ``scan_in`` unused, and the flow connects both to the scan
chains.

=================  ===  =====  ==========================================================
Port               Dir  Width  Description
=================  ===  =====  ==========================================================
``scan_en``        in   1      Shift enable, also the test enable of every clock gate
``scan_mode``      in   1      Scan mode, passes both raw resets to the flops
``scan_in``        in   8      Chain inputs, seven chains on ``clk`` and one on ``pclk``
``scan_out``       out  8      Chain outputs
=================  ===  =====  ==========================================================

The internal budgets that follow from these delays are given in the next
table.

=============================  ==================  =================================
Interface                      Budget inside       Arrangement
=============================  ==================  =================================
Sample inputs                  4.275 ns            Captured in the input register
``smp_ready``                  4.275 ns            Flop to pin
``dec_ready``                  3.525 ns            Skid-buffer control, two gates
Decision outputs               3.525 ns            Flop to pin
APB inputs to flops            11.75 ns            Decode and register select
APB outputs                    11.75 ns            Flop to pin
=============================  ==================  =================================

There is no combinational path from an input port to an output port.
``smp_ready`` does not depend on the current cycle's ``smp_valid``, and the
APB response is prepared in the setup phase and shown from a flop in the
access phase.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` runs at 133 MHz and ``pclk`` at 40 MHz, with no phase relation. Both
clocks must run whenever either reset is asserted, because each reset is
cleared partly by the other domain (section 3.3). The control signals that
cross between the domains are listed in the following table. Each passes
through its own two-flop synchronizer, and the only data that crosses is the
configuration set and the status counters, each held stable by its request
(section 7).

=====================  ============  =====================================================
Signal                 Direction     Meaning
=====================  ============  =====================================================
core alive             clk to pclk   0 from ``rst_n`` falling until the core left reset
set loaded             clk to pclk   The core holds a configuration set (STATE bit 2)
APB alive              pclk to clk   0 from ``presetn`` falling until the APB side left reset
request, acknowledge   both ways     One pair for configuration and one for status
=====================  ============  =====================================================

3.2 Reset behaviour
-------------------

Both resets are asserted asynchronously and released synchronously, each
through its own two-flop reset synchronizer. Logic in a domain leaves reset
on the second rising edge of its clock after the reset pin rises. In scan
mode the raw reset pins drive the flops directly.

While ``rst_n`` is low, and until the core has left reset, ``smp_ready`` and
``dec_valid`` are 0 and no sample or decision is transferred. ``smp_ready``
rises on the first rising edge of ``clk`` after the core has left reset. While
``presetn`` is low, and until the APB side has left reset, ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0, so no APB transfer completes. A
master must ignore ``apb_pready`` during an APB reset.

The effect of each reset alone is given in the following table.

==========================  ==============================================  ==============================================
Item                        ``rst_n`` alone                                 ``presetn`` alone
==========================  ==============================================  ==============================================
Sample input                Burst in progress and both buffers discarded    No effect
Processing                  Stopped, decisions in flight discarded          No effect
Decision stream             Ends without ``dec_last``                       No effect
Core configuration          Cleared, the core waits for a set               Kept in force
Held registers              No effect                                       Return to reset values
Committed set (APB side)    Kept, sent again after the core leaves reset    Forgotten, no resend until the next COMMIT
Config transfer in flight   Abandoned, then resent after release            Either completes or is lost, never mixed
Status counters             Cleared to 0 and sent once after release        Kept in the core, sent again after release
Status registers            Keep their values until the core sends 0        Read 0 until the core has sent them again
                            after release
APB transfers               Complete as normal (section 7.4)                Not accepted during reset
==========================  ==============================================  ==============================================

When both resets are asserted together, or overlap, the block returns to its
power-up state. The APB side holds no committed set, the core holds no
configuration and processes no burst until the first COMMIT, and the status
counters are 0.

After a core reset alone, the rest of a burst that was cut by the reset is
discarded by the input, because its words carry no ``smp_first``. The next
burst is taken whole, and its first decision carries ``dec_first``, even when
its carrier and slot tags match the cut burst.

3.3 Minimum reset lengths
-------------------------

Each reset is asserted at once in its own domain, but it must be held low
long enough for the other domain to see it and to finish the handshakes that
it cuts. A change that crosses into a domain is acted on at most three periods
of that domain's clock after it occurs (one period to the first sampling edge
that cannot go metastable, and the two flops of the synchronizer). With
Tp = 25 ns for ``pclk`` and Tc = 7.5 ns for ``clk``, the contributions are
given in the following table.

=====================================================  ===========  ================
Requirement                                            Reset        Time after fall
=====================================================  ===========  ================
APB side sees the core in reset, drops its request     ``rst_n``    3 Tp = 75 ns
APB side sees the status request fall, drops its ack   ``rst_n``    3 Tp = 75 ns
Core sees the configuration request fall, drops ack    ``presetn``  3 Tc = 22.5 ns
Core sees the APB side in reset                        ``presetn``  3 Tc = 22.5 ns
=====================================================  ===========  ================

For ``rst_n``, both handshake signals must be low before the core's own
synchronizers leave reset, or the core would take a cut request for a new one.
The reset is therefore held for 75 ns plus one ``pclk`` period of margin. For
``presetn``, the APB side leaves reset at least one ``pclk`` period after the
pin rises, which already covers 22.5 ns, and the minimum is set at two
``pclk`` periods so that the reset synchronizer sees a clean pulse. The
minimum lengths are given in the following table. Both figures of a reset
apply at once, so ``rst_n`` must be low for at least 105 ns and ``presetn``
for at least 52.5 ns.

=============  ================  ===============  ============
Reset          ``pclk`` cycles   ``clk`` cycles   Minimum time
=============  ================  ===============  ============
``rst_n``      4 (100 ns)        14 (105 ns)      105 ns
``presetn``    2 (50 ns)         7 (52.5 ns)      52.5 ns
=============  ================  ===============  ============

A shorter ``rst_n`` pulse still resets the core, but the APB side can then
miss it and leave the core without a configuration, or a status update can be
lost. A shorter ``presetn`` pulse is not guaranteed to reset the APB side
cleanly.

4 Sample stream
===============

4.1 Transfers
-------------

A word is transferred in a ``clk`` cycle in which ``smp_valid`` and
``smp_ready`` are both 1. The tags and flags are sampled with the word. The
input takes at most one word every 4 cycles, because the derotator shares
its multipliers between the four components of a word. After each transfer
``smp_ready`` is 0 for exactly 3 cycles, and then stays 1 until the next
transfer as long as a buffer is available. ``smp_valid`` may stay low for any
time inside a burst.

4.2 Burst framing
-----------------

A burst is 156 words, word n being symbol period n, from a word with
``smp_first`` to a word with ``smp_last``. Every word of a burst carries the
carrier and slot tags of its first word. Carriers must not be interleaved. A
burst is kept and processed only when all the following hold:

* its first word has ``smp_first`` 1;
* no later word before its last has ``smp_first`` 1;
* every word carries the first word's tags;
* ``smp_last`` is 1 on word 155 and on no earlier word.

Otherwise the burst is dropped, with no decisions, and DROPS is incremented
once. The drop takes effect at the word that breaks the rule, as set out in
the following table.

=========================================  ==========================================================
Word received                              Result
=========================================  ==========================================================
``smp_first`` outside a burst              Starts a burst
``smp_first`` inside a burst               Drops the burst in progress, starts a new one with this word
Tag differs from the first word            Drops the burst, discards words until the next ``smp_first``
``smp_last`` before word 155               Drops the burst (also for a one-word burst)
Word 155 without ``smp_last``              Drops the burst, discards words until the next ``smp_first``
No ``smp_first`` outside a burst           Discarded, not counted
=========================================  ==========================================================

A word with both ``smp_first`` and ``smp_last`` that arrives inside a burst
ends two bursts, and DROPS is incremented twice.

4.3 Derotation and the burst buffers
------------------------------------

Each word is derotated as it enters, and the buffers hold the derotated
samples. Sample k = 2n + i of word n (i = 0 for the earlier sample) is
multiplied by exp(-j 3πk/16), with k counted from word 0 of the burst, so the
two samples of a word are 3π/16 apart. The phase table and the rounding are
defined in the Nance-DFE datapath specification, section 6.1.

Two burst buffers of 256 words are used in turn. One fills while the other
holds a complete burst for the core. A burst takes a buffer at its first word
and returns it at once when it is dropped. A complete burst is handed to the
core when its last word has been written, and the core frees the buffer when
it has read the burst. Each buffer is a single-port memory that is either
written by the input or read by the core, never both, so no access can
collide there.

When a first word arrives while both buffers are in use, it waits with
``smp_ready`` low until the core frees one. After the last word of a complete
burst, ``smp_ready`` is low for 9 cycles while that burst is written and handed
over, even when the other buffer is free.

4.4 Stall bound
---------------

A burst's processing time P runs from the transfer of its last word, or from
the transfer of the previous burst's ``dec_last`` if that is later, to the
transfer of its own ``dec_last``, with ``dec_ready`` held high. P is 32,006
cycles for a burst that finds the core idle and 32,009 cycles for a burst that
follows another without a gap (Nance-DFE datapath specification, section 8.7).
F is the fill time of a burst at the full input rate, 624 cycles for 156 words
at 4 cycles each.

With four carriers aligned to a timeslot, the first two bursts fill the two
buffers and the third and fourth wait, each for the buffer that the core frees
as it finishes reading a burst. At the full input rate the third burst's first
word is accepted 31,357 cycles after it is offered, and the fourth burst's
first word 31,389 cycles after it is offered. The channelizer must hold a
waiting burst for that long. The fourth burst's last ``dec_last`` comes 51,731
cycles after the end of its timeslot, 76,923 cycles of the 7.5 ns clock (576.9 us). Four aligned carriers
therefore overrun the timeslot while P exceeds 14,500 cycles.

5 Decision stream
=================

A decision is transferred in a ``clk`` cycle in which ``dec_valid`` and
``dec_ready`` are both 1. Each complete burst gives 116 decisions in
transmission order, symbols 3 to 60 and then 87 to 144. ``dec_first`` is 1 on
the first and ``dec_last`` on the last, and the slot and carrier fields carry
the burst's tags. Decisions of successive bursts leave in the order in which
the bursts completed.

``dec_valid`` stays 1 until its decision is transferred, and ``dec_data``,
``dec_first`` and ``dec_last`` do not change while ``dec_valid`` is 1 and
``dec_ready`` is 0. ``dec_first`` and ``dec_last`` are 0 while ``dec_valid``
is 0. ``dec_ready`` may be held low for any time. The output
holds two decisions in a skid buffer. While it has no room the core keeps
computing and holds its decisions in bank B, and once every decision of the
burst is computed the core waits until the output has room for each of the
rest. No decision is lost,
repeated or reordered by back-pressure, and the decisions themselves do not
depend on the timing of ``dec_ready``. A burst's processing time P is
measured with ``dec_ready`` held high, and grows by the cycles in which the
core waits for room.

A core reset ends the stream at once. ``dec_valid`` falls with ``rst_n``,
without a transfer and without ``dec_last``, and the decisions held in the
output and in the core are lost. An APB reset has no effect on the stream.

6 Register interface
====================

6.1 Transfers
-------------

The slave follows APB3 with ``apb_pready`` and ``apb_pslverr``. Address bits 1
and 0 are ignored. Reads and writes complete with no wait state, that is in
the access phase that follows the setup phase, with two exceptions. A write to
COMMIT waits while a configuration transfer is in flight (section 7.2). A
transfer whose setup phase begins before the APB side has left reset is held
with ``apb_pready`` low until it has, and then completes as normal.
``apb_prdata`` is valid with ``apb_pready`` on reads and is 0 on writes.
Reads return the register as it was at the end of the setup phase. A write
takes effect at the end of the cycle before the one in which ``apb_pready``
is 1, so the next transfer already sees it.

``apb_pslverr`` is 1 on the following accesses, and is 0 on all others:

* a read or write of an unmapped address (0x02C to 0xFFC), which reads 0;
* a write to a read-only register, which has no effect;
* a read of COMMIT, which reads 0.

6.2 Register map
----------------

The registers are given in the following table. Unused bits read 0 and
ignore writes.

=======  ========  ======  ================  ==========================================================
Address  Name      Access  Reset             Fields
=======  ========  ======  ================  ==========================================================
0x000    ID        RO      0x4E44_0100       [31:0] block identifier
0x004    LAMBDA    RW      0x0000_FAE1       [15:0] forgetting factor, unsigned Q0.16
0x008    ENERGY    RW      0x001B_8000       [15:0] initial energy mantissa, [21:16] exponent
0x00C    TRAIN0    RW      0x0000_0000       [29:0] training symbols 0 to 9
0x010    TRAIN1    RW      0x0000_0000       [29:0] training symbols 10 to 19
0x014    TRAIN2    RW      0x0000_0000       [17:0] training symbols 20 to 25
0x018    COMMIT    WO      ``-``             Any write sends LAMBDA, ENERGY and TRAIN0 to TRAIN2 as one set
0x01C    STATE     RO      0x0000_0001       [0] core in reset, [1] set pending, [2] set loaded in the core
0x020    BURSTS    RO      0x0000_0000       [15:0] bursts whose last decision has been transferred
0x024    RESCUES   RO      0x0000_0000       [15:0] divisor rescues
0x028    DROPS     RO      0x0000_0000       [15:0] dropped bursts
=======  ========  ======  ================  ==========================================================

Training symbol k of TRAIN0 to TRAIN2 is held in bits 3k+2 to 3k of its
register, counting k from 0 within the register, and is a 3-bit 8PSK symbol
coded as in the decisions. The ENERGY format is defined in the Nance-DFE
datapath specification, section 1, and its reset value stands for 2^-6.

The three counters wrap from 0xFFFF to 0. They are cleared by a core reset and
count from then on. A burst counts in BURSTS when its ``dec_last`` decision is
transferred, in DROPS when it is dropped (section 4.2), and RESCUES counts
each rescue of the recursion.

6.3 STATE
---------

The STATE bits are defined in the following table.

===  ===============  =====================================================================
Bit  Name             1 when
===  ===============  =====================================================================
0    core in reset    The APB side has not yet seen the core out of reset
1    set pending      A committed set, or its automatic resend, has not yet reached the core
2    set loaded       The core holds a configuration set received since its last reset
===  ===============  =====================================================================

Bits 0 and 2 are the core's state seen through a synchronizer, so they lag
the core by up to 3 ``pclk`` cycles. After ``presetn`` is released they read
1 and 0 until the synchronizers have sampled the core, which also takes up to
3 ``pclk`` cycles. The first transfer after the APB side leaves reset reads
STATE as 0x1 and BURSTS, RESCUES and DROPS as 0. Bit 1 is set by a COMMIT
write, and when the APB side sees a core reset while it holds a committed set,
and is cleared when the core acknowledges the set.

7 Configuration and status transfers
====================================

7.1 Held registers and COMMIT
-----------------------------

LAMBDA, ENERGY and TRAIN0 to TRAIN2 are held registers. They change only on
APB writes, and a write to them never reaches the core by itself, so they may
be written at any time, also during a burst or during a transfer, without
wait states. A write to COMMIT copies all five into the committed set on the
APB side and sends that set to the core as one transfer. The core loads the
whole set into its shadow registers in one ``clk`` cycle.

The core takes the set from its shadow at the start of each burst's
processing and uses it for the whole burst. When the core is idle, a burst's
processing starts, and takes the set that the core then holds, 9 ``clk``
cycles after the transfer of its last word. A set that reaches the core while
a burst is processed applies from the next burst. A burst is not processed
while the core holds no set, so after power-up the samples wait in the
buffers, and then at ``smp_ready``, until the first COMMIT has reached the
core.

7.2 COMMIT during a transfer
----------------------------

A configuration transfer is in flight from the cycle in which the APB side
raises its request until it has seen the core's acknowledge fall again. A
write to COMMIT in that time is held with ``apb_pready`` low until the
transfer ends, and then completes and starts its own transfer. The wait is at
most 10 ``pclk`` cycles. Reads and writes of other registers never wait.

The committed set changes only when a COMMIT completes, and a COMMIT
completes only when no transfer is in flight, so the set is stable from each
request until its acknowledge. When an automatic resend and a COMMIT would
start in the same cycle, the COMMIT's set is sent and the resend is dropped,
because the newer set replaces it.

7.3 Latency
-----------

The latencies that a testbench can rely on are given in the following table.
They hold when neither reset is asserted.

=======================================================  ====================
Event                                                    Bound
=======================================================  ====================
COMMIT completes to core holding the set                 3 ``pclk`` cycles
COMMIT completes to STATE bit 1 clear                    6 ``pclk`` cycles
Counter event in the core to the register showing it     16 ``pclk`` cycles
``rst_n`` released to STATE bit 0 clear                  4 ``pclk`` cycles
``rst_n`` released to STATE bit 1 clear                  11 ``pclk`` cycles
``rst_n`` released to the resent set loaded in the core  8 ``pclk`` cycles
``rst_n`` released to the status registers reading 0     6 ``pclk`` cycles
``presetn`` released to the status registers restored    16 ``pclk`` cycles
=======================================================  ====================

A drop is counted in the core 2 ``clk`` cycles after the transfer of the word
that causes it, the second count of a double drop one cycle later, and a burst
1 cycle after the transfer of its ``dec_last``.

7.4 Transfers and resets
------------------------

During a core reset the APB side stays in service. Writes complete without
wait states once STATE bit 0 reads 1, and a COMMIT then updates the committed
set and leaves STATE bit 1 set. When the core leaves reset, the APB side sends
the committed set, whether it came from a COMMIT during the reset or from
before it, and the core processes no burst until that set has arrived. A core
reset during a transfer abandons it, and the set is sent again after the
release. When no COMMIT has been made since the last APB reset, nothing is
sent and the core waits for one.

An APB reset during a configuration transfer cuts the request. The core then
either takes the whole committed set or keeps the set it held, and never
takes part of a set, because the committed set has no reset and is not
written during the cut. An APB reset clears the record of a committed set, so
a core reset that follows an APB reset leaves the core waiting for a COMMIT.

Status is sent by the core whenever a counter changes, once after the core
leaves reset, and once after the APB side leaves reset. The status data sent
is held stable from each request until its acknowledge, including across a
core reset, and the three counters are loaded into the registers in one
``pclk`` cycle, so a read of one register never sees part of an update.

8 Shared resources and ordering
===============================

Wherever two requests can meet on one address or resource, the outcome is
given in the following table.

===============================================  =============================================================
Requests that meet                               Outcome
===============================================  =============================================================
Input write and core read on a burst buffer      Cannot meet, a buffer is either filling or held for the core
Burst completes and core frees the other buffer  Both take effect in the same cycle, order free
New burst while both buffers are in use          Waits with ``smp_ready`` low, no word is lost (section 4.4)
Read and write of one bank word in one cycle     Never issued, the update schedule excludes it
Home and network read of one bank in one cycle   Home read on port A, network read on port B
Network read with a push on bank B               Push on port A, network read on port B
One bank word read by a home and a network read  One read on port A, its data serves both
``smp_first`` inside a burst                     Burst in progress dropped, new burst started
APB write to a held register during a burst      No effect on the burst or the core until COMMIT
COMMIT during a burst's processing               The burst keeps its set, the new set applies from the next
COMMIT during a configuration transfer           Wait states until the transfer ends, then a new transfer
COMMIT during a core reset                       Completes, set sent after the core leaves reset
COMMIT and automatic resend in one cycle         One transfer, of the COMMIT's set
Two counter events in one cycle                  Both counted
Counter event during a status transfer           Sent in the next status transfer
Configuration and status transfers together      Independent, order free
Status update and a read of a status register    The read returns all old or all new values of that register
``dec_ready`` low for any time                   Decisions held in bank B, nothing lost or reordered
Core reset during a decision transfer            ``dec_valid`` falls at once, no transfer in that cycle
===============================================  =============================================================

The core may push a decision into the output only in a cycle in which the
output signals room. Room stays signalled from the cycle in which it rises
until the core pushes, so a push decided some cycles ahead is accepted as
long as no other push comes between.
