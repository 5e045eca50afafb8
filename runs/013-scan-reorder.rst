013: scan chains reordered by clock leaf
========================================

Cause
-----

The layout of runs 008 to 012 carried 14,306 hold buffers, 17% of its
84,354 logic cells, and 12,302 of them lay on chains that end only at a
scan flop's SI pin (``make count-hold``). The chains were stitched by
location after global placement, before the tree existed, so a link
often joined flops on two clock leaves. ``make count-hold`` follows each SI
of the final netlist back to the flop that drives it and counts the hold
buffers on the way:

==========================  ======  ======  ======  ======
link, hold buffers on it    none    1       2       3+
==========================  ======  ======  ======  ======
inside a leaf, run 012      3,315   0       0       0
between leaves, run 012     2,650   8,560   1,417   284
inside a leaf, run 013      14,671  0       0       0
between leaves, run 013     316     923     194     34
==========================  ======  ======  ======  ======

No link inside a leaf needed a buffer, and 79% of the links between
leaves did, because each carries the skew between its two leaves. The SI
pin's own hold constraint at FF lies near zero (about -4 ps in the
library's tables), so a link inside a leaf holds without help. The run 012
figures were taken again from a rebuild of commit ec54fdb, whose final DEF
had the same checksum as before.

Fix
---

``flow/scan_reorder.tcl`` runs in the clock-tree stage once the tree and
its leaf buffers stand, ahead of timing repair. It traces each chain from
its scan input, keeps its flops, its first and its last, and orders the
rest by leaf: the nearest leaf first from where the chain stands, and the
flops of a leaf nearest first. The chain record, the ports and the output
gates keep their connections. Links between leaves fell from 12,934 to
1,483.

=============================  ====================  ====================
figure                         runs 008 to 012       run 013
=============================  ====================  ====================
hold buffers                   14,306                3,451
of them on scan-only chains    12,302                1,435
logic cells (final)            84,354                72,972
cell area, sign-off            13,463 um²            12,610 um²
utilization, final             59.7%                 56.6%
setup, SS func                 +32.7 ps              +37.5 ps
hold, FF                       +6.9 ps               +7.8 ps
IR drop VDD, VSS               1.4%, 1.6%            1.44%, 1.50%
power (workload, TT)           72.3 mW               72.2 mW
wire                           452,403 um            454,949 um
=============================  ====================  ====================

Power hardly moved, because the scan links toggle only in shift and the
workload runs in func.

Sign-off
--------

The new layout was signed off with ``--record``, which wrote the figures
above into ``runs/signoff.csv`` in place of run 009's. Every other check
passed::

    PASS  slack        36 of 36 items passed, 602 s
    PASS  ir           2 of 2 items passed, 1684 s
    PASS  drc          3 of 3 items passed, 2442 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 2448 s
    PASS  mutants      2 of 2 items passed, 2628 s
    SIGNOFF PASS lubin_nlec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path now runs in the b5 analysis channel
(``u_chan_b5.tap_odd[7]`` to ``high[3][22]``), and the worst hold is a
scan link inside lane 3 (``sample_i[1]`` QN to ``sample_q[0]`` SI), at
+7.8 ps at FF in both modes. The four DRC draws of run 012 were made on
the old layout and were not repeated.

The layout picture is ``013-final.png``.
