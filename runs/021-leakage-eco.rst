Run 021: the leakage ECO, threshold swaps on the routed release 1.0 layout
=========================================================================

Closure had spent leakage. The 40 ps setup margin of run 016 let repair put
SLVT cells on paths that already met, so 21.2% of the cells were SLVT and
they leaked 54% of the cells' 1.913 mW at SS (run 020). RVT was barred from
the flow, so no cell off the critical paths had the lowest-leakage flavour.
The ECO (``make eco-leakage``) swaps cells on the routed database for their
twins of a higher threshold flavour, which have the same outline and pins,
and moves, adds, removes and reroutes nothing. It starts from the release
1.0 database, which make rebuilds from the unchanged flow, and times every
step with the kit's extraction as sign-off runs it (the SPEF body is equal
to that of run 017), the sign-off constraints and both corners.

The clock network is held: 1,498 tree buffers and 257 clock gates, found by
a walk from ``clk`` and ``pclk`` through buffers and gates to the register
and macro clock pins. Of the 72,518 cells, 70,601 were candidates.

Attempts
--------

Each attempt was judged by the ECO's own setup slack at SS and the cells'
leakage at SS (without activity; the macros' typical views add a constant
1.160 mW to the totals below).

=====  ===================================================  ==========  ============  =================
try    method                                               setup SS    leakage SS    RVT / LVT / SLVT
=====  ===================================================  ==========  ============  =================
A      every candidate to RVT, then the cells on each       -7.6 ps     1.956 mW      42,753 / 19,179 /
       path under the target raised one flavour a round                               8,669
B      bars on cell slack, any flavour down one step,       -14.7 ps    1.857 mW      55,836 / 7,131 /
       the round's cells on failing paths raised again                                7,634
C      SLVT to LVT first, then LVT to RVT; also the         -21.7 ps    1.686 mW      48,467 / 19,266 /
       round's cells beside a failing path                                            2,868
D      as C, and two levels of the fan-in of each path      +20.15 ps   1.917 mW      47,568 / 14,912 /
       cell's inputs; earlier swaps taken back                                        8,121
E      as D, earlier swaps taken back on the path first,    +20.53 ps   1.862 mW      47,501 / 16,389 /
       around it only where none lies on it                                           6,711
F      as E, with SLVT bars 100, 60, 45 and LVT bars        +20.03 ps   1.789 mW      45,851 / 20,102 /
       150, 80, 60                                                                    4,648
=====  ===================================================  ==========  ============  =================

Try A over-raised, because every cell of a failing path went up at once,
and did not converge in 30 rounds. In B and C paths fell under the target
with none of the round's cells on them. The paths showed why: the timer
carries the worst slew of any input to a cell's output, so a slower driver
of a side input, or of the side input's own inputs, slows a path that it
does not lie on. D took two levels of that fan-in into account and was the
first to hold the target. E raised less by taking back earlier swaps on the
path before those around it. In D and E the SLVT bars under 45 ps raised
more cells than they lowered (round 5 of E: 709 lowered, 1,604 raised), and
an LVT bar of 45 ps broke the target again (17.2 ps, with two ends explained
by no swapped cell), so F stops at 45 and 60 ps. F is the committed setting.

Result
------

Try F, in ``make eco-leakage`` (commit 0549b95, 8 minutes on 8 threads):

=====================  =========  ==========================================
figure                 release    ECO
=====================  =========  ==========================================
cells swapped          n/a        54,915 (SLVT to LVT 9,064, SLVT to RVT
                                  1,548, LVT to RVT 44,303)
RVT / LVT / SLVT       0 / 78.8 /  63.2 / 30.2 / 6.5% of 72,518
                       21.2%
hold buffers in RVT    0          3,105 of 3,339
flops in RVT           0          15,288 of 16,258
setup SS func, own     +63.6 ps   +20.0 ps
setup SS shift, own    +787 ps    +726 ps
hold FF, own           +7.0 ps    +7.95 ps
slew, cap, fanout      none       none
leakage SS, no activ.  2.896 mW   1.789 mW (cells 1.736 to 0.629 mW, -64%)
=====================  =========  ==========================================

The worst setup paths now end in the analysis channels and the step unit
(``u_front.u_chan_b3.word[9]`` to ``high[0][21]`` at +20.03 ps, then
``u_kernel.u_step.newest[24]`` at +20.33 ps), where the release's worst
ended in the DFT (``u_front.u_fft.held_q[32]``, +63.6 ps). Many paths now
sit just above the target, so the setup margin is spent on purpose. Hold got
better, because data paths only slowed and the clock cells are held.

Not done: the SLVT and LVT cells left on the critical paths were not tried
against a finer model of each swap's delay. A flop's swap changes its clock
pin's load by about 3%, which moves the tree's arrivals by well under a
picosecond, and this was taken as unchanged.
