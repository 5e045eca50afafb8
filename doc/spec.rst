LUBIN-NLEC specification
========================

LUBIN-NLEC is the sub-band nonlinear echo canceller of a full-duplex cable
node. The node SoC carries four of them, one per RF port, and a separate
block removes the linear echo. The canceller takes the downstream reference
and the receive signal, both 16-bit I/Q at 212.5 MS/s (one sample every five
cycles of the 1.0625 GHz core clock), models the third- and fifth-order echo
in 16 sub-bands with normalized-LMS kernels, and returns the cleaned receive
signal at a fixed latency of 460 cycles. An APB4 slave on its own 100 MHz
clock sets step sizes, bulk delays and enables, and reads the weights back.

The block is hardened as one ASAP7 macro, ``lubin_nlec``, of 64,838
standard cells and nine SRAM macros. The ports and registers are specified
in the interface document (LUBIN-NLEC interface), and the design review
findings are kept in the design review table.

Data flow
---------

A frame is 12 input samples, 60 cycles. In every frame each analysis channel
produces 16 band samples, the lanes run every band's kernel and update, and
the synthesis bank emits 12 output samples.

.. code-block:: text

   ref --> basis --> b3, b5 --> analysis (2) --+--> history --> register file --> lanes --> synthesis --> clean
   rx  ---------------------> analysis (1) ---+-- d -------------------------------^
                                              +--> step control (power, reciprocal) -^

====================  ====================  ===================================================  ======  =========  ========  ========
unit                  module                job                                                  cells   registers  area um²  first
                                                                                                                              estimate
====================  ====================  ===================================================  ======  =========  ========  ========
frame unit            ``lubin_frame``       port registers, slot and frame counters, strobe      370     123        57.9      800
                                            rules, memory sweep
basis generator       ``lubin_basis``       b3 = x·|x|², b5 = x·|x|⁴, rounded and saturated      2,824   266        368.4     3,000
analysis b3           ``lubin_analysis``    delay line, 64-tap polyphase sum into 16 values a    4,814   1,258      797.2     3,800
                                            frame
analysis b5           ``lubin_analysis``                                                         4,818   1,258      798.9     3,800
analysis rx           ``lubin_analysis``                                                         4,892   1,258      800.7     3,800
analysis DFT          ``lubin_fft``         shared 16-point radix-4 DFT with the phase rotation  8,645   1,603      1,228.0   5,600
band history          ``lubin_history``     four banks, address generation, write queues,        2,777   1,552      591.4     1,500
                                            crossbar, receive band sets
register file         ``lubin_regfile``     16 x 24 bit, two write ports, one read port a lane   389     384        112.3     1,200
lane 0                ``lubin_lane``        complex multiply, kept weights, weight update        2,789   465        423.3     3,200
lane 1                ``lubin_lane``                                                             2,747   465        420.7     3,200
lane 2                ``lubin_lane``                                                             2,740   465        420.1     3,200
lane 3                ``lubin_lane``                                                             2,790   465        422.4     3,200
weights               ``lubin_weights``     two banks, crossbar to the lanes, write-back,        355     38         46.9      800
                                            read-back
step control          ``lubin_step``        per-band power estimate, reciprocal table, step      2,878   620        445.1     3,500
                                            scaling
scheduler             ``lubin_sched``       frame lead-in, group contexts, the commands of       675     100        81.0      none
                                            every cycle
error unit            ``lubin_error``       filter sum, e = d - ŷ, μe product and its rounding   4,059   203        496.6     none
synthesis             ``lubin_synthesis``   16-point inverse DFT, 64-tap polyphase overlap-add   13,783  4,878      2,466.6   8,000
APB slave             ``lubin_apb``         APB4 protocol                                        154     35         19.2      2,000
bridge                ``lubin_bridge``      four-phase crossing                                  438     86         65.2
configuration         ``lubin_config``      core-side registers                                  1,353   722        263.4
clock gates           ``lubin_clock_gate``  257 ICG cells and the reset ORs of their enables     425     0          83.0
synchronizers         ``lubin_sync``,       data and reset synchronizers                         24      14         4.8
                      ``lubin_reset_sync``
top glue              ``lubin_nlec``,       logic that several units feed                        99      0          15.7
                      ``lubin_front``,
                      ``lubin_kernel``
total                                       standard cells, without the nine macros              64,838  16,258     10,428.9  50,600
====================  ====================  ===================================================  ======  =========  ========  ========

The wrappers, one module each, are ``lubin_hist_ram`` (fakeram7_256x32),
``lubin_tp_ram`` (fakeregfile_64x64, with our own model of its two ports),
``lubin_clock_gate`` (ICGx1), ``lubin_sync`` and ``lubin_reset_sync``. The
front end (``lubin_front``: basis, three analysis channels, DFT) and the
kernel (``lubin_kernel``: history, register file, lanes, weights, step
control and the slot scheduler ``lubin_sched``) group the units for the
floorplan.

