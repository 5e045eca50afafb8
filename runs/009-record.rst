009: whole sign-off with --record
=================================

The layout of run 008 was signed off again in one whole run with
``--record`` (``signoff run signoff/lubin_nlec.toml --record``, 41 minutes on
eight cores with four jobs), to write the first rows of
``runs/signoff.csv``. Nothing in the design or the flow changed.

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lubin_nlec:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lubin_nlec (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, with the figures of run 008 (setup +32.7 ps,
hold +6.9 ps, 72.3 mW, 452,403 um of wire). record failed only on its own
pending row, which had nothing left to cover once the file was written. The
row is now removed and ``runs/signoff.csv`` is committed.

Not yet seen: a whole run after that change, which should give SIGNOFF PASS.
It takes 41 minutes and did not fit; until it has run, the design is not
signed off.
