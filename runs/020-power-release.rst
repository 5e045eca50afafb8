Run 020: power of the release 1.0 layout by corner, flavour and class
=====================================================================

We priced the release 1.0 layout (runs 016 to 018, the 10_final.def of commit
25f4a8b) with ``make power-report``, on the parasitics and the workload
activity of run 017's sign-off. Each corner runs in its own session with the
kit's RVT, LVT and SLVT libraries of that corner and the macros' views. This
is the "before" table of the leakage ECO.

Leakage and total power, in mW. The macros' views are typical-only, so their
figures are the same at every corner and are estimates.

=====================  ===============  ===============  ===============
class                  SS (100 C)       TT (25 C)        FF (0 C)
=====================  ===============  ===============  ===============
clock tree and gates   0.1208 / 2.916   0.0148 / 3.469   0.0086 / 4.590
hold buffers           0.0338 / 0.232   0.0036 / 0.246   0.0020 / 0.331
flops                  0.5924 / 4.346   0.0746 / 4.587   0.0443 / 5.934
other logic            1.1662 / 6.622   0.1680 / 6.291   0.1037 / 8.241
cells together         1.9132 / 14.116  0.2610 / 14.594  0.1586 / 19.096
macros (estimate)      1.1601 / 41.208  1.1601 / 41.208  1.1601 / 41.208
=====================  ===============  ===============  ===============

By flavour at SS, the 15,355 SLVT cells (21.2% of 72,518) leak 1.025 mW and
the 57,163 LVT cells 0.888 mW. No RVT cell is placed, because the flow bars
them. SLVT holds 54% of the cells' leakage at SS, and the other logic, where
most SLVT cells are, 61%.

The cells' figures agree with sign-off's own power check at TT (run 017,
71.9 mW of which 57.3 mW are its macro model): 14.594 mW here against 14.6.
Leakage at SS is 7.3 times that at TT.

Not covered: the 448 macro read-data outputs and the 548 pins they drive
carry no activity, because the kit's macro views time those outputs from the
clock and the timer then keeps no activity on them. Their switching (about
0.1 mW at TT) is left out of these tables. The bad inputs of
``make power-report-bad`` (a missing parasitics folder, and an activity file
with no entry) each failed the report.
