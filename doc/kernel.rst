LUBIN-NLEC kernel
=================

The kernel runs the sub-band NLMS filters of the canceller. It keeps the
band history of both basis terms in four single-port banks, loads each
band's six regressor samples into a small register file, forms the filter
and update products in four lanes, sums the filter products into the error,
scales the error by the step control's mantissa and writes the updated
weights back. Everything is timed from ``frame_tick`` by the slot scheduler.
The arithmetic is that of the specification (LUBIN-NLEC specification,
sections "Kernel" and "Number formats and rounding"); these notes give the
schedule, the storage sizes and how they were derived.

The design point is ``LANES = 4`` with three taps. The slot tables below are
written for two pairs of lanes, and ``lubin_kernel`` stops elaboration for any
other value. A three-lane kernel needs a different band spacing, load pattern
and allocation table, which is a second schedule rather than a table entry,
so we hold ``LANES == 4``.

Units
-----

====================  ===============  ===================================================================
module                instance         contents
====================  ===============  ===================================================================
``lubin_kernel``      ``u_kernel``     the units below, the lane generate loop, the ``LANES`` check
``lubin_sched``       ``u_sched``      frame counter, lead-in to the pass, two group contexts, the
                                       commands of every cycle, the enables each band keeps
``lubin_history``     ``u_history``    banks ``u_bank0..3``, address generation, write queues, load
                                       crossbar, the two parity sets of receive band samples d
``lubin_regfile``     ``u_regfile``    16 entries of 24 bits in two halves, one write port a half,
                                       a read port a lane
``lubin_lane``        ``g_lane[i].``   operand registers, four 16 x 12 products, complex combine,
                      ``u_lane``       the six weights it keeps, w + delta with saturation
``lubin_weights``     ``u_weights``    banks ``u_bank0``, ``u_bank1``, crossbar to the lanes,
                                       write-back, APB read-back
``lubin_step``        ``u_step``       power estimate per band, floor, leading-one detector,
                                       reciprocal table, mantissa M and exponent E
``lubin_error``       ``u_error``      filter sum, e = d - rnd(S, 8), band output, mu*e product and
                                       its rounding on the way to the lanes
``lubin_kernel_pkg``                   band offsets, queue depth, the tap of each load slot and the
                                       register-file entry of each load
====================  ===============  ===================================================================

Band timing
-----------

Band b of frame m starts in cycle ``S = L_m + s_b``. We count every step of
a band in band cycles t = cycle - S. The scheduler registers every command,
so a command that acts in band cycle t is decoded in cycle t - 1.

=======  ===============================================================================
t        step
=======  ===============================================================================
0..2     history reads of load slot j = t, two banks a cycle; the band's enables and
         step are latched in t = 0
1..3     load slot j = t - 1 written to register-file entry (3b + j) mod 8 of both halves;
         weight word of the slot's tap read from bank b mod 2
2        the newest samples (tap 0, slot 1) are on the load ports and enter the step control
2..4     filter slots: lanes 2P and 2P + 1 read slot j = t - 2 and its weight, P = b[1]
3..8     step control: power of the newest samples, P_b, exponent and index, R[i], M
5..7     filter sum, one slot a cycle; e is formed in t = 7
6        d_b selected from the current parity set
8        ``err_valid`` with E_b; the mu*e product is formed
9..11    update slots: the same lanes read slot j = t - 9 and mu*e, rounded on the way
13..15   w + delta of slot j = t - 13 written back, both terms of the tap word at once
=======  ===============================================================================

The load slots read the taps in the order 1, 0, 2. The reason is the write
queue at the start of a pass, given below under "Write queues".

Slot schedule
-------------

Bands start every 4, 4, 4 and 3 cycles, so a 15-cycle group holds four
bands: q0 to q3 at group cycles 0, 4, 8 and 11. The table lists one group;
a prime marks a band of the previous group. F is a filter slot and U an
update slot, both with their load slot j. Bank numbers are weight banks.

=====  ==========  ==========  ============  ===========  ===========  ==========  ======  ======  ============
cycle  history     reg. file   weight        pair 0       pair 1       filter      E_b     mu*e    weight
       reads       writes      reads                                   sum         out             write-back
