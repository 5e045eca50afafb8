Run 046: the three layouts rebuilt on the mended frame sequencer (release 1.3)
===============================================================================

The frame sequencer stopped after the first frame without ``rx_valid`` at a
strobe, so the clean samples of the last 52 received samples left only when
the stream came back, or never. The RTL now runs on through five such
frames (commit 980a7bf). That changes the netlist of every layout, so the
whole chain is rebuilt from the RTL by the flow's own stages: the base
layout, the leakage ECO on it and the CLIP ECO on that. No stage is edited
by hand. Commits 4b154be, c45f003, e72ce02 and ebefabb mend what the
first passes stopped on; each is described below.

Bench before and after
----------------------

With the locked bench and the model's new vectors, on the RTL before the
change (``lubin_frame.sv`` of commit 9a36450, built in Verilator as ``make
bench`` builds it)::

    resync BENCH FAIL (1284 checks failed)
    workload BENCH FAIL (98 checks failed)
    strobes BENCH FAIL (97 checks failed)

The resync run saw clean samples up to 700 cycles after their receive
samples, and the workload run 2,412 of its 2,460 clean samples. After the
change all twelve runs pass (``make bench``), every one that reports it at
460 cycles, and the control unit bench passes its 11 scenarios with latency
460 to 460 and a relock within 364 cycles after a phase jump.

First pass, and what it stopped on
----------------------------------

The first pass built the chain with only the sequencer changed:

* Synthesis gave 64,876 cells. The base layout's own timing read +45.07 ps
  of setup at SS and +7.19 ps of hold at FF.
* The leakage ECO ended at +17.93 ps in its own timing, under its 20 ps
  target. In round 6 (LVT to RVT above 60 ps) two ends,
  ``u_front.u_chan_rx.low[2][22]`` and ``[23]`` from ``word[35]``, fell
  under the target with no swapped cell on or around their paths, and the
  stage stopped there. It now takes such a round back whole (c45f003).
* The CLIP ECO's register comparison stopped with "cones:
  u_kernel.u_step.level[2] is listed as dropped but the patched netlist has
  it". The new release synthesis left out that bit, which has no function,
  and the patched synthesis kept it. The step unit no longer keeps bits 3:0
  of the level, which cannot reach the table index (4b154be), and no
  register is listed as dropped.

Second pass
-----------

``make gds eco-leakage clip-eco`` on 8 threads, from synthesis:

================================  ==========================================================
stage                             result
================================  ==========================================================
synthesis                         65,076 cells, 16,260 registers, area 12,971.8 um²
base layout, own timing           setup +59.89 ps at SS, hold +7.40 ps at FF; scan chains of
                                  5,397 / 5,397 / 5,397 / 69 flops
leakage ECO                       setup +68.60 -> +20.30 ps, hold +7.27 -> +8.46 ps, leakage
                                  at SS 2.7057 -> 1.7040 mW with the macros' 1.16 mW;
                                  55,428 cells swapped, RVT / LVT / SLVT 47,962 / 20,787 /
                                  2,546; no round taken back
CLIP ECO, cones                   20 new and 20 changed registers, 297 new gates, 1,613 z3
                                  proofs
CLIP ECO, placement               1,504 fillers removed, 186 start cells without a load
                                  removed, 56 release nets drive their new pins through a
                                  buffer; chain 1 takes 19 flops (5,416), chain 3 one (70)
CLIP ECO, route and repair        802 nets touched; 399 new cells after repair (RVT 197,
                                  LVT 191, SLVT 11); the router's timing +9.10 ps setup,
                                  +8.77 ps hold
================================  ==========================================================

The buffer decisions stopped at first with "_002983_ has no load beside
rebuffer13275": the repair had put that buffer between a release driver and
all of its loads. Such a buffer is now judged by the path through it alone
(e72ce02). On sign-off's extraction, lumped:

=================  ========  ===================  ===================  ========
buffer             decision  beside, with /       through, with /      hold
                             without (ps)         without (ps)         without
=================  ========  ===================  ===================  ========
``rebuffer13275``  kept      none                 40.09 / 31.80        38.68
``rebuffer13276``  removed   33.36 / 25.19        24.60 / 38.90        18.50
``rebuffer13277``  kept      69.33 / 11.32        51.55 / 25.73        42.53
``rebuffer13278``  kept      24.63 / 24.47        795.55 / 807.47      15.98
``rebuffer13282``  kept      none                 59.41 / 35.80        32.03
``rebuffer13299``  kept      25.66 / 22.59        37.62 / 58.02        92.54
=================  ========  ===================  ===================  ========

``rebuffer13277`` repaired the path from ``u_synthesis.out_index[0]`` to
``out_clip``. ``rebuffer13278`` and ``rebuffer13299`` cost 11.92 and 20.40 ps
on their paths through them, but the worse path at each has more slack with
the buffer than without it, so they stay. ``rebuffer13276`` cost 14.30 ps
through it and lowered the worse path at it, and was taken out.

The frozen exceptions of ``lubin_nlec-clip`` now list the 186 removed cells
(ebefabb), and ``make clip-removed`` passed: 186 start cells removed and
excepted, and one repair buffer. The ECO's report on sign-off's extraction
(``build/clip/eco/reports/``)::

    func setup slow worst slack 20.47 ps, 0 failing ends
    func hold fast worst slack 8.46 ps, 0 failing ends
    shift setup slow worst slack 677.06 ps, 0 failing ends
    shift hold fast worst slack 8.46 ps, 0 failing ends

Sign-off's figures for the three layouts are in run 047.
