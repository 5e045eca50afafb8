Run 034: release run of the release 1.2.1 configuration
=======================================================

``signoff run signoff/lubin_nlec_clip.toml --release`` ran on the ECO
layout of commit 84b4faf (the main working tree at that commit, which
differed from it only in documents and in the project's own equivalence
script, which sign-off does not read), on cores 8 to 14 with three jobs,
beside the clean-checkout sign-off of run 033. It took 69 minutes. Its
layout is the one of runs 031 to 033, byte for byte.

::

    PASS  frozen       12 of 12 items passed, 232 s
            note: placement: frozen.except allows 180 changes
            note: clock_tree: frozen.except allows 20 changes
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec-clip: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Nothing was pending. Its figures equal those of run 032: setup +17.057 ps
at SS in func and +726 ps in shift, hold +7.950 ps at FF, 71.09 mW on the
workload, no DRC violation on the default draw, and the record check
within its bound of ``runs/signoff.csv``.
