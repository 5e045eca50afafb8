LUBIN-NLEC verification
=======================

The RTL is checked against a bit-exact model of the canceller written in
Python (``model/lubin_model.py``). The model follows the specification
(LUBIN-NLEC specification) at every quantization point, with Python
integers throughout, and runs the frame sequencer cycle by cycle, because
the strobe and resync rules depend on the cycle in which each strobe
arrives. Where a unit's output differs from the model's dump, the unit is
wrong unless the model is shown to disagree with the specification.

Model
-----

The model is organised like the hardware:

* ``basis``, ``polyphase``, ``rotation`` and ``dft_stages`` form the front
  end. ``dft_stages`` is shared by the analysis DFT and the inverse DFT, as
  in the specification.
* ``Core.kernel_band`` runs one band of the kernel: filter sum, error,
  power estimate, reciprocal, scaled error and update.
* ``Core.synthesis`` does the inverse DFT and the overlap-add.
* ``sequence`` is the frame sequencer. It turns a port timeline into frames
  of twelve strobes and sets the ERRORS bits.
* ``run`` plays a timeline with its configuration writes and returns the
  frame dumps, the clean samples with their cycles, the WEIGHT registers,
  ERRORS and a count of the values clamped at each quantization point.

Configuration writes are applied per frame. A write listed for frame F is
staged before frame F's lane pass, so it applies to every band of frame F
and later, and two writes to one register for the same frame leave the
later value.

Where the specification leaves a case open, the model reads it as below.

* After the frame that stops the sequencer, its slot 11 runs to its end.
  A strobe in the four cycles after that frame's last strobe cycle counts
  as extra. From the next slot boundary on, ``rx_valid`` starts a new
  frame, and a lone ``ref_valid`` is ignored without an error bit, as
  before the first start.
* The ``resync`` bit is set in the strobe cycle of slot 11 of the fifth
  frame in a row without ``rx_valid``, the frame that stops the sequencer.
* A DELAY write stores ``min(data[4:0], 28)``, so 0x3C reads back as 28
  and 0x25 as 5.

Running it
----------

The targets are in ``model/model.mk``.

==================  ===============================================================
target              what it does
==================  ===============================================================
``model-test``      self-checks of the model (pytest, under a second)
``model-vectors``   rewrites every case under ``tests/cases``
``model-check``     regenerates the cases under ``build/model/cases`` and fails if
                    they differ from the committed ones
``model-figures``   prints the round-trip SNR and the workload's cancellation
==================  ===============================================================

The self-checks cover rounding at ties, the saturation limits, both DFTs
against a direct DFT, a band-centre tone, hand-computed basis and
first-update values, the strobe and resync rules, the DELAY limit, and the
tables package against ``model/tables.py``.

The stimulus is made with Python's ``random()`` and float sums and
products only, so a rerun gives the same vectors on any platform.

Vector files
------------

All files are ``$readmemh`` text, one value a line, lower-case hex with a
fixed width. A complex value is ``{q, i}``. Cycles count from cycle 0 of
stimulus slot 0.

==================  ======  ==================================================================
file                digits  line
==================  ======  ==================================================================
``stim.hex``        19      one 5-cycle slot: ``{ctrl[11:0], ref_i, ref_q, rx_i, rx_q}``;
                            ``ctrl[4:0]`` is ``rx_valid`` in cycles 0 to 4 of the slot,
                            ``ctrl[9:5]`` is ``ref_valid``, and the data is held for the
                            whole slot
``cfg.hex``         16      ``{frame[15:0], addr[15:0], data[31:0]}``, written before the lane
                            pass of ``frame``; frame 0 lines go before the stream
``clean.hex``       16      ``{src_cycle[31:0], clean_q, clean_i}``, where ``src_cycle`` is the
                            strobe cycle of receive sample t - 63, or ``ffffffff`` for t < 63
``outcycle.hex``    8       cycle of ``clean_valid`` for each line of ``clean.hex``
``weights.hex``     8       the 128 WEIGHT registers in address order after the stream
``errors.hex``      8       ERRORS after the stream
``counts.hex``      8       three lines: stim, cfg and clean line counts
``bands.hex``       8       per frame 48 lines: X3[0..15], X5[0..15] (sign-extended), d[0..15]
``bandout.hex``     8       per frame 16 lines: E_b passed to synthesis
``polyphase.hex``   10      per frame 48 lines: u_r, r = 0..15, of b3, b5 and rx (20 bits a part)
``kernel.hex``      8       per frame and band four lines: P (u25), ``{M[15:0], E[7:0]}``, e,
                            μe
``inverse.hex``     10      per frame 16 lines: z[0..15] of the inverse DFT (20 bits a part)
``streams.hex``     24      in a stream set only, ``{stim[31:0], cfg[31:0], clean[31:0]}``,
                            the line counts of one stream
==================  ======  ==================================================================

A stream set (the restarts case) holds streams that the testbench plays
one after another, each from its own core reset. Every file lists the
streams in order. Cycles, frames and ``src_cycle`` count from the start of
each stream, ``weights.hex`` has 128 lines a stream and ``errors.hex`` one,
and ``counts.hex`` gives the totals.

