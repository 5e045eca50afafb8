014: make signoff on the reordered chains
=========================================

Commit 585ea21 holds the chain reorder of run 013 and the figures that run
recorded. It was built from a clean checkout and signed off in one ``make
signoff`` on eight cores, in 53 minutes 17 seconds, with CI and DRC draws
beside it for part of the time. The final DEF and the GDS had the same
checksums as those of run 013, and ``record`` held every figure to
``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK final PASS
    CHECK equiv-final PASS: Verdict: EQUIVALENT (exit 0): ...
    CHECK scan PASS: 4 chains of 5396/5396/5397/69 flops shift a 10922-cycle pattern out whole, ...
    CHECK slvt-share PASS: 8.8% of 72963 cells are SLVT (6392), limit 35%
    CHECK read-wires PASS: longest read-port net 30.1 um routed (_049671_ to u_kernel.g_lane[0].u_lane.sample_i[7]$_DFF_P_), limit 60 um
    CHECK read-paths PASS: in func and shift no exception touches a register-file read path; ...
    CHECK latency PASS: latency 460 cycles in all 88 figures (limit 480), at most 5 cycles a sample (limit 5), 96 runs on final and synth
    xcheck: no unknown control output after reset
    sign-off and project checks passed

The final floorplan check read 56.6% (12,738 um² of cells and taps and
2,575 um² of macros over 27,075 um², 9,491 um² of fill not counted).

DRC draws
---------

Four more draws of 59 windows each ran on this layout with ``signoff run
--only drc --seed N``:

=====  ==========  ================
seed   violations  stock markers
=====  ==========  ================
none   0           53,100 (run 013)
1      0           46,898
2      0           52,057
3      0           42,980
4      0           44,605
=====  ==========  ================

Sign-off does not say which windows a draw takes, and draws may repeat
windows, so part of the die may still be unchecked.

CI passed 6 of 6 steps on a clean clone of the same commit in 10 minutes
21 seconds.
