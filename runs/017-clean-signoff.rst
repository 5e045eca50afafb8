017: make signoff from a clean checkout on the fixed outline
============================================================

Commit 25f4a8b holds the fixed outline, the setup margin and the figures
that run 016 recorded. It was cloned afresh, given an empty build folder
and built with one ``make signoff`` (``FLOW_CPUS=0-11 SIGNOFF_JOBS=8``, the
flow's thread count unchanged at eight). Synthesis, every layout stage and
the GDS were rebuilt, and the final DEF and GDS had the same checksums as
those of run 016. The run took 34 minutes 39 seconds, with DRC draws
beside it for all of it::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK final PASS
    CHECK equiv-final PASS: Verdict: EQUIVALENT (exit 0): ...
    CHECK scan PASS: 4 chains of 5396/5396/5397/69 flops shift a 10922-cycle pattern out whole, ...
    CHECK slvt-share PASS: 21.2% of 72518 cells are SLVT (15355), limit 35%
    CHECK read-wires PASS: longest read-port net 38.3 um routed (_060958_ to u_kernel.g_lane[2].u_lane.sample_q[4]$_DFF_P_), limit 60 um
    CHECK read-paths PASS: in func and shift no exception touches a register-file read path; ...
    CHECK latency PASS: latency 460 cycles in all 88 figures (limit 480), at most 5 cycles a sample (limit 5), 96 runs on final and synth
    xcheck: no unknown control output after reset
    sign-off and project checks passed

The final floorplan check read 55.9% (12,633 um² of cells and taps and
2,575 um² of macros over 27,191 um², 9,712 um² of fill not counted) on the
die of exactly 207.36 x 138.24 um.

The SLVT share rose from 8.8% in run 014 to 21.2%, because the setup
margin lets the repair swap cells to SLVT on paths that already met. It
stays under the 35% limit.

The figures equal those of run 016 (``runs/016-setup-margin.rst``), since
the layout is the same file.