The sizes are those of the final synthesis, and ``make unit-sizes``
regenerates them in ``build/sizing/``. The flat netlist names its registers
but not its gates, so the target synthesizes the same RTL with the same
settings again, with every module kept and logic still optimised across the
borders. That run has the same cells, and each of its 64,847 cells pairs with
exactly one cell of the final netlist by its connections. A cell counts with
the unit whose instance holds it, and a memory wrapper with the unit around
it. Synthesis left 3,731 cells in ``lubin_front``, ``lubin_kernel`` and the
top. Of these, 3,632 count with the one unit whose registers feed them (one
cell with the unit it feeds), and 99 that several units feed stay top glue.
The report gives 64,847 cells and 12,951.4 um² because it includes the nine
macros at their Liberty area of 2,522.6 um² (their outline is 2,575 um²). The
flops become scan flops in the layout, which adds 1,185 um² (see Floorplan).

The design is 28% over the first estimate of 50,600 cells. The units that
differ from it by more than 25% or 1,000 cells:

* Synthesis, +5,783. The overlap-add is held in flops, 2 × 26 entries of 40
  bits (2,080) and the 12 finished sums (480), and the inverse DFT keeps
  1,708 more in its band, stage, twiddle and z stores, so 4,878 of its cells
  are registers. The two lanes form eight products of 16 × 10 bits (2,850
  cells, about 356 each), the 26-to-1 read muxes of the overlap store with
  their adders and clamps take 1,450, and the inverse butterfly with its input
  muxes 1,730.
* Analysis DFT, +3,045. The twiddle multiply is split at the middle byte into
  eight products of 17 × 8 bits, which take 2,290 cells with their sums. The
  stage-2 butterfly with its column mux takes 1,490, the stage-1 butterfly
  with its class mux 1,310 and the band quantizer (eight values, two formats)
  930. Of the 1,603 registers, 480 are the sum store (8 × 4 × 15 bits), 374
  the stage-1 results and 216 the twiddled values.
* Analysis channels, +1,014 to +1,092 each. A channel keeps its 16 sums at
  the full 30 bits until the DFT rounds them, 8 pairs × 4 × 30 = 960 of its
  1,258 registers, and the four three-input adders with the 8-to-1 pair mux
  take 1,270 to 1,360 cells. Each of the four sample lanes forms its 16 × 15
  product as two products of 16 × 8 bits, eight in all, about 1,950 cells.
* Band history, +1,277. The registers alone exceed the estimate: the two
  parity sets of receive band samples are 1,024 flops (2 × 16 × 32) and the
  five write-queue slots 495. The banks' address and write-data muxes (468
  cells) sit in the wrappers and count here. The 32-to-1 read mux of the
  receive sets, about 590 cells, was placed in the error unit and counts
  there.
* Error unit, 4,059, and scheduler, 675, which had no estimate. The error unit
  forms μe as two products of 16 × 16 bits (1,130 cells), rounds and clamps μe
  into the four lanes' operand registers (900), sums the six filter terms and
  forms e (1,130), and holds the receive-set read mux (590). The scheduler is
  100 registers of counters and contexts and 575 gates of command decode.
* Register file, -811. It is 384 flops (16 × 24) and five gates. Its four
  8-to-1 read muxes, about 97 cells a lane, were placed in front of the lanes'
  operand registers and count with the lanes, and with them the file is about
  780 cells.
* Weights, -445, and frame unit, -430. The weights are 38 flops, the
  crossbar of the two banks to the lanes and the read-back. The frame unit is
  123 flops of port registers and counters and 247 gates.

Sizing
------

The kernel is built for ``LANES = 4`` and three taps per basis term per
band. ``LANES`` is a parameter of ``lubin_nlec`` and ``lubin_kernel``, but the
kernel stops elaboration for any other value with the error "the slot
schedule supports LANES = 4 only", so four is the only value that builds
(run 001 tried three). The check guards a schedule that is written for four
lanes in two pairs:

* The scheduler has no ``LANES`` parameter. It drives two lane pairs
  (``op_valid[1:0]`` and the other pair commands), band b runs on pair b[1],
  and bands start 4, 4, 4 and 3 cycles apart, so each pair has a filter or
  an update slot in 12 of every 15 cycles and never both in one.
* Lane l serves term l mod 2 of pair l / 2. It reads half l mod 2 of the
  register file and takes half l mod 2 of the weight word, so both terms of a
  tap are formed in the same cycle and written back as one word.
* A band has three load, filter, update and write-back slots. Its samples
  take entries ``(3b + j) mod 8`` of both halves, and each lane keeps six
  weights indexed by ``{b[0], j}``.

Without the check, three lanes would elaborate with lane 2 alone on pair 1.
The term-5 products of every band on pair 1 would never be formed, and the
filter sum and the write-back would read a lane 3 that does not exist.

Four lanes with three taps use 192 of the 240 lane slots of a frame
(16 bands × 2 terms × 3 taps × 2 products against 60 cycles × 4 lanes). The
register file takes two samples a cycle, at most 120 a frame, and three taps
load 96. Five lanes with four taps would need 128, which is why the
requirements' range of 3 to 5 lanes was narrowed to 3 or 4.

