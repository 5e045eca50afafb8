Run 039: release run of lubin_nlec-clip after the clean run
===========================================================

``signoff run signoff/lubin_nlec_clip.toml --release -j 3`` on ten cores
(0 to 9), on the layout that run 038 rebuilt byte for byte, with
``signoff/pending`` empty. CI ran on the other five cores for the first 10
minutes. It took 3,337 s and passed every release bar::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures match run 032's record: setup at SS +17.057 ps, hold at FF
+7.950 ps, workload power 71.09 mW.
