018: release run
================

``signoff run signoff/lubin_nlec.toml --release`` ran on the clean checkout
of commit 25f4a8b that run 017 had built, on the same layout, with eight
jobs on nine cores, in 29 minutes 41 seconds. A release run applies the
release bars, under which nothing may be open, and the project has no
pending list::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS lubin_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``). The figures
equal those of runs 016 and 017:

=========================  ====================
figure                     run 018
=========================  ====================
setup, SS func             +67.6 ps
hold, FF func and shift    +7.0 ps
IR drop VDD, VSS           1.44%, 1.63%
power (workload, TT)       71.9 mW
cell area                  12,505 um²
wire                       465,056 um
placed cells               72,518
utilization                55.9%
die                        28,665 um²
mutants, control           93.3%, 95%
DRC (59 windows), LVS      0, clean
=========================  ====================

The three surviving mutants are those of the earlier runs
(``doc/testbench.rst``).
