Run 050: hand-off views of release 1.3, and a reset path that ends at no check
==============================================================================

``make handoff`` wrote the views of the CLIP layout of release 1.3 (run
046) on cores 0 to 5 with six threads, in 49 minutes beside other runs.
``make check-handoff`` then failed with two faults::

    FAIL: slow view: rst_n setup 70.739 ps (pclk rise) leaves 870.261 ps of its 941 ps bound, the SS view session 841.958 ps (tolerance 2 ps)
    FAIL: fast view: rst_n setup 34.637 ps (pclk rise) leaves 906.363 ps of its 941 ps bound, the FF view session 894.397 ps (tolerance 2 ps)

Cause
-----

The session's setup slack of ``rst_n`` was the port's own, the least over
every path end from it under the constraints' ``set_max_delay 941 -from
[get_ports {rst_n presetn}]``. Its worst path now ends at ``_088391_/A1``,
an AO22 of the test-mode mux that bypasses the reset synchronizer::

    rst_n (in)                   0.000
    input5735/Y (BUFx2, RVT)    32.408
    _075874_/Y (INVx1, RVT)     91.845
    _088391_/A1 (AO22x1, LVT)   99.041   data arrival, internal path endpoint
    slack                      841.958

In func ``test_mode`` is 0, so the arc from A1 to the output is blocked and
the path ends at a pin with no capture clock and no check. A view has no arc
for it, and a top cannot see it. The two synchronizers' paths, which the
arcs describe, end at 870.261 ps (pclk) and 876.385 ps (clk). The same mux
exists on ``presetn`` (``_084388_/A``, 910.287 ps), whose synchronizer path
stays the worst. On the earlier layouts the mux's path was shorter than the
synchronizers'.

Fix
---

An input's setup slack in the sessions' figures is now the least over its
path ends that have a capture clock (commit 4a34279). ``make handoff
check-handoff clock-report`` then passed (32 minutes, the view sessions
again):

==========================  ===========  ===========  =========
figure (ps)                 view         session      sign-off
==========================  ===========  ===========  =========
setup at SS, SS view        --           +21.104      +21.104
hold at FF, FF view         --           +8.460       +8.460
least period of clk, SS     919.896      --           941
rst_n, SS (bound - arc)     870.261      870.261      --
presetn, SS                 873.735      873.735      --
rst_n, FF                   906.363      906.363      --
presetn, FF                 907.718      907.718      --
==========================  ===========  ===========  =========

The views' leakage is 1.7100 mW at SS and 1.1999 mW at FF, macros included,
and their least periods of ``clk`` are 919.90 and 528.22 ps. The minimum
pulse width of ``clk`` is 122.45 ps high and 123.22 ps low at SS (an SDFHx3
and an SDFHx1 RVT flop), 59.48 and 65.85 ps at FF; of ``pclk`` 72.52 and
82.57 ps at SS. Timing reports on the stand-alone SDCs, worst setup / hold:

======  ==================  ==================  ==================
mode    SS                  TT                  FF
======  ==================  ==================  ==================
func    21.104 / 24.880     147.905 / 13.642    188.495 / 8.460
shift   677.043 / 24.880    768.279 / 13.642    820.522 / 8.460
======  ==================  ==================  ==================

The stand-alone SDCs time as the helper within 0.036 ps at the worst ends
and 0.255 ps at every port. ``make check-handoff-bad`` passed in 4 minutes:
the check failed on each of its five spoilt inputs, the last the views with
the model's own setup arcs at ``rst_n`` and ``presetn``, which it found
27.0 to 43.3 ps in the top's favour.

Clock report (``make clock-report``, passed), rising edge midway between
early and late arrival, in ps:

======  =====  =========  ======  ======  ======  ======
corner  clock  sinks      min     mean    max     skew
======  =====  =========  ======  ======  ======  ======
SS      clk    registers  208.6   218.9   259.4   50.9
SS      clk    macros     261.2   269.6   279.1   17.9
SS      pclk   registers  52.2    65.4    87.9    35.7
FF      clk    registers  120.7   128.7   153.3   32.7
FF      clk    macros     147.6   153.0   161.2   13.6
FF      pclk   registers  30.8    38.4    51.7    20.9
======  =====  =========  ======  ======  ======  ======

257 clock gates hold 15,669 of the 16,280 registers (96.2%).