Three lanes would carry two taps (``TAPS = LANES - 1``) and use 128 of 180
slots, so the slots suffice but the schedule does not. Three lanes cannot form
two pairs, so at least one lane must form both terms of a tap, in two cycles.
The parts that would change:

=============  ============================================  ==============================================
part           four lanes, three taps (built)                three lanes, two taps
=============  ============================================  ==============================================
lane slots     192 of 240                                    128 of 180
scheduler      two pairs, band b on pair b[1], bands 4, 4,   a pair and a lone lane, a new band spacing,
               4 and 3 cycles apart                          new command windows and slot checks
register file  6 samples a band, entry (3b + j) mod 8,       4 samples a band, a new allocation table and
               lane l reads half l mod 2                     peak, and the lone lane reads both halves
weight banks   word {b[3:1], k}, both terms written back     the lone lane's two updates come in different
               at once, six kept weights a lane              cycles, so a half-word write or a held first
                                                             half, and new kept-weight places
history        3 loads a band in the order 1, 0, 2, queues   2 loads a band in a new order, bulk delay at
               five deep, bulk delay at most 28              most 29, the queue depth derived again
error unit     six-term filter sum                           four-term filter sum
=============  ============================================  ==============================================

Each of these is new design and verification, not a table entry, so three
lanes have not been counted. The rest of this document is written for
``LANES = 4``, three taps.

Number formats and rounding
---------------------------

Every quantization rounds to nearest with ties away from zero and then
saturates. For an integer ``v`` and a shift ``s``:

* ``rnd(v, s)`` is ``sign(v) · floor((|v| + 2^(s-1)) / 2^s)`` for ``s ≥ 1``
  and ``v`` for ``s = 0``.
* ``sat_n(v)`` clamps to the signed range ``[-2^(n-1), 2^(n-1) - 1]`` and
  ``usat_n(v)`` to ``[0, 2^n - 1]``.

A complex value is a pair of integers (I, Q) and every operation on it
applies to both parts. Products and sums between the quantization points
below are exact. The table gives each value's width and the weight of its
least significant bit.

==================  =========  ========  ===========================================
value               width      LSB       quantized by
==================  =========  ========  ===========================================
ref, rx sample x    s16        2^-15     port
m2 = |x|²           u16        2^-15     usat16(rnd(i² + q², 15))
m4 = |x|⁴           u16        2^-15     usat16(rnd(m2 · m2, 15))
b3 = x·|x|²         s16        2^-15     sat16(rnd(x · m2, 15))
b5 = x·|x|⁴         s16        2^-15     sat16(rnd(x · m4, 15))
prototype h         s16        2^-17     table, sum 2^17
polyphase u_r       s20        2^-17     sat20(rnd(Σ h · x, 15))
DFT stage 1 G       s22        2^-17     exact
DFT twiddle T       s22        2^-17     sat22(rnd(G · C, 14))
DFT output Y        s24        2^-17     exact
basis band X        s12        2^-11     sat12(rnd(Y, 6))
receive band d      s16        2^-15     sat16(rnd(Y, 2))
weight w            s16        2^-12     sat16(w + Δ)
filter sum S        s32        2^-23     exact
estimate ŷ          s24        2^-15     rnd(S, 8)
error e             s16        2^-15     sat16(d - ŷ)
power P             u25        2^-22     P + rnd(v - P, 3)
step mantissa M     u16        2^-16     rnd(step · R[i], 16)
scaled error μe     s16        2^-13     sat16(rnd(M · e, E - 4))
update Δ            s17        2^-12     rnd(μe · conj(x), 12)
inverse DFT G'      s18        2^-15     exact
inverse twiddle T'  s18        2^-15     sat18(rnd(G' · conj(C), 14))
inverse output z    s20        2^-15     exact
synthesis g         s16        2^-15     table
overlap product p   s20        2^-17     sat20(rnd(g · z, 13))
overlap sum A       s20        2^-17     sat20(A + p)
clean sample        s16        2^-15     sat16(rnd(A, 2))
==================  =========  ========  ===========================================

Two of these saturations can never act. The polyphase sum is at most
11,461 in magnitude for full-scale input, and a twiddle product is no
larger than its input, so the front end carries the widths that these
bounds give (u 15 bits, G 17, T 18, Y 20) and omits the clamps at 20 and 22
bits. Every other saturation is reached by the saturate case.

The tables (prototype ``h``, synthesis prototype ``g``, twiddles ``C`` and
reciprocal ``R``) are generated by the reference model into
``rtl/lubin_tables_pkg.sv``, and both the model and the RTL read them from
there.

* ``h[n]``, n = 0..63, is a linear-phase lowpass (Kaiser-windowed sinc with
  cutoff 1.15·π/16, β = 3), scaled to a sum of 2^17 and rounded. Of the
  windowed sincs of 64 taps this gives the best round trip of the bank,
  24.7 dB of signal to distortion and aliasing on white noise, against
  12.9 dB at a cutoff of π/16.