=====  ==========  ==========  ============  ===========  ===========  ==========  ======  ======  ============
0      q0 j0                                 U q1' j2     F q3' j2     q2' j2              q2'     B0 q0' tap 2
1      q0 j1       q0 j0       B0 q0 tap 1                             q3' j0      q2'
2      q0 j2       q0 j1       B0 q0 tap 0   F q0 j0      U q2' j0     q3' j1                      B1 q1' tap 1
3                  q0 j2       B0 q0 tap 2   F q0 j1      U q2' j1     q3' j2                      B1 q1' tap 0
4      q1 j0                                 F q0 j2      U q2' j2                 q3'     q3'     B1 q1' tap 2
5      q1 j1       q1 j0       B1 q1 tap 1                U q3' j0     q0 j0
6      q1 j2       q1 j1       B1 q1 tap 0   F q1 j0      U q3' j1     q0 j1                       B0 q2' tap 1
7                  q1 j2       B1 q1 tap 2   F q1 j1      U q3' j2     q0 j2                       B0 q2' tap 0
8      q2 j0                                 F q1 j2                               q0      q0      B0 q2' tap 2
9      q2 j1       q2 j0       B0 q2 tap 1   U q0 j0                   q1 j0                       B1 q3' tap 1
10     q2 j2       q2 j1       B0 q2 tap 0   U q0 j1      F q2 j0      q1 j1                       B1 q3' tap 0
11     q3 j0       q2 j2       B0 q2 tap 2   U q0 j2      F q2 j1      q1 j2                       B1 q3' tap 2
12     q3 j1       q3 j0       B1 q3 tap 1                F q2 j2                  q1      q1
13     q3 j2       q3 j1       B1 q3 tap 0   U q1 j0      F q3 j0      q2 j0                       B0 q0 tap 1
14                 q3 j2       B1 q3 tap 2   U q1 j1      F q3 j1      q2 j1                       B0 q0 tap 0
=====  ==========  ==========  ============  ===========  ===========  ==========  ======  ======  ============

Notes on the table:

* The lanes have 60 slots in a group, of which the four bands use 48.
  Pair 0 idles in cycles 1, 5 and 12, pair 1 in cycles 1, 8 and 9.
* A pair never has a filter and an update slot in one cycle. The only
  overlaps of one band's update window with another band's filter window
  are between bands 7 or 8 cycles apart, and these always sit on different
  pairs (b[1] alternates along both chains 0, 2, 4, ... and 1, 3, 5, ...).
  The same holds across a frame boundary and for frames more than 60
  cycles apart, where only the distances grow.
* Each weight bank is read in 6 of 15 cycles and written in 6, never twice
  in one cycle. Read-backs take the other 9 read cycles of their bank.
* The filter sum, E_b and mu*e each serve one band at a time, because bands
  are at least 3 cycles apart and each step is at most 3 cycles long.

Filter-to-update loop
---------------------

The loop from a band's last filter read (t = 4) to its first update read
(t = 9) is the 5 cycles of the plan:

=====  ======================================================================
t      stage
=====  ======================================================================
4      last filter read: register-file mux and weight crossbar into the
       lane's operand registers
5      four products w x, 16 x 12 bits, registered
6      complex combine (w_i x_i - w_q x_q, w_q x_i + w_i x_q), registered
7      six-term sum S = partial sum + two products, e = sat16(d - rnd(S, 8))
8      mu*e product M * e of both parts, registered with E - 4
9      first update read: rnd(M e, E - 4) and sat16 on the way to the
       operand registers, beside the register-file read of x
=====  ======================================================================

The product and the add that follows it are in separate cycles, as the
corner requires. The rounding of mu*e has no stage of its own: it is a
barrel shift, an add and a clamp between the product register and the
lanes' operand registers, and it holds for the three update slots of the
band because the next band's product is registered three cycles later.

We keep the primary plan: the update slots read x again from the register
file. The fallback, in which each lane keeps the samples of its filter
slots, costs 576 flops and is not needed, because every stage of the loop
closes at 941 ps with room (see "Timing").

