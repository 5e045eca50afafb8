Run 045: release run of lubin_nlec-clip, release 1.2.2
======================================================

``signoff run signoff/lubin_nlec_clip.toml --release -j 4`` on cores 0 to
10, after the clean run 044, on the layout that run 044 rebuilt byte for
byte (DEF 85ed72e7, GDS 9e4e1de9), with ``signoff/pending`` empty. The
hand-off views of run 043 were built on cores 11 to 14 beside it for its
first 38 minutes. It took 45 min 11 s and passed every release bar::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures match run 041's record: setup at SS +20.902 ps, hold at FF
+7.950 ps, workload power 71.09 mW. The process tree peaked at 18.1 GB.
