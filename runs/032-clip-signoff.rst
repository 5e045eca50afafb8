Run 032: release 1.2.1, sign-off of the ECO layout against the incremental reference
====================================================================================

The layout of run 031 was signed off with ``--record`` (``signoff run
signoff/lubin_nlec_clip.toml --record``, 7 cores, 80 minutes, with other
work on the remaining cores). Its proof reference is the release synthesis
with the patched cones (``build/clip/reference/lubin_nlec.v``), and the
bench is that of release 1.2.1 with the reset checks of CLIP.

::

    PASS  frozen       12 of 12 items passed, 289 s
            note: placement: frozen.except allows 180 changes
            note: clock_tree: frozen.except allows 20 changes
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  rtl          7 of 7 items passed, 3110 s
    PASS  gatesim      24 of 24 items passed, 4331 s
    PASS  mutants      2 of 2 items passed, 4783 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS lubin_nlec-clip: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The proof that left 16 registers undecided in run 029 passed in under six
minutes, so ``signoff/pending`` is empty and the tool row is gone.

===========================  ===========  ============  ============  ==================
figure                       release 1.1  run 029       this run      goal
===========================  ===========  ============  ============  ==================
setup, func at SS            +21.2 ps     +17.084 ps    +17.057 ps    at least 15 ps
hold, FF                     +7.95 ps     +7.950 ps     +7.950 ps     at least 5 ps
workload power, TT           71.08 mW     71.093 mW     71.090 mW     at most 71.2 mW
cells added / moved          0 / 0        407 / 0       412 / 0       at most 500 / 0
cells removed / resized      0 / 0        0 / 0         180 / 0
nets rerouted                0            1,462         1,186
static drop VDD / VSS        1.44 / 1.62  1.44 / 1.62   1.44 / 1.62   2% each
placed cells                 72,518       72,925        72,750
cell area                    12,505 um²   12,556 um²    12,532 um²
===========================  ===========  ============  ============  ==================

Coverage is 99.7% of lines and 99.4% of branches by the design's own bench,
and the mutants 93.3% (28 of 30) and 95% in control logic (19 of 20). The
draw put no mutant in the CLIP flops; two fell in the logic that feeds
them (the Q part's output clip and the reset of ``out_clip``), and the
apb_reset run caught both. The survivors are those of run 029. The record
wrote the configuration's 17 figures to ``runs/signoff.csv``; of those the
cell area, power, setup slack, synthesis cells (now the reference's,
65,162) and wire length changed.

A duplicate launch of the same run, queued behind a make step, found
the folder in use and stopped; its error line heads the log, and the run
itself was not disturbed. The reference was rewritten by make during the
first seconds of the run with the same bytes.

Hand-off
--------

``make handoff`` wrote the views of this layout (53 minutes with the other
work beside it), and ``make check-handoff clock-report`` passed against
the new rows:

::

    view sessions against sign-off's record of lubin_nlec-clip, in ps
    setup at SS                         17.057    17.057    0.000
    hold at FF                           7.950     7.950    0.000
    least period of clk (SS view)      923.943   941.000  -17.057

The minimum pulse widths are those of release 1.2 (clk 125.62 / 121.42 ps
at SS, 58.99 / 70.74 ps at FF).