* ``g[n]`` is the prototype before rounding, scaled to a sum of 1, times
  ``(12/16) / Σ h²``, where h is that same unrounded prototype of sum 1,
  rounded at 2^-15 (half away from zero). The analysis and synthesis pair
  then has unity gain at a delay of 63 samples. Scaling the rounded ``h``
  instead gives another ``g`` in 38 of the 64 entries.
* ``C_e`` for e = 0..9 is ``(round(2^14 cos(2πe/16)), round(-2^14 sin(2πe/16)))``,
  the twiddle ``W^e`` with ``W = exp(-j2π/16)``.
* ``R[i]`` for i = 0..63 is ``min(65535, round(2^22 / (64 + i)))``.

Basis generator
~~~~~~~~~~~~~~~

For each reference sample x = (i, q): ``m2``, ``b3``, ``m4`` and ``b5`` as in
the table. The receive sample passes through the basis unit unchanged so
that all three channels see their sample in the same cycle.

Analysis
~~~~~~~~

Samples are numbered from 0, the first accepted slot after the sequencer
starts; samples before it are zero. Frame m ends with sample
``N_m = 12m + 11``. For each channel x and frame m:

1. Polyphase sums, r = 0..15:
   ``u_r = sat20(rnd(Σ_{l=0..3} h[r + 16l] · x(N_m - r - 16l), 15))``.
2. Phase rotation. The DFT input is ``v_s = u_r`` with
   ``r = (N_m - s) mod 16``, s = 0..15. Because ``N_m mod 16`` steps through
   11, 7, 3, 15, this is a circular index shift and needs no multiplier.
3. DFT stage 1, for b = 0..3 and k1 = 0..3:
   ``G_b[k1] = Σ_{a=0..3} v_{4a+b} · (-j)^(a·k1)``.
4. Twiddle: ``T_b[k1] = sat22(rnd(G_b[k1] · C_{b·k1}, 14))``, where the complex
   product is ``(Gi·Ci' - Gq·Cq', Gi·Cq' + Gq·Ci')`` for ``C = (Ci', Cq')``,
   each part rounded on its own.
5. DFT stage 2: ``Y[k1 + 4·k2] = Σ_{b=0..3} T_b[k1] · (-j)^(b·k2)``.
6. Band samples: ``X_t[k] = sat12(rnd(Y[k], 6))`` for the basis channels
   (t = 3, 5), ``d[k] = sat16(rnd(Y[k], 2))`` for the receive channel.

Multiplying by ``-j`` maps (i, q) to (q, -i), and by ``j`` maps it to
(-q, i). Together the steps give
``Y[k] = Σ_n h[n] x(N_m - n) W^(k(N_m - n))``, band k demodulated to zero
frequency.

Kernel
~~~~~~

Band b of frame m uses its bulk delay ``D_b`` (0 to 28, see below) and the
three taps k = 0, 1, 2 of each basis term t = 3, 5:

* regressor ``x_{t,k} = X_t[b]`` of frame ``m - D_b - k`` (zero before frame 0);
* filter sum ``S = Σ_{t,k} w_{t,k} · x_{t,k}`` with the weights as left by
  frame m - 1;
* estimate ``ŷ = rnd(S, 8)`` and error ``e = sat16(d[b] - ŷ)``;
* power estimate, from the newest regressor sample of each term,
  ``v = |x_{3,0}|² + |x_{5,0}|²`` and ``P_b ← P_b + rnd(v - P_b, 3)``; the
  value after this step is used by frame m's update of band b;
* reciprocal: ``Q = P_b + 1024``, ``E = floor(log2 Q)`` (10 to 24),
  ``i = (Q >> (E - 6)) mod 64``, ``M = rnd(step_b · R[i], 16)``;
* scaled error ``μe = sat16(rnd(M · e, E - 4))``;
* update, for each t and k:
  ``Δ = rnd(μe · conj(x_{t,k}), 12)``, with
  ``conj`` product ``(μi·xi + μq·xq, μq·xi - μi·xq)``, and
  ``w_{t,k} ← sat16(w_{t,k} + Δ)``.

The floor of 1024 keeps ``Q`` positive on a quiet line, where the basis
terms round to zero; the reciprocal table then saturates at its ends. The
weights change only while adaptation is enabled and band b is enabled. The
value passed to synthesis is ``E_b = e`` when cancellation is enabled and
band b is enabled, else ``E_b = d[b]``. The error, the power estimate and the
update are computed in every case, so that the canceller can adapt while
it does not yet cancel.

``M`` carries ``1/Q``, so one update moves the filter output by about
``3 · step · e`` for the six regressor samples (step in units of 2^-16).
Steps below 0xAAAA converge, and the fastest convergence is near 0x5555.

Synthesis
~~~~~~~~~

For frame m with band values ``E_k``, k = 0..15:

1. Inverse stage 1: ``G'_b[k1] = Σ_{a=0..3} E_{4a+b} · j^(a·k1)``.
2. Inverse twiddle: ``T'_b[k1] = sat18(rnd(G'_b[k1] · conj(C_{b·k1}), 14))``.
3. Inverse stage 2: ``z[k1 + 4·k2] = Σ_{b=0..3} T'_b[k1] · j^(b·k2)``.
4. Overlap-add, n = 0..63, output sample ``t = N_m + n``, with
   ``q = (t - 63) mod 16``: ``p = sat20(rnd(g[n] · z[q], 13))`` and
   ``A(t) ← sat20(A(t) + p)``, each ``A(t)`` starting at zero.