A lane keeps the weight of each filter slot for its update slot 7 cycles
later. Two bands share a pair in that time, so a lane holds six weights,
indexed by ``{b[0], j}``. Band b uses its places last in band cycle 14, and
band b + 4 writes them again in its own filter slots, in band cycles 17 to 19
of band b.

Register file
-------------

A load writes the term-3 sample through port 0 and the term-5 sample through
port 1, and lane l only ever reads term l mod 2. The file is therefore two
halves of eight entries (entries 0..7 term 3, 8..15 term 5), each with one
write port and two read ports, and each read is an 8-to-1 mux straight into
the lane's operand register. Both halves use the same entry number, so a
pair's two lanes share one address register in the scheduler.

Load slot j of band b goes to entry ``(3b + j) mod 8``. An entry is written
in band cycle 1 + j and read for the last time in band cycle 9 + j. The next
user of an entry is eight allocations later:

=============  =================  ==================================  ==========
allocation     next user          its write against the last read     spare
=============  =================  ==================================  ==========
(b, 0)         (b + 2, 2)         S_b+2 + 3 >= S_b + 10 > S_b + 9     1 cycle
(b, 1)         (b + 3, 0)         S_b+3 + 1 >= S_b + 12 > S_b + 10    2 cycles
(b, 2)         (b + 3, 1)         S_b+3 + 2 >= S_b + 13 > S_b + 11    2 cycles
=============  =================  ==================================  ==========

A frame makes 48 allocations, a multiple of 8, so the table is the same in
every frame and needs no state. The rule that an entry may be rewritten in
the cycle of its last read is allowed for but never used.

Counting an entry as live from its write cycle through its last read cycle,
both included, the occupancy over a group is:

=======================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
group cycle              0   1   2   3   4   5   6   7   8   9   10  11  12  13  14
=======================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
live entries             14  14  16  16  14  14  14  14  12  14  14  14  14  16  16
=======================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The peak is 16, reached in cycles 2, 3, 13 and 14, so every entry is in use.

History
-------

Sample X_t[b] of frame m lies in bank ``(p + 2t + b + b[3:2]) mod 4``, word
``{b, t, p[4:2]}``, with ``p = m mod 32`` and t = 0 for term 3, 1 for
term 5 (LUBIN-NLEC specification, section "Memories"). A load slot reads
both terms of one tap, which lie two banks apart. Over its three slots a
band reads two banks twice (those of taps 0 and 2) and the other two once
(tap 1). Which banks those are depends on ``D_b``.

The crossbar to the register file takes the term-3 sample from the bank of
the load and the term-5 sample from the bank two on, in the cycle after the
read. The receive band samples d are kept in flops, in two sets chosen by
frame parity, 16 words of 32 bits each; a d cycle of the front end writes
four words of one set behind one clock gate.

Write queues
~~~~~~~~~~~~

Each basis cycle of the front end brings one sample for every bank, since
the bands k1 + 4j of a butterfly fall into four different banks. A bank
takes a queued write in any cycle without a read; a write that finds its
queue empty and its bank free goes straight through. The four queues share
the slots and the write pointer, because they fill together, and drain with
a read pointer each.

Depth. The queue of a bank grows by one in each cycle that brings a write
while the bank is read. The worst window is eight back-to-back basis cycles
over group cycles 8 to 15, where bands q2, q3 and the next q0 start at 8,
11 and 15. With delays that make the bank a double bank of q2 and q3 and a
single bank of the next q0, it is read in cycles 9, 10, 12, 13 and 15. Eight
arrivals against three free cycles leave five writes. We checked this
exhaustively over every double or single pattern of the 16 bands and every
window of eight arrivals in T + 8 .. T + 40: the largest queue is five.
Moving the single-bank read to another slot, for each of the four band
positions on its own, does not help either: of those 81 orders 64 give
five and 17 give six. The queues are therefore five deep. The bench's
burst runs with random delays reach five, and with a depth of four the same
run overflows 56 times in 200 frames.

