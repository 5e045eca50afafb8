LUBIN-NLEC interface
====================

This document gives what is seen at the ports and registers of
``lubin_nlec``, and the outcome wherever two requests can meet on one
address or resource. The data path and its arithmetic are in the
specification (LUBIN-NLEC specification).

Ports
-----

=================  =====  =====  ======  ===========================================================
port               dir    width  edge    description
=================  =====  =====  ======  ===========================================================
``clk``            in     1      south   core clock, 1.0625 GHz
``rst_n``          in     1      south   core reset, active low, asynchronous to ``clk``
``pclk``           in     1      south   APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1      south   APB reset, active low, asynchronous to ``pclk``
``ref_valid``      in     1      west    reference strobe, once a slot
``ref_i``          in     16     west    reference I, s16
``ref_q``          in     16     west    reference Q, s16
``rx_valid``       in     1      east    receive strobe, once a slot
``rx_i``           in     16     east    receive I, s16
``rx_q``           in     16     east    receive Q, s16
``clean_valid``    out    1      east    cleaned receive strobe, once a slot
``clean_i``        out    16     east    cleaned receive I, s16
``clean_q``        out    16     east    cleaned receive Q, s16
``psel``           in     1      south   APB select
``penable``        in     1      south   APB enable
``pwrite``         in     1      south   APB write
``paddr``          in     12     south   APB byte address
``pwdata``         in     32     south   APB write data
``pstrb``          in     4      south   APB write strobes
``pprot``          in     3      south   APB protection, ignored
``prdata``         out    32     south   APB read data
``pready``         out    1      south   APB ready
``pslverr``        out    1      south   APB error
``scan_en``        in     1      south   scan enable, 0 in func
``test_mode``      in     1      south   test mode, 0 in func
``scan_in``        in     4      south   scan chain inputs
``scan_out``       out    4      south   scan chain outputs, zero while ``scan_en`` is low
=================  =====  =====  ======  ===========================================================

Input and output budgets, counted from the mean clock arrival at the port
registers: receive and clean 612 ps (east), reference 376 ps (west), APB
5 ns on ``pclk`` (south). Test ports are timed only in shift mode, at 5 ns.

Sample ports
------------

``rx_valid`` and ``ref_valid`` come once every five cycles, in the same
cycle. The strobe and data are sampled on the rising edge of ``clk``. The
sequencer starts on the first ``rx_valid`` after the memory sweep, and the
strobe rules (missing, extra, resync) are those of the specification's
frame sequencer section. Nothing is accepted while the core is in reset or
sweeping.

``clean_valid`` is high for one cycle per clean sample, every five cycles
while frames are processed, and ``clean_i`` and ``clean_q`` carry the
sample in that cycle. They change only in cycles with ``clean_valid`` high
and hold their value in between. All three are zero after a core reset
until the first clean sample. Clean sample s + 63 appears exactly 460
cycles after the strobe cycle of every receive sample s taken with
``rx_valid``, pauses of the stream included: the sequencer stops only after
five frames in a row without ``rx_valid``, the last of which carries the
clean sample of the last received sample.

APB
---

The slave follows APB4 with zero wait states for registers on the APB side
and for the errors that it finds at once (address, access kind,
``STATUS.core_ready`` low). A core register access waits while the request
crosses the bridge: four wait states with both clocks running, and five
when it is set up in the first cycle after ``presetn`` rises. The request
synchronizer can add one ``clk`` cycle in silicon (Bridge handshake), which
costs at most one more wait state, so a core access takes at most five wait
states, and six in that first cycle. ``pprot`` is ignored. ``pslverr`` and
``prdata`` are zero except in the cycle in which ``pready`` completes an
access; ``prdata`` is also zero on an error and on a write.

``pready`` is low outside access phases and while the APB side is in reset,
so the first access after ``presetn`` rises waits and is then served. An
access set up right after the first ``pclk`` edge that sees ``presetn``
high gets one wait state more than otherwise (one for an APB-side register,
five for a core register), and one set up two edges later none more.
Because ``presetn`` is synchronized, the slave can still complete an access
in the two or three ``pclk`` edges after ``presetn`` falls, when the master
may already have dropped it. After ``rst_n`` falls alone, ``STATUS`` can
still read 1 for about two ``pclk`` edges, until the reset synchronizer
passes the fall to the APB side; a core access set up in that time ends
with ``pslverr``, after one wait state when it is set up right after the
fall.

An access ends with ``pslverr`` high and changes nothing when:

* the address is not in the map below, or ``paddr[1:0]`` is not zero;
* a write goes to a read-only register;
* a write has ``pstrb`` other than ``4'b1111`` (sub-word writes are not
  supported; ``pstrb`` is ignored on reads);
* it goes to a core register while the core is in reset or sweeping
  (``STATUS.core_ready`` low), or it was waiting on the core when ``rst_n``
  was asserted.

Register map
------------

=======================  ========  ====  =======  ==============================================================
address                  name      side  access   fields (reset value)
=======================  ========  ====  =======  ==============================================================
0x000                    ID        APB   RO       31:0 0x4C4E4543
0x004                    STATUS    APB   RO       0 core_ready (0): core out of reset and sweep done
0x010                    CTRL      core  RW       0 adapt_en (0), 1 cancel_en (0)
0x014                    BAND_EN   core  RW       15:0 band enables (0xFFFF)
0x018                    ERRORS    core  RW1C     0 rx_missing, 1 rx_extra, 2 ref_missing, 3 ref_extra,
                                                  4 resync (all 0)
