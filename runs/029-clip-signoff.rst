Run 029: release 1.2, sign-off, the project's checks and the hand-off
=====================================================================

The layout of run 028 was signed off with ``--record`` (``signoff run
signoff/lubin_nlec_clip.toml --record``, 10 cores, 36 minutes). It passed
28 checks and all 10 goals, and failed one: the proof against the patched
synthesis left the 16 registers of the step mantissa undecided (run 028).

::

    PASS  frozen       12 of 12 items passed, 276 s
            note: clock_tree: frozen.except allows 20 changes
    PASS  gatesim      24 of 24 items passed, 1852 s
    PASS  mutants      2 of 2 items passed, 2042 s
    ERROR equiv        5 of 6 items passed, 2117 s
            error registers: 16 of 16277 registers' next states are undecided:
            u_kernel.u_step.mantissa[0], ... and 11 more
    PASS  rtl          7 of 7 items passed, 2153 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL lubin_nlec-clip (not signed off): 28 passed; failed: equiv

===========================  ===========  ===========  ==================
figure                       release 1.1  release 1.2  goal of release 1.2
===========================  ===========  ===========  ==================
setup, func at SS            +21.2 ps     +17.084 ps   at least 15 ps
hold, FF                     +7.95 ps     +7.950 ps    at least 5 ps
workload power, TT           71.08 mW     71.093 mW    at most 71.2 mW
cells added / moved          0 / 0        407 / 0      at most 500 / 0
nets rerouted                0            1,462
static drop VDD / VSS        1.44 / 1.62  1.44 / 1.62  2% each
placed cells                 72,518       72,925
===========================  ===========  ===========  ==================

The record wrote the configuration's 17 figures to ``runs/signoff.csv``.
The undecided item is a tool row in ``signoff/pending``, with ``make
clip-prove`` standing in: it proves the 16 next states equal in all 16
cofactors (2 minutes on 8 cores), and ``make clip-prove-bad`` fails with a
counterexample. With the row the verdict is SIGNOFF OPEN, which is not
signed off, so the ``--release`` run of this configuration was not made.

Project checks
--------------

``make clip-checks`` on the ECO layout, against the patched sources:

=================  ======  ====================================================
check              result  figure
=================  ======  ====================================================
floorplan, final   PASS    outline and rows as release 1.1, RVT allowed
clip-prove         PASS    16 mantissa registers, 16 cofactors, 2^31 values each
scan shift         PASS    chains of 5,396, 5,415, 5,397 and 70 flops shift a
                           10,958-cycle pattern whole, each after its length
SLVT share         PASS    6.5% of 72,925 cells (RVT 63.0%, LVT 30.4%)
read-port wires    PASS    38.3 um longest, limit 60 um
read paths         PASS    no exception on a register-file read path
latency            PASS    460 cycles in all 88 figures, 96 gate-level runs
four-state reset   PASS    no unknown control output, CLIP read back known
count stop         PASS    66,252 clean samples, the count stops at 0xFFFF
=================  ======  ====================================================

``clip-xcheck-bad`` (the copy's reset bench without a reset) and
``clip-stop-bad`` (a count that wraps) fail as they must. The power report
of the ECO layout passes: cell leakage at SS 0.713 mW, 0.9% above release
1.1's 0.707 mW and 62.7% below release 1.0's (``make clip-leakage``,
reported, not a target).

Clean rebuild
-------------

On a clean clone of commit 6ca526d with an empty build folder, ``make gds
eco-leakage clip-eco`` took 11 minutes 49 seconds and gave the same bytes:

==========  ====================  ==========  ==========
release     layout                DEF md5     GDS md5
==========  ====================  ==========  ==========
1.0         ``build/flow``        28b00f57    61ffb15b
1.1         ``build/leakage``     922cb622    cd23eb24
1.2         ``build/clip``        78a15bab    7bb61e0a
==========  ====================  ==========  ==========

Releases 1.0 and 1.1 equal run 023's, so their sign-off still holds, and
release 1.2 equals the layout signed off above. The patched synthesis came
out the same too (md5 4acde8ed).

Hand-off
--------

``make handoff`` now writes the views of release 1.2 (``HANDOFF_LAYOUT``
``clip``). ``make check-handoff`` passed against this run's record: the SS
view's session reads +17.083 ps of setup at SS and the FF view's session
+7.950 ps of hold, against +17.084 and +7.950 ps, and the least period of
``clk`` in the SS view is 923.9 ps. Both views carry the clock pins'
minimum pulse width: ``clk`` 125.6 ps high and 121.4 ps low at SS (59.0 and
70.7 ps at FF), ``pclk`` 71.2 and 81.5 ps. ``make clock-report`` passed:
16,208 ``clk`` registers, 14 macro pins and 70 ``pclk`` registers, skew 52.2
ps at SS, 15,670 of 16,278 registers behind a clock gate.
