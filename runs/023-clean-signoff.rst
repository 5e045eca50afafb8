Run 023: make signoff from a clean checkout, release 1.0 and the leakage ECO
============================================================================

``make signoff`` ran on a clean clone of commit dd73a94 with an empty
build folder. It rebuilt the release 1.0 layout from synthesis to GDS, ran
the leakage ECO on it, signed both layouts off side by side (``lubin_nlec``
on cores 0 to 6, ``lubin_nlec-leakage`` on cores 7 to 13, four jobs each),
ran the project checks on each layout, the power report of each and the
leakage check. It ended with "sign-off and project checks passed" and exit
0, in 71 minutes 24 seconds.

::

   SIGNOFF PASS lubin_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lubin_nlec-leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   CHECK slvt-share PASS: 21.2% of 72518 cells are SLVT (15355), limit 35% (RVT 0.0%, LVT 78.8%, SLVT 21.2%)
   CHECK slvt-share PASS: 6.5% of 72518 cells are SLVT (4743), limit 35% (RVT 63.2%, LVT 30.2%, SLVT 6.5%)
   CHECK leakage PASS: cell leakage at SS 0.7072 mW, 63.0% below 1.9132 mW (limit 40%); with the macros' typical views 39.2% below

The other project checks passed on both layouts: final floorplan, the
equivalence proof of the final netlist (EQUIVALENT), scan shift through all
four chains, read wires (38.3 um), read paths (no exception), latency (460
cycles in all 96 gate-level runs), the four-state reset check and both
power reports. The release 1.0 layout came out byte for byte as before
(10_final.def md5 28b00f57, final.gds md5 61ffb15b), and the ECO layout
equal to that of runs 021 and 022 (final.def md5 922cb622, final.gds md5
cd23eb24), so the DRC draws of run 022 and the hand-off of run 025 hold
for it.

Worst paths per mode, sign-off at SS (setup) and FF (hold):

========  =====  =======  =============================================================
layout    mode   slack    path
========  =====  =======  =============================================================
1.0       func   +67.6    ``u_front.u_fft.count[2]`` to ``real_low[20]``
1.0       shift  +787.0   ``u_bridge.rdata[0]`` to ``u_apb.prdata[0]`` (bounded crossing)
1.0       hold   +7.0     scan link ``g_lane[1].sample_q[3]`` to ``sample_q[0]/SI``
ECO       func   +21.2    ``g_lane[2].sample_q[1]`` to ``product_qq[27]``
ECO       shift  +726.4   ``u_bridge.rdata[0]`` to ``u_apb.prdata[0]`` (bounded crossing)
ECO       hold   +7.95    scan link ``u_idft.newest_band[1]`` to ``newest[0]/SI``
========  =====  =======  =============================================================

Power from ``make power-report`` (sign-off's parasitics and workload
activity of each layout), leakage / total in mW; the macros' figures are
typical-only estimates and are the same in both:

===========  ======================  ======================
corner       release 1.0             ECO
===========  ======================  ======================
SS cells     1.913 / 14.12           0.707 / 11.84
TT cells     0.261 / 14.59           0.089 / 13.76
FF cells     0.159 / 19.10           0.055 / 18.01
macros       1.160 / 41.21           1.160 / 41.21
===========  ======================  ======================

Leakage at SS by class, release 1.0 to ECO: clock tree and gates 0.121 to
0.121 (held), hold buffers 0.034 to 0.007, flops 0.592 to 0.106, other
logic 1.166 to 0.474. Sign-off's own power at TT: 71.92 to 71.08 mW, its
leakage at TT 1.421 to 1.249 mW, clock network 3.469 to 3.456 mW. IR drop
1.44% on VDD and 1.63% (1.0) and 1.62% (ECO) on VSS.

With the macros' typical views added, leakage at SS fell 39.2%, which is
short of 40% on that reading. The check judges the cells, whose leakage the
kit gives at SS; the macros' views have no SS corner.