Every case ends with five frames in which no strobe arrives, so the
sequencer stops inside the stimulus. The generator appends six frames and
one slot of empty slots and cuts them after the last strobe. ERRORS and
the number of clean samples then do not depend on how long the testbench
idles afterwards. The five frames are processed with zero samples like any
other, their clean samples are listed, the last of them carries the clean
sample of the last received sample, and they leave ``rx_missing``,
``ref_missing`` and ``resync`` set in every case.

Every clean sample whose receive sample was taken with ``rx_valid`` comes
out 460 cycles after that sample's strobe, in the resync case too, since
the sequencer runs on through five silent frames before it stops.
``outcycle.hex`` gives the due cycle of every clean sample.

Cases
-----

Every case is written by ``model/gen_cases.py`` from ``model/cases.py``.
Unless noted, adaptation and cancellation are on, every band has step
0x4000 and bulk delay 2, and the stream starts at slot 0, cycle 0. Frame
and clean counts include the five final frames without strobes.

=============  ======  =====  ======  ======  =================================================
case           frames  clean  writes  ERRORS  content
=============  ======  =====  ======  ======  =================================================
workload       205     2460   34      0x15    200 frames of echo: reference third- and
                                              fifth-order terms through a 4-tap path 34 samples
                                              late, far end 28 dB below the echo, noise
strobes        69      828    34      0x1f    missing, extra, late and doubled strobes of both
                                              ports at fifteen places; a lone ``ref_valid``
                                              before the start, which begins at slot 2
resync         76      912    34      0x1f    one silent frame that the sequencer runs
                                              through, five pauses of more than five frames
                                              resuming at relative phase 0 to 4, then a
                                              phase jump without a pause, taken after the
                                              fifth silent frame
bulkdelay      77      924    50      0x15    echo 29 frames late, DELAY written as 28, 29, 30,
                                              31, 0xFF and 0x3C, all stored as 28
config         85      1020   54      0x15    CTRL, BAND_EN, STEP and DELAY changes at frames
                                              10 to 70, two frames apart at least, unused
                                              bits set
quiet          45      540    34      0x15    zero reference, white receive; P stays at zero
saturate       85      1020   38      0x15    full-scale corners, large random values and a
                                              weight ramp; steps 0xFFFF except bands 1, 5, 9
                                              and 13; bulk delay 0
short          35      420    34      0x15    30 frames of echo, for the reset, bridge and
                                              phase runs
restarts       476     5712   952     0x15    28 streams of 12 frames of echo with a far end
                                              as loud as the echo, seeds 1100 to 1127. Counts
                                              are totals, and every stream ends with ERRORS
                                              0x15.
=============  ======  =====  ======  ======  =================================================

The restarts case is aimed at the first frame after a reset. That frame
adds its products to the stored sums of samples 11 to 62, which have no
earlier contribution, so the synthesis store's reset value enters them. A
wrong low bit there changes a clean sample only when the sum sits on a
rounding boundary of the clean output, where one LSB more gives another
sample. These are the sums of 4k + 1 at or above zero and of 4k + 2 below
it, so busy data puts a given sum there in about one stream in four.
Streams are therefore taken from consecutive seeds until each part of
samples 15 to 62 has been on a boundary in at least three of them. A seed
that adds nothing to a sum still short of three is skipped (none was), and
the generator fails if 40 streams do not get there. In the first frame the
inverse transform outputs that feed samples 11 to 14 carry only rounding
noise, because the polyphase sums behind them have no samples yet, and
their small taps round it to a sum of zero. No stream puts them on a
boundary.

The model counts the values clamped at each quantization point. Counts are
per part of a complex value.

=============  ==========================================================================
case           points that saturate (count)
=============  ==========================================================================
workload       b3 (8), b5 (8), μe (19)
strobes        b3 (2), b5 (2), μe (29)
resync         μe (139)
bulkdelay      b3 (4), b5 (5), μe (9)
config         b3 (2), b5 (2), μe (32)
quiet          μe (1163)
saturate       m2 (46), m4 (79), b3 (161), b5 (163), X (4), d (8), w (10), e (76),
               μe (896), T' (2), p (8), A (6), clean (192)
short          b3 (1), b5 (1), μe (9)
restarts       b3 (4), b5 (5), μe (3925)
=============  ==========================================================================

Two points never saturate. The polyphase sum is at most
``max_r Σ_l |h[r + 16l]| = 11,461`` per part against a limit of 2^19, and
the DFT twiddle output stays below eight times that against 2^21. Their
saturation logic is therefore checked by no vector.

Figures
-------

==========================================================  ========
figure                                                      value
==========================================================  ========
round trip, cancellation off, white receive                 24.7 dB
round trip on the workload's receive signal                 24.5 dB
workload cancellation, last 20 of 200 frames                20.2 dB
workload cancellation, last 50 of 200 frames                17.0 dB
workload in-band cancellation (d over e), last 20 frames    18.0 dB
least-squares bound of three taps in band, same frames      22.0 dB
==========================================================  ========