5. After frame m, ``clean(t) = sat16(rnd(A(t), 2))`` for
   t = N_m .. N_m + 11, emitted in that order.

Clean sample t reconstructs receive sample t - 63: the prototype pair delays
the signal by 63 samples. The first clean sample after start is t = 11.

From release 1.2 the bank also flags every clean sample for which
``rnd(A(t), 2)`` of either part does not fit 16 bits, so that ``sat16``
clamps it. The CLIP register counts these samples (see Output clip status).

Frame sequencer and strobes
---------------------------

After the memory sweep the sequencer waits for ``rx_valid``. The cycle in
which it first sees ``rx_valid`` high is slot 0 of frame 0, and from then on
a slot starts every five cycles. Cycle 0 of each slot is its strobe cycle.

* ``rx_valid`` high in a strobe cycle: the receive sample is taken.
* ``rx_valid`` low in a strobe cycle: the slot gets a zero receive sample,
  and the ``rx_missing`` error bit is set.
* ``rx_valid`` high in any other cycle: it is ignored and ``rx_extra`` is set.
* ``ref_valid`` has the same phase as ``rx_valid``: the reference sample is
  taken in the strobe cycle, zero if ``ref_valid`` is low there
  (``ref_missing``), and ``ref_valid`` in other cycles is ignored
  (``ref_extra``).
* Before the sequencer has started, both strobes are ignored and set no bit.