Start of a pass. The basis samples of frame m + 1 may arrive until T + 40,
which is cycle 52 of frame m's pass, and bands 14 and 15 then read a bank up
to four times in cycles 53 to 59. At most one write can still be queued when
frame m + 1's pass starts, and it belongs to the slot that frame m + 1 reads
with ``D_b = 0``. The load order puts the newest tap in slot 1. A bank that
holds band 0's newest word is one of its double banks, read in band cycles 1
and 2 only, so it is free in cycle L_m+1 and the left-over write drains there,
one cycle before band 0 reads it. Bands 1 and later start 4 cycles or more
after L_m+1. With the newest tap in slot 0 the bench's late runs read a queued
word 3 to 7 times in 200 frames, which the history assertion reports.

Frame m + 1 writes slot ``(m + 1) mod 32``, which holds frame m - 31, while
frame m's last bands still load. A tap window reaches back ``D_b + 2 <= 30``
frames, so it never touches that slot.

Weights and read-back
---------------------

Band b's tap k word lies in bank b mod 2, word ``{b[3:1], k}``, with term 3
in bits 31:0 and term 5 in bits 63:32. The word is read once a frame in band
cycle 1 + j; the crossbar passes the bank read in the previous cycle to all
four lanes, and lane l takes the half of its term. The pair writes ``w + Δ``
of both terms in one cycle with the full mask, and only while the band's
adaptation enable, kept from its start, is set.

A read-back request is served in the first cycle in which the lanes do not
read its bank, and ``wread_ack`` follows two cycles later with the registered
half word. The wait is at most 3 cycles, so the acknowledge comes within 5
cycles of the request. Tap 3 words are never written after the sweep and
read as zero. The read-back expects ``wread_req`` to fall in the cycle
after ``wread_ack``, as the configuration unit does.

Step control
------------

==  =======================================================================
t   stage
==  =======================================================================
3   newest samples x_{3,0}, x_{5,0} registered from the load ports
4   ``v = |x_{3,0}|^2 + |x_{5,0}|^2`` (u25), and P_b read from the 16 estimates
5   P_b + rnd(v - P_b, 3) written back and registered
6   Q = P_b + 1024, E from the leading one (10 to 24), i = (Q >> (E - 6)) mod 64
7   R[i] from the table
8   M = rnd(step_b R[i], 16) and E - 4, to the error unit
==  =======================================================================

M and E - 4 arrive in band cycle 8, the cycle in which the mu*e product uses
them, so the step control has no spare stage.

Band output
-----------

E_b is on ``err_*`` with ``err_valid`` in band cycle 8, that is in cycle
``L_m + s_b + 8``, against the deadline of ``L_m + s_b + 16``. Bands leave
in order 0 to 15, 3 or 4 cycles apart. ``err_i`` and ``err_q`` select e or
d_b from their registers by the band's cancellation enable.

Configuration take-up
---------------------

``take_up`` is registered from the lead-in counter and is high in cycle
``L_m - 1 = frame_tick + 46``, the cycle in which the first group context
counts 0. The values a band uses are fixed at its start:

* the adaptation and cancellation enables, ANDed with its band enable, are
  latched in cycle S into one of four places (b mod 4), which band b + 4
  rewrites 15 cycles later, after band b's last write-back is decoded;
* the step is latched in cycle S into one of two places (b mod 2) and used in
  band cycle 7, before band b + 2 (7 or more cycles later) rewrites it;
* the bulk delay is read in the three load cycles. The last of them, band
  15's, is cycle L + 58, before the next take-up in L + 59 at the earliest,
  so this equals a latch at the start.

Clock gates
-----------

Every gate is a ``lubin_clock_gate`` with ``scan_en`` on its test input and
``!rst_n`` ORed into its enable.

============================  =====  ============================================
group                         gates  enable
============================  =====  ============================================
register-file entries         8      the load writes the entry (both halves)
lane operands, products,      4 x 4  the slot or the stage ahead is valid; the
update                               update stage only for update slots
lane kept weights             4 x 6  filter slot of the place
history queue slots           5      an arrival at the write pointer
receive band sets             8      a d cycle of that parity and k1
step control                  24     band start, stage valid, P_b of the band
error unit                    4      d select, filter sum, e, mu*e product
read-back data                1      the read-back data cycle
============================  =====  ============================================

