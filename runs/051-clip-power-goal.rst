Run 051: the CLIP layout against its 71.2 mW power goal, and three trials
==========================================================================

The CLIP configuration's power goal was back at 71.2 mW (commit e60790f),
and the CLIP layout of release 1.3 was judged against it, unchanged since
run 046. Three trials then looked for the missing 0.25 mW within the CLIP
ECO's rules. All runs used the layouts, sign-off's extraction and its
workload activity of runs 046 and 047, in the working copy at commits
e60790f and ea02db5.

The goal fails on the present layout
------------------------------------

::

    signoff run signoff/lubin_nlec_clip.toml \
      --only size,placement,routing,power,slack,frozen,goals -j 3

took 32 minutes on cores 8 to 14 and ended SIGNOFF FAIL. Every check that
ran passed but goals::

    PASS  frozen       12 of 12 items passed, 201 s
    PASS  slack        36 of 36 items passed, 1005 s
    PASS  routing      6 of 6 items passed, 1260 s
    PASS  power        4 of 4 items passed, 1467 s
    FAIL  goals        6 of 10 items passed, 0 s
            fail power_mw: 71.453 (at most 71.2)

The three other goal items failed for want of a figure, since ``--only``
left the bench out (``bench_cycles_per_sample``,
``bench_max_latency_cycles``, ``latency_spread_cycles``).

Where the power is
------------------

Sign-off's 71.453 mW are 57.300 mW of macros, priced by its own model and
the same on every layout, and 14.15 mW of cells: clock network 3.776,
registers 4.305, other logic 6.072 (run 047). The project's power report
on the same inputs reads 14.131 mW of cells at TT: clock tree and gates
3.776, hold buffers 0.219, flops 4.305, other logic 5.831. The start of
the CLIP ECO, the leakage layout, reads 71.446 mW by sign-off, so the ECO
itself adds 0.007 mW; the goal asks for 0.253 mW less than the layout has,
1.8% of the cells' power, with no cell moved, the clock tree kept and at
most 500 cells added.

Trials
------

``make clip-power-trials`` (commit ea02db5; ``CLIP_POWER_SIGNOFF`` named
the folder of the --record run of run 047, which holds the extraction and
activity of this layout) runs each trial on the routed CLIP database at SS
and FF on sign-off's extraction, prices the result with the project's
power report on the same extraction and activity, and adds the change of
cell power at TT to sign-off's 71.453 mW. The trials write under
``build/clip/power`` and leave the CLIP layout as it is.

==========  ========  ========  ===========  ==========  =========  =====================
trial       cells     change    estimate     setup SS    hold FF    goal of 71.2 mW
            TT (mW)   (mW)      (mW)         (ps)        (ps)
==========  ========  ========  ===========  ==========  =========  =====================
layout      14.1310   n/a       71.453 (1)   +20.47      +8.46      missed by 0.253
flavours    14.0440   -0.0870   71.366 (1)   +16.01      +8.43      missed by 0.166
clock       14.0602   -0.0708   71.382       -2.79       +8.24      missed by 0.182
hold        13.9066   -0.2244   71.228       +14.05      -16.51     missed by 0.028
==========  ========  ========  ===========  ==========  =========  =====================

(1) Sign-off's own figure. ``make clip-power-signoff`` ran sign-off's power
check on the flavours trial's DEF: ``power_mw=71.366`` in 778 s, the same
as the estimate. Setup and hold are the trials' own timing on sign-off's
extraction, which read the layout +20.47 ps where sign-off reads +21.10 ps.

* **flavours** (``eco/clip/power_flavours.tcl``): every logic cell outside
  the clock network that is LVT or SLVT and has 19 ps of setup slack or
  more is tried one flavour slower (SLVT to LVT, then LVT to RVT), in
  chunks of 256 by falling slack; a chunk that takes setup at SS under 16
  ps goes back and is split in two, down to single cells. 990 of 2,556
  SLVT cells and 6,916 of 18,882 LVT cells took the swap (7,855 cells in
  all, 51 of them twice), after 40,992 timing queries in 17 minutes. The
  setup goal binds: the first step already brought setup to +16.00 ps,
  and the paths at 16 ps (``u_front.u_chan_rx.tap_odd[8]`` to
  ``high[3][22]``, ``u_kernel.u_error.error_q[15]`` to ``scaled_q[29]``)
  hold back every further swap on them. This is the best figure that keeps
  every other goal, and it still misses by 0.166 mW.
* **clock** (``eco/clip/power_clock.tcl``): the 1,465 clock buffers that
  drive a clock pin, all LVT, to RVT. The clock network draws the most per
  cell, but the slower buffers move the clock arrivals unevenly: setup
  falls to -2.79 ps, on the reset synchronizer's paths
  (``u_rst_n_clk_sync.stable`` to ``u_kernel.u_step.previous[10]`` and
  others). ``make clip-power-frozen`` ran sign-off's frozen check on the
  result: FAIL, ``clock_tree: 1465 changes`` (the first,
  ``clkbuf_0__016683_``, was BUFx12f_ASAP7_75t_L and is
  BUFx12f_ASAP7_75t_R). It misses by 0.182 mW, with two goals broken.
* **hold** (``eco/clip/power_hold.tcl``): the flavours trial, then the
  hold buffers. They were sized for 5 ps of hold at FF before the leakage
  ECO slowed 55,428 cells; after the flavours trial 3,253 of the 3,548 have
  25 ps or more of hold slack at FF. Three rounds took out 2,094, 128 and 10
  of them (2,232 in all), at most one buffer on a chain of buffers a round,
  on the timer's own netlist. Hold then falls to -16.51 ps, at the
  register files' read address (``u_front.u_chan_rx.read_word[3]`` to
  ``u_chan_rx.u_ram.u_macro``, whose pins need 50 ps of hold), because
  buffers of one chain that an inverter splits went out in one round, and
  setup to +14.05 ps, since the scan inputs that the buffers fed now load
  the functional nets. The estimate is optimistic besides: the merged nets
  carry no wire. It misses by 0.028 mW. To reach the goal the trial would
  need about 0.166 mW of the hold buffers' 0.219 mW, three quarters of
  their power, and it broke hold at less than two thirds.

Conclusion
----------

None of the three trials meets the goal, and the two that come closest
break other goals. The goal is listed in ``signoff/pending`` with the
layout's figure, the best figure that keeps every other goal (71.366 mW)
and the cause. The flavours trial was not taken into the layout: it still
misses, and it would spend 5 ps of setup margin and the signed hand-off
views for 0.087 mW.

Not tried: down-sizing cells in place (new pin shapes, so routed again),
and a new base layout with a clock tree or a flow aimed at power, which
would rebuild and sign off all three layouts again.
