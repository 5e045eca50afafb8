Run 022: sign-off of the leakage ECO layout, with --record
==========================================================

The layout of run 021 (``make eco-leakage`` at commit 0549b95) was signed
off whole as ``lubin_nlec-leakage`` with ``--record``, which added that
name's rows to ``runs/signoff.csv``. Verdict: SIGNOFF PASS, 29 checks passed
(antenna, rebuilt, levels and faults not applicable; record wrote and did
not compare).

=========================  ==============  =====================
figure                     release (017)   ECO (022)
=========================  ==============  =====================
setup SS func / shift      +67.6 / +787    +21.2 / +726 ps
setup TT / FF func         +159.8 / +192.3 +137.6 / +182.4 ps
hold FF / TT / SS          +7.0 / +12.3 /  +7.95 / +14.3 /
                           +23.2           +23.4 ps
workload power at TT       71.92 mW        71.08 mW
leakage at TT (sign-off)   1.421 mW        1.249 mW
clock network power        3.469 mW        3.456 mW
IR drop VDD / VSS          1.44 / 1.63%    1.44 / 1.62%
DRC, default draw          0 (55,040       0 (55,040 stock
                           stock markers)  markers)
LVS                        clean           clean
mutants, control           93.3%, 95%      93.3%, 95%
=========================  ==============  =====================

The frozen check compared the layout with the release's 10_final.def:

::

   frozen: ports, logic, placement, clock_tree, pins, pin_order, outline  0 changes
   frozen: layer/V0 to layer/V9, M1 to M9, Pad                          0 changes
   cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 0, cells_resized 54,915

The goals of the ECO configuration read ``setup_slack_func_SS_ns 0.021234
(at least 0.02)``, ``hold_slack_ns 0.00795 (at least 0.005)`` and
``power_mw 71.082 (at most 71.9)``. Sign-off's setup at SS is 1.2 ps above
the ECO's own timing (+20.03 ps), on parasitics that differ from the ECO's
extraction only in the driver cells' names. The worst sign-off path runs in
lane 2 (``sample_q[1]`` to ``product_qq[27]``), the worst hold is a scan
link in the synthesis bank, as in run 021.

Three further DRC draws on this layout (seeds 1 to 3, each with its own
``--out``) found no violation. See ``runs/drc.rst``.