0x01C                    CLIP      core  RO/RW1C  15:0 count (0), RO; 16 clip (0), RW1C; from release 1.2
0x040 + 4b (b = 0..15)   STEP      core  RW       15:0 step of band b (0)
0x080 + 4b (b = 0..15)   DELAY     core  RW       4:0 bulk delay of band b (0); a value over 28 is stored as 28
0x400 + 4(8b + 2k + τ)   WEIGHT    core  RO       15:0 I, 31:16 Q of the weight of band b, tap k, term τ
                                                  (τ = 0 term 3, 1 term 5); k = 3 reads zero
=======================  ========  ====  =======  ==============================================================

Unused bits read as zero and are ignored on writes. CTRL, BAND_EN, STEP and
DELAY are staged: a write reaches the kernel at the next lane-pass start as
the specification's configuration take-up section says, and a read returns
the staged value. ERRORS bits are set by the frame unit and cleared by
writing 1. An event sets its bit at the third rising ``clk`` edge after the
cycle in which the event is at the port (for ``resync``, the strobe cycle of
slot 11 of the frame that stops the sequencer), and a clear performed at
that edge leaves the bit set. STATUS reads 1 from the first access after
``presetn`` rises alone while the core runs.

CLIP (release 1.2) tells the firmware that the cleaned receive output
saturates, which it reads as a diverging kernel or a receive level beyond
range. A clean sample is clipped when the output quantization of
``clean_i`` or ``clean_q`` saturates, that is, when ``rnd(A, 2)`` does not
fit 16 bits (the specification's synthesis section). Each clipped sample
sets ``clip`` and adds one to ``count``, which stops at 0xFFFF. The sample
is counted at the ``clk`` edge at which its ``clean_valid`` rises. A write
with bit 16 set clears both fields, and a write with bit 16 clear changes
nothing and ends without an error. CLIP is status and is not staged, so a
read returns the live value. ``rst_n`` clears it and ``presetn`` does not.
In releases 1.0 and 1.1 the address 0x01C is not mapped.

Concurrent requests
-------------------

=====================================================  ==================================================================
requests that meet                                     outcome
=====================================================  ==================================================================
two register-file writes to one entry in a cycle       cannot happen: entries are allocated by a fixed table, and an
                                                       assertion holds it
register-file write and read of one entry in a cycle   the read takes the old value; only the entry's last read may
                                                       meet its next write
history read and a queued write on one bank            the read goes first and the write waits in the bank's queue
history read of a word whose write is still queued     cannot happen by the schedule; an assertion holds it
history write queue full                               cannot happen (depth five); an assertion holds it
weight write-back and read of one word in a cycle      the read returns the old value
lane weight read and APB weight read on one bank       the lane goes first; the APB read takes the next free read cycle,
                                                       within 16 cycles
APB weight read while the weight is being adapted      the order is free: the read returns the value before or after the
                                                       current frame's update of that word
configuration write during a lane pass                 applies from the next lane pass, whole frames only
two writes to one configuration register before a      the later one applies
lane-pass start
ERRORS clear and a new error event in one cycle        the new event sets its bit: a clear performed at the ``clk`` edge at
                                                       which the event sets it (Register map) leaves the bit set
CLIP clear and a clipped sample at one ``clk`` edge      the sample wins: ``clip`` is 1 and ``count`` is 1 (release 1.2)
CLIP count at 0xFFFF and another clipped sample        ``count`` stays 0xFFFF (release 1.2)
APB access to a core register during the core's        ends with ``pslverr`` at once; nothing is written
reset or sweep
``rst_n`` asserted while an access waits on the core   the access ends with ``pslverr`` once the reset reaches the APB
                                                       side; a write may or may not have been performed, and the core
                                                       reset clears it anyway
``presetn`` asserted while an access waits on the      the APB side drops the access; the core half of the bridge is
core                                                   reset and a write that it had not yet performed is dropped; a
                                                       performed write stays
access starting in the first cycle after ``presetn``   waits (``pready`` low) and is then served
rises
access starting in the first cycle after the sweep     is served
ends (``core_ready`` high)
``rx_valid`` during the core's reset or sweep          ignored, no error bit
=====================================================  ==================================================================

Bridge handshake
----------------

The bridge is a four-phase level handshake. The request is the live APB
access (``psel`` and ``penable`` high, ``pready`` not yet given) to a core
register, with its address and data held stable by the APB protocol. The
core side synchronizes the request, performs the access once, and raises the
acknowledge with the read data held stable. The access completes when the
synchronized acknowledge rises. The request then falls, the core lowers the
acknowledge, and the next core access waits until the synchronized
acknowledge is low again. Each half of the bridge is held in reset by its
own domain's reset and by the other domain's raw reset synchronized into
its clock.

With both clocks running and the previous acknowledge already low, the
APB half registers an access at the ``pclk`` edge that ends its setup phase
and the request at the next ``pclk`` edge (P2). A core register takes a
write at the fourth rising ``clk`` edge after P2, and a read returns the
value that the register holds after that same edge. In silicon the
request synchronizer can add one ``clk`` cycle to this; in a simulation
with fixed clock phases the edge is exact, which the CLIP tests of release
1.2 use to place a clear at the edge of a clipped sample.

A core access set up right after another core access completes may find
the previous acknowledge still high. The ``clk`` edge at which the core
performs it is then free within the access; the design completes it after
four wait states as well.
