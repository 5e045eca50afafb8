Run 052: the CLIP layout signed off with its power goal pending
===============================================================

``make signoff-clip`` (``signoff run signoff/lubin_nlec_clip.toml -j 3`` on
cores 0 to 14) in the working copy at commit 7ad150c, where the power goal
is 71.2 mW and ``signoff/pending`` lists it, on the CLIP layout of run 046
(DEF md5 6fd748c0, as in run 048). CI ran beside it for its first 16
minutes.

Verdict::

    OPEN  goals        9 of 10 items passed, 0 s
            fail power_mw: 71.453 (at most 71.2) [open: 71.453 mW of workload
            power at TT against at most 71.2 (runs 048 and 051). ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN lubin_nlec-clip (not signed off): 29 passed; open: goals;
      not applicable: antenna, rebuilt, levels, faults

Every other check passed, as in run 048: lock, design, bench (16 of 16),
coverage, mutants, gatesim (24 of 24), size, equiv (6 of 6), rtl,
structure, crossings, frozen (12 of 12), placement, macros, grid, routing,
power, ir, drc (default draw), lvs, corners, parasitics, slack (36 of 36),
clocks, electrical, sdc, constrained, exceptions and record. Figures as
recorded: setup +21.104 ps at SS, hold +8.460 ps at FF, 71.453 mW.

The run took 101 minutes, with a peak of 16.6 GB for the process tree at
26 minutes. ``make signoff`` takes only SIGNOFF PASS, so with this row
open it reports a failure for the CLIP layout.

CI (``bash .ci/run``) on a clean clone of 7ad150c, with an empty home
folder, beside this run: 7 passed, 0 failed, exit 0 after 935 s.
