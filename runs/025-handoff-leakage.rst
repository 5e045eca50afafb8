Run 025: hand-off views of the leakage ECO's layout
===================================================

``make handoff``, ``make check-handoff`` and ``make clock-report`` ran on
the ECO's layout of run 022 (``build/leakage``, the default
``HANDOFF_LAYOUT``), on cores 12 to 14, in 21 minutes 22 seconds, 15
seconds and 4 minutes 52 seconds. Every library list of the hand-off now
holds the RVT libraries of its corner, and each timing view carries the
block's leakage at its corner as ``cell_leakage_power``, which
write_timing_model leaves out.

::

   CHECK handoff PASS: 201 ports in the LEF, both views, the SPEF and the netlist; the fast
     clock-to-output is below the slow one on 67 outputs; the stand-alone SDCs time as the
     helper within 1 ps at the worst ends and 2 ps at every port in 4 sessions
   CHECK clock-report PASS: every register and macro clock pin clocked in 4 sessions, clk skew
     at registers 32.6 to 52.7 ps, 96.4% of registers behind a gate

Timing reports on the stand-alone SDCs, worst slack in ps, 0 violating ends
in every one:

=====  ============  ============  ============
mode   SS            TT            FF
=====  ============  ============  ============
func   +0.3 / +23.6  +136.7 /      +180.9 / +8.1
                     +14.5
shift  +724.3 /      +799.5 /      +841.6 / +8.1
       +23.6         +14.5
=====  ============  ============  ============

The hand-off extracts the wires with the layout tool's own extractor, which
reads setup lower than sign-off does. On the release layout the gap was 11
ps (+56.3 against +67.6 in run 019); on the ECO's layout it is 21 ps (+0.3
against +21.2 in run 022), because the swaps brought many paths to within a
few ps of the worst one. The view session at SS reads -0.12 ps and a
minimum period of 941.12 ps for ``clk``. Sign-off is the judge, so the block
meets its clock, but a top that times the block from these views sees no
setup margin at SS inside it.

Clock report, min / mean / max / skew in ps, equal in func and shift:

================  ============================  ============================
sinks             SS                            FF
================  ============================  ============================
clk registers     193.1 / 206.4 / 245.8 / 52.7  110.2 / 120.1 / 142.8 / 32.6
clk macros        225.3 / 249.1 / 264.8 / 39.5  132.6 / 142.8 / 153.1 / 20.5
pclk registers    50.8 / 64.1 / 86.2 / 35.3     30.1 / 38.1 / 51.1 / 21.1
================  ============================  ============================

Against run 019 the mean arrivals moved by 0.3 ps at most, through the
flops' slightly smaller clock pin load in RVT; the tree's cells are the
release's. The stand-alone SDC's reference register for ``clk`` is
``u_kernel.u_step.g_power[4].value[10]``, 0.81 ps from the helper's picks.

Leakage in the views: 1.7894 mW at SS and 1.2094 mW at FF, against 2.8960
and 1.3032 mW for the release layout (no activity, macros included).

The bad inputs failed as they must: ``check-handoff-bad`` (a view without
``rx_valid``, and a func SDC with the ``ref_valid`` budget 10 ps longer) and
``clock-report-bad`` (one register's clock pin tied low). On the release
layout (``HANDOFF_LAYOUT=release``) the LEF, both SPEF files, both SDCs, the
six timing reports and the clock report came out equal to run 019, and the
Liberty views differ only by the leakage line.

Not checked: nothing guards against a library list that loses a flavour, in
which case its cells would be black boxes with a warning only.