A frame whose 12 strobe cycles all had ``rx_valid`` low (a silent frame)
is processed as usual, with zero receive samples, and the sequencer runs
on. It stops only after the fifth silent frame in a row, which is the frame
that emits the clean sample of the last received sample (the 52 clean
samples after a frame's own twelve come from the next 4 1/3 frames). In
the strobe cycle of slot 11 of that fifth frame it sets ``resync``, and it
then waits for ``rx_valid`` again, accepting it from the cycle in which the
next slot would have started. That ``rx_valid`` starts a new frame,
numbered after the stopped one, so sample numbers, history positions and
the overlap-add carry on as if no cycles had passed. Weights, configuration
and power estimates are kept. A stream that pauses and comes back at
another phase is therefore accepted again after at most six frames, while a
single missing or extra strobe leaves the phase as it was. A count of three
bits holds the silent frames in a row; any frame with ``rx_valid`` in one of
its strobe cycles clears it.

Schedule and latency
--------------------

Times are in core cycles relative to ``T_m``, the strobe cycle of slot 11
of frame m (the cycle in which ``rx_valid`` of sample ``N_m`` is at the port).
Slot j of frame m has its strobe cycle at ``T_m - 55 + 5j``. Frames follow
at 60 cycles, and a resync never brings two ``T`` closer than 60.

======================================================  =====================
step                                                    cycle
======================================================  =====================
sample of slot j in the port registers                  strobe + 1
basis output, delay-line write of slot j                strobe + 5
polyphase word reads, oldest pair first                 T - 25 .. T + 6
band samples of all three channels to the kernel        by T + 40
lane pass L_m, band 0 starts; configuration taken up    T + 48
band b starts (b = 0..15)                               L_m + s_b
band error E_b to synthesis                             by L_m + s_b + 16
clean sample N_m + n at the port (n = 0..11)            T + 145 + 5n
======================================================  =====================

Band starts follow the fixed spacing 4, 4, 4, 3, so
``s_b = 15·floor(b/4) + (0, 4, 8, 11)[b mod 4]``: four bands in each 15
cycles and sixteen in 60, which is where the next frame's lane pass starts.
The polyphase reads start before the frame's last sample arrives, because
the 52 older samples are already in the delay line; this buys 30 cycles over
the plan's reference schedule.

The latency from the strobe cycle of receive sample s to the cycle in which
``clean_valid`` carries clean sample s + 63 is
``145 + 5·63 = 460`` cycles for every receive sample taken with
``rx_valid``, against the limit of 480. It does not depend on when a reset
was released, on strobe errors or on pauses of the stream, because every
step is timed from ``T_m`` and the sequencer runs on through the five
silent frames that carry the last received samples out.

Memories
--------

====================  ===================  ==========================  ==============================================
role                  instances            macro                       organisation
====================  ===================  ==========================  ==============================================
band history          ``u_bank0..3``       fakeram7_256x32             24-bit sample (12-bit I/Q) in bits 23:0,
                      in u_history                                     bits 31:24 written as zero
kernel weights        ``u_bank0..1``       fakeregfile_64x64           two 32-bit weights a word: bits 31:0 term 3,
                      in u_weights                                     bits 63:32 term 5 of the same tap
analysis delay lines  ``u_ram`` in each    fakeregfile_64x64           two 32-bit samples a word, a circular buffer
                      analysis channel                                 of 128 samples
====================  ===================  ==========================  ==============================================

A complex word is ``{q, i}``, with I in the low half.

Delay line. Sample s of a channel lies in word ``(s mod 128) >> 1``, in bits
31:0 for even s and 63:32 for odd s, written with the half-word mask.

History. Sample X_t[b] of frame m has position ``p = m mod 32`` and lies in
bank ``(p + 2τ + b + b[3:2]) mod 4``, word ``{b, τ, p[4:2]}``, where τ = 0
for term 3 and 1 for term 5. A band's six reads then use no bank more than
twice, and the four bands k, k + 4, k + 8, k + 12 that one stage-2 butterfly
emits go to four different banks. The banks are single-port and the
register-file loads follow a fixed schedule, so history writes wait in a
queue per bank that yields to reads. A band loads its taps in the order 1,
0, 2, so that a write still queued when a lane pass starts drains before
band 0 reads it.

Frame m + 1 writes its samples while the late bands of frame m still load,
into the slot that holds frame m - 31. A tap window reaches back
``D_b + TAPS - 1`` frames, so the bulk delay is at most ``31 - TAPS`` (28 at
three taps), and a larger value written to a delay register is stored as 28.
The receive band samples d of frame m are still needed by frame m's last
bands when frame m + 1's DFT writes its own, so they are kept in two sets
selected by frame parity.

Weights. The weight of band b, tap k lies in bank ``b mod 2``, word
``{b[3:1], k}``, terms 3 and 5 side by side. Each word is read once a frame
for the filter; the lane keeps the weight and writes ``w + Δ`` back, so the
update needs no second read. Words with k = 3 are never written and read
as zero.

Sweep. After ``rst_n`` ends the core writes zero to every word of the nine
macros, one word of each a cycle, for 256 cycles. Until the sweep ends the
sample ports accept nothing and core registers answer APB accesses with an
error. The first ``rx_valid`` that the sequencer can take is the one at the
port in the cycle that begins with the 256th rising ``clk`` edge after the
first edge at which ``rst_n`` is high; the two cycles of the reset
synchronizer lie inside these 256.

Register file and lanes
-----------------------

The register file holds the tap windows of the bands in flight, 2 × TAPS =
6 samples a band. A band's samples are loaded two a cycle for three cycles
through the history crossbar, starting at its start cycle. The filter to
update loop, from a band's last filter read to its first update read, is 5
cycles: product, six-term sum with ``e = d - ŷ``, ``μe``, the lane's update
operand. An entry may be rewritten in the cycle of its last read, the read
taking the old value. With these rules the peak occupancy is 16 entries.
The slot schedule, the entry allocation, the peak and the history queue
depth (five) are tabulated in the kernel notes (LUBIN-NLEC kernel).

The register file is built as two halves of eight entries, one for each
basis term, each with one of the two write ports. A lane reads one half, so
its read port is an 8-to-1 mux. A read takes one cycle, from the address
register through that mux to the lane's operand register, with no timing
exception. Each lane is a complex
multiplier of a 16-bit weight or scaled error by a 12-bit sample, with its
operand registers beside it. Filter slots form ``w · x`` and update slots
form ``μe · conj(x)``.

Assertions in the RTL hold that the occupancy never exceeds 16, that no entry
is written while a later read of it is still due, that no history write
queue overflows, that no history read hits a word with a write still queued,
and that no tap window reaches the slot being written.

Configuration take-up
---------------------

Only the lanes and the step control read the configuration (step sizes, bulk
delays, band enables, adaptation and cancellation enables). Writes land in
staged registers. In cycle ``L_m - 1`` the staged values are copied into
the active set, so a write that the core performs at or before the rising
``clk`` edge that begins cycle ``L_m - 1`` applies to every band of frame
m, and one at a later edge to frame m + 1 at the earliest.
Each band latches its values from the active set when it starts, so the
bands of frame m - 1 still in flight after ``L_m`` keep theirs.

Clocks, resets and modes
------------------------

=========  ========  =========  ========  ==================================
clock      port      func       shift     sinks
=========  ========  =========  ========  ==================================
``clk``    ``clk``   0.941 ns   10 ns     all but the APB side
``pclk``   ``pclk``  10 ns      10 ns     APB slave, APB half of the bridge
=========  ========  =========  ========  ==================================

The clocks are asynchronous. No clock is divided: the sample slot and the
frame are enables. Clock gates (``lubin_clock_gate``, test enable on
``scan_en``) sit on register groups that idle: register-file entries, lane
pipelines in idle slots, analysis channels between passes and configuration
registers. Every flop resets synchronously, so each gate's enable is ORed
with its domain's synchronized reset; otherwise a gated group would keep its
old value through reset. The clock tree is built below each gate.

``rst_n`` (core) and ``presetn`` (APB) are active low and synchronized in
their own domain by two flops. Each raw reset is also synchronized into the
other domain, where it holds that domain's half of the bridge in reset.

=============  ================  ============================================================
reset          minimum length    what it does alone
=============  ================  ============================================================
``rst_n``      4 pclk cycles     Resets the whole core: sequencer, pipelines, power estimates,
                                 overlap-add, configuration registers and the core half of
                                 the bridge, then sweeps the macros (weights and histories to
                                 zero). The APB side stays up: ID and STATUS stay readable,
                                 and core registers answer with an error until the sweep ends.
``presetn``    4 pclk cycles     Resets the APB slave and the APB half of the bridge, and
                                 through its synchronizer the core half of the bridge. The
                                 sample path keeps running and keeps its configuration.
=============  ================  ============================================================

Four pclk cycles (40 ns, 43 core cycles) let each reset reach both of its
synchronizers and clear the bridge's handshake on both sides. Both resets
together reset everything. A port accepts nothing while the logic behind it
is in reset: the sample ports wait for the end of the sweep, ``pready`` is
low while the APB side is in reset, and core registers answer with
``pslverr`` while the core is in reset or sweeping.

=======  ===========  =============  ==============================================
mode     ``scan_en``  ``test_mode``  SDC
=======  ===========  =============  ==============================================
func     0            0              functional clocks, port budgets, bridge bounds
shift    1            1              both clocks at 10 ns, scan ports
=======  ===========  =============  ==============================================

Every flop is a scan flop, with four chains (``scan_in[3:0]``,
``scan_out[3:0]``): three on ``clk`` and one on ``pclk``. No chain ends on a
synchronizer's first stage. In ``test_mode`` the reset synchronizers are
bypassed so that the tester drives the resets. In func the scan outputs are
gated by ``scan_en`` and carry zero.

Floorplan
---------

The outline is fixed at RTL freeze: a 3:2 die of 207.36 × 138.24 um, long
side east-west. The plan's estimate of 7,500 um² of cells gave about 170 ×
113 um. The first full synthesis measured 10,429 um² of cells, 11,614 um²
once the flops are scan flops, and the macros take 2,575 um², 14,189 um² in
all. At the required 52% that asks for 27,287 um² of core, a 3:2 core of
about 202 × 135 um. We round the die to whole steps of 0.432 um east-west
(480 steps, 8 sites and 9 M5 tracks each) and 2.16 um north-south (64 steps,
8 rows each). With 2.16 um of margin the core is 203.04 × 133.92 um, 3,760
sites by 496 rows, which puts the cells, scan and macros at 52.2%. The flow
takes the die from its settings, and the floorplan check fails a die that
differs from it. Data enter west and east and meet in the middle.

============================  ==============================  ============  ====================================
macros                        place                           orientation   why
============================  ==============================  ============  ====================================
delay lines b3, b5            north edge, west end            pins east     beside the basis generator
history banks 0..3            north edge, centre,             pins into a   above the register file; the channel
                              two facing pairs                shared        holds the crossbar
                                                              channel
weight banks 0..1             south of the lane cluster,      pins into a   feed the four lanes from below
                              facing pair                     channel
                                                              pointing
                                                              north
receive delay line            north edge, east third,         pins west     beside the receive polyphase
                              clear of the east strip
============================  ==============================  ============  ====================================

The register file sits at the die centre with the four lanes around it, each
lane's operand registers on the side facing it. The DFT sits between the
west channels and the history banks, synthesis sits east next to the output
registers, and the APB slave and bridge sit behind the APB pins in the
south-west. The receive interface leaves 329 ps inside the block at each
end, so the receive ports' first and last registers sit in a strip along
the east edge that holds no macro. Macros carry a halo for the pin channels
and for hold buffers at their inputs.

Power grid: M1 and M2 rails, vertical M5 and horizontal M6 straps at
5.4 um, M7 connections, and an M8 (horizontal) and M9 (vertical) mesh of
2 um straps every 6.4 um that carries the supply and forms the block's
supply pins. The macros' supply pins are M4 stripes across their 8.36 um
width, so each macro has its own dense grid of M5, M6 and M7 straps tied to
those stripes and up to M8. Signals route on M1 to M7. Static drop is held
to 2% per rail at the workload's power, with 1.5 mW for each 256x32 and
2 mW for each 64x64 macro added to their Liberty power. The macros draw
57 of the block's 72 mW, which is why the mesh is dense: with 1.6 um M8 and
M9 straps every 20 um the drop was 6.6% (the run records, runs 007 and
008).

Threshold flavours
------------------

The flow places LVT and SLVT cells, with SLVT held to 35% of the cells,
and bars RVT. The leakage ECO gives back leakage on the routed base
layout by swapping cells for their twins of a higher flavour,
which have the same outline and pins, so that only the implant layers
change. The clock tree and its gates keep their flavour, so the insertion
delay and skew stay as built. Every path keeps 20 ps of setup at SS,
because the base layout has some 70 ps that the design does not need. The
cells' leakage at SS must fall at least 40% below the base layout's. The
macros' views
are typical only and carry the same leakage at every corner, so that
target is set on the cells.

Output clip status
------------------

Release 1.2 adds the CLIP register (LUBIN-NLEC interface, register map), so
that the node's firmware can see the cleaned receive output saturate. The
synthesis bank flags each clamped sample with ``out_clip`` beside
``out_valid``, and the configuration unit counts it at the edge at which the
frame unit raises ``clean_valid``. ``clip`` and the 16-bit ``count`` sit on
the ungated ``clk`` beside ERRORS, and a clearing write that meets a
counted sample at one edge leaves ``clip`` at 1 and ``count`` at 1, as a new
event wins over a clear in ERRORS. The write data crosses the bridge one bit
wider, so no crossing is added. The cleaned output, every other register and
the latency of 460 cycles are unchanged.

The leakage layout is the start, so the change is made as a functional
ECO on its routed database. The frozen sources stay as they are,
and the change is a patch that the build applies to a copy of them. The
patched copy is synthesized again, the registers whose logic cones differ
from the release netlist are listed, and only those cones are built into
the routed database, in free sites beside their loads, with every placed
cell held. Its 20 new flops are scan flops on the shortest chain of their
clock, each clocked from the tree leaf of the nearest flop that shares its
clock gate (or the ungated clock), within the load of the tree's largest
leaf. The release logic that only fed the old next state of a changed
register drives nothing afterwards and is removed. Only the touched nets are
routed again. Every path keeps 15 ps of setup at SS and 5 ps of hold at
FF, and the workload power at TT is at most 71.2 mW.

The layout is proved against a reference made by incremental synthesis, as
an ECO's reference is. It is the release synthesis, every cell and
connection kept, with the cones of the new and changed registers taken from
the synthesis of the patched copy. A fresh synthesis of the whole copy
would build the untouched logic anew, and its step multiplier came out with
other adders than the release's, which a proof register by register cannot
match. The reference is itself proved against the full synthesis of the
patched copy.

The project's own proof of the layout against the patched RTL follows the
same rule. Its hints are the stages of the release synthesis, in which every
register word that holds a new or changed bit is replaced, together with its
logic cone, by the same stage of the patched synthesis. They describe the
logic that the layout keeps, the step multiplier among it, and the changed
logic that the ECO built. The checker believes nothing in its hints, so a
wrong hint can leave a point undecided but cannot make a proof pass.

Internal interfaces
-------------------

The units meet at the interfaces below, so that each can be built and tested
alone. Widths of complex values are per part. All signals are in the
``clk`` domain except where noted, and every pulse is one cycle wide.

Frame unit to front end (``smp_*``): ``smp_valid`` in cycle strobe + 1 of
every slot while the sequencer runs; ``smp_index[3:0]`` (slot 0..11);
``smp_ref_i/q`` and ``smp_rx_i/q`` (s16, zero for a missing strobe).

Frame unit to all units: ``sweep`` (high for the 256 sweep cycles),
``sweep_addr[7:0]``, and ``frame_tick``, a pulse in cycle ``T_m + 1`` of every
frame. Every later step is timed from ``frame_tick`` by counters.

Front end to kernel (``band_*``): ``band_valid``, ``band_chan[1:0]``
(0 term 3, 1 term 5, 2 receive), ``band_k1[1:0]``, and
``band_i[j]``, ``band_q[j]`` for bands ``k1 + 4j``, j = 0..3 (s16; basis values
are s12 sign-extended). Twelve such cycles a frame, all by ``T_m + 40``.

Kernel to configuration: ``take_up`` pulse in cycle ``L_m - 1``; the active
values ``adapt_en``, ``cancel_en``, ``band_en[15:0]``, ``step[16][15:0]``,
``delay[16][4:0]``. Weight read-back: ``wread_req`` (held until
``wread_ack``), ``wread_band[3:0]``, ``wread_tap[1:0]``, ``wread_term``;
``wread_ack`` pulse with ``wread_data[31:0]``, within 16 cycles.

Kernel to synthesis (``err_*``): ``err_valid``, ``err_band[3:0]``,
``err_i/q`` (s16), exactly 16 bands for every ``frame_tick``, in order
0..15, band b not before ``L_m + s_b`` and by ``L_m + s_b + 16``.

Synthesis to frame unit (``out_*``): ``out_valid``, ``out_i/q`` (s16), in cycle
``T_m + 144 + 5n`` for clean sample ``N_m + n``; the frame unit's output
register puts it on the port in the next cycle.

Synthesis to configuration (release 1.2): ``out_clip``, high with
``out_valid`` when that sample was clamped by its output quantization.

Frame unit to configuration: error pulses ``rx_missing``, ``rx_extra``,
``ref_missing``, ``ref_extra``, ``resync``; ``core_ready`` (sweep done).

Bridge to configuration (core side): ``cfg_req`` pulse with ``cfg_write``,
``cfg_weight`` (the WEIGHT window), ``cfg_addr[8:2]`` and ``cfg_wdata[15:0]``
(no core register has more than 16 bits; from release 1.2 ``cfg_wdata[16:0]``,
since CLIP is cleared with bit 16); ``cfg_done`` pulse with
``cfg_rdata[31:0]``, valid in that cycle only, within 20 cycles. The APB half
decodes the address map, so only valid core accesses cross, and the request
fields are captured again on ``clk`` once the synchronized request rises.
