Run 024: release run of the leakage ECO configuration
=====================================================

``signoff run signoff/lubin_nlec_leakage.toml --release`` ran on the ECO
layout of commit dd73a94 (the main working tree at that commit, which
differed from it only in the README's text), on cores 8 to 14 with six
jobs, beside run 023's project checks and CI. Its layout is the one of run
023, byte for byte.

::

   SIGNOFF PASS lubin_nlec-leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was pending. Its figures equal those of runs 022 and 023: setup
+21.2 ps at SS in func and +726 ps in shift, hold +7.95 ps at FF, 71.08 mW
on the workload, no DRC violation on the default draw, and the record
check within its bound of ``runs/signoff.csv``. The frozen check again found
no change on any of its 27 items.