The round trip compares clean(t) with rx(t - 63) from frame 8 on. The
cancellation is the receive power over the clean power on the same
samples. The bound is the in-band cancellation of the best fixed weights
per band, fitted to the model's own band samples from frame 40 on.

The NLMS is still converging after 200 frames. At 400 frames it reaches
19.6 dB in band and 22.5 dB at the output, while steps of 0x2000 and
0x1000 do worse in the same time. We take the gap to be the slow mode of
the strongly correlated b3 and b5 regressors rather than misadjustment.
Part of the remaining error is aliasing in the bands, which more taps
reduce only slowly (least squares on an echo-only line gives 23.4 dB with
three taps, 25.9 dB with five and 27.2 dB with eight).

Release 1.2: CLIP
-----------------

The model of release 1.2 is ``eco/clip/model.patch`` on a copy of this
model, which ``make clip-src`` applies and then runs, so that the copy's
cases are written by the patched model. The copy stops if any vector file
of the frozen cases comes out different, so the patch leaves every vector
of releases 1.0 and 1.1 as it was.

A clean sample is clipped when ``rnd(A, 2)`` of its I or its Q part does
not fit 16 bits, which is the value that the "clean" tally point clamps.
The model counts samples, not parts: in the saturate case 192 parts clip in
148 samples. Its CLIP register sets ``clip`` and adds one to ``count`` for
each clipped sample, stops at 0xFFFF, clears on a write with bit 16 and
lets a sample win over a clear at the same edge.

================  ======  ========================================================
file              digits  line
================  ======  ========================================================
``clip.hex``      1       per line of ``clean.hex``, the parts that the output
                          clip clamped (bit 0 I, bit 1 Q)
``clipreg.hex``   8       CLIP after each stream
================  ======  ========================================================

============  ======  ======  ===============  ============================================
case          frames  clean   clipped samples  content
============  ======  ======  ===============  ============================================
saturate      81      972     107              as in release 1.1, clipping from frame 63
clipping      161     1,932   160              the workload's echo with receive bursts of
                                               1 to 12 slots at a full-scale corner about
                                               every four frames, in short runs with idle
                                               stretches of 175 to 465 cycles between
clipstop      5,521   66,252  65,720           every sample clips from frame 45 on
============  ======  ======  ===============  ============================================

No other case clips a sample. A receive signal alone cannot make every
sample clip, since the round trip has a gain of 0.94 to 1.08 and the band
errors saturate at 16 bits. In the clipstop case reference and receive are
sixteen band-centre tones with the phases of a Frank sequence, which have
the same magnitude in every sample: the kernel learns a weak reference for
38 frames, adaptation is then switched off, and from frame 40 the
reference rises to 32,400, so that every band error and every output
sample saturates. The tones are built from square roots only, so the
vectors are the same on every platform. The copy's model tests add the
register rules and check that every flagged part sits at a limit and that
the flags add up to the "clean" tally.

Mutants in the CLIP logic
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's draw on the bench of release 1.2.1 (default seed) put no mutant
in the CLIP flops or their clear. Two fell in the logic that feeds them,
and the apb_reset run caught both: ``u_synthesis.u_clean_clip_q.fits``
stuck at 1, and the reset of ``u_synthesis.out_clip`` inverted. The three
survivors are those of the earlier draws, none in the new logic.

Since the draw missed the flops, 23 mutants of the kinds that sign-off
draws (stuck conditions and values, inverted constants, lost resets, read
bits stuck) were made by hand in ``clip``, ``clip_count`` and the clear, and
the bench ran on each in the simulator. All 23 were caught. Three only by
clip_stop, since they need 32,768 clipped samples or more: a count that
wraps past 0xFFFF, a stop at 0xFFFE, and count bit 15 read as zero. The
rule that a sample wins over a clear at the same edge is caught by the
saturate run's same-edge clears.

The 23 mutants are a make target, ``make clip-mutants``, with their list
in ``tests/cases/clip_mutants``. It plants each mutant in its own copy of the
patched RTL under ``build/clip/mutants`` and runs the 12 bench runs and
clip_stop on it in the simulator, four mutants at a time on one thread each.
A mutant that no run fails, or a run that ends without a verdict, fails the
target. Its first full run took 81 seconds and caught all 23, each by the
same runs as by hand, and wrote them to ``summary.tsv``. ``make
clip-mutants-bad`` plants a change that alters nothing (the operands of the
clear's AND swapped), and the driver fails on it as a survivor, as it must.
Neither target is part of CI.

The new reset checks fail on spoilt RTL: with CLIP also cleared by
``presetn``, the saturate run fails on the read after ``presetn`` (0
against 0x100A0) and the apb_reset run on the clears caught in cycles 4 and
5; with CLIP not cleared by ``rst_n``, the bridge run fails in cycles 1 and
2 (CLIP 0x10001 and 0x10002 after the sweep) and the saturate run in the
first cycle after the sweep.