Assertions
----------

=============================  ==================  =================================================
assertion                      unit                holds that
=============================  ==================  =================================================
``a_occupancy``                scheduler           at most 16 register-file entries are live
``a_entry_free``               scheduler           no entry is written while a later read of it is due
``a_pair_alone``               scheduler           a lane pair has one slot a cycle
``a_window_clear``             scheduler           no load reads the slot that the next frame writes
``a_queue_room``               history             no write queue overflows
``a_read_after_write``         history             no read hits a word whose write is queued or
                                                   arriving
=============================  ==================  =================================================

The first two derive the live entries from the group contexts, so they check
the allocation table against the schedule, not against an independent record
of the register file's ports.

Timing
------

Synthesis of the kernel alone, at the slow corner with the flow's libraries
and settings, gives 21,457 cells of which 4,756 are flops and 90 are clock
gates, and meets 941 ps by its layout estimate after trading the spare time
for area.
The same kernel built for 700 ps misses by 2 ps, so every stage has some
240 ps of room at 941 ps before layout. The deepest logic per stage, as the
period at which it would just close in the 700 ps build (ideal clocks,
wires by fan-out, the setup uncertainty and derates included):

==================================================  ==========  =============================
stage                                               closes at   from
==================================================  ==========  =============================
step: P_b + rnd(v - P_b, 3)                         757 ps      ``previous``, ``newest``
step: M = rnd(step R, 16)                           736 ps      ``recip``, the step place
error: M e, 16 x 16                                 729 ps      ``mantissa``, e
step: four squares and their sum                    727 ps      newest samples
lane: 16 x 12 products                              717 ps      operand registers
lane: mu*e rounding into the operand register       702 ps      mu*e product, E - 4
error: six-term sum and e                           698 ps      scheduler's pair select
lane: complex combine                               694 ps      products
load crossbar into a register-file entry            687 ps      crossbar select
lane: w + delta                                     651 ps      combine, kept weights
register-file read into the operand register        574 ps      scheduler's address register
==================================================  ==========  =============================

Cells and flops by unit, each synthesized alone (the kernel as a whole is
about 1,000 cells smaller, without the port buffers):

===============  ======  =====
unit             cells   flops
===============  ======  =====
lane (each)      2,772   465
history          3,314   1,552
register file    883     384
step control     2,956   619
error unit       3,345   203
weights          319     38
scheduler        622     100
===============  ======  =====

The history's flops are mostly the receive band sets (1,024) and the queue
slots (495). The spec's estimate for these units is about 19,800 cells.

Verification
------------

The unit testbench, ``tests/unit/kernel/lubin_kernel_tb.sv``, runs the kernel
with the model's band vectors of a case (``bands.hex``), stages the case's
register writes as the configuration unit does, and checks each E_b against
``bandout.hex`` bit by bit and by its deadline, ``take_up`` in frame_tick + 46,
and the 128 WEIGHT words against ``weights.hex`` at the end. Plusargs choose
the delivery of the band cycles (random, early, late with band 0's group
last, or a burst of the eight basis cycles), frame gaps, read-backs during
the stream, random bulk delays, and a core reset in the middle of a pass
followed by the whole case again. With random delays the band values are
not the model's, and only order, deadlines and the assertions are checked.
Every run starts with the reset and the inputs unknown for two edges, as
the top's reset synchronizer gives them, so the assertions rest until the
reset is known.

``make unit-kernel`` runs eleven lines of plusargs in the simulator and in
Verilator. All 22 runs pass; the least slack to a band deadline is 8 cycles
and the slowest read-back 5 cycles.

The kernel's netlist from the synthesis run above passes four of these
runs (workload, saturate, the reset run and a burst run with random delays)
in the simulator with the kit's cell models, from registers that start at
zero, at one and at random. Verilator is not usable for that netlist with
the kit's cell models: their flops are user primitives, and Verilator
updates a primitive's output at once, so in a shift register the second
flop already takes the first one's new value.

Not covered by the bench: scan, the sweep against a pass in flight (the
frame unit never overlaps them), and ``LANES`` other than 4.
