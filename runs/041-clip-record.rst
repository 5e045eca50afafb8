Run 041: release 1.2.2, the ECO layout without rebuffer11064 signed off with --record
=====================================================================================

The layout of run 040 was signed off with ``--record`` (``signoff run
signoff/lubin_nlec_clip.toml --record -j 4``, cores 0 to 7, 45 minutes,
with the DRC draws of seeds 1 to 3 and the proof bad input on other cores).
Nothing else changed: the proof reference, the bench and the configuration
are those of release 1.2.1, but for the comment on ``rebuffer11064`` under
``[frozen]``.

::

    PASS  frozen       12 of 12 items passed, 180 s
            note: placement: frozen.except allows 180 changes
            note: clock_tree: frozen.except allows 20 changes
    PASS  equiv        6 of 6 items passed, 1015 s
    PASS  slack        36 of 36 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 2431 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS lubin_nlec-clip: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

===========================  ============  ============  ==================
figure                       run 032       this run      goal
===========================  ============  ============  ==================
setup, func at SS            +17.057 ps    +20.902 ps    at least 15 ps
hold, FF                     +7.950 ps     +7.950 ps     at least 5 ps
workload power, TT           71.090 mW     71.090 mW     at most 71.2 mW
cells added / moved          412 / 0       411 / 0       at most 500 / 0
cells removed / resized      180 / 0       180 / 0
nets rerouted                1,186         1,185
static drop VDD / VSS        1.44 / 1.62   1.44 / 1.62   2% each
placed cells                 72,750        72,749
cell area                    12,532 um²    12,532 um²
===========================  ============  ============  ==================

The removed buffer's output net went with it, hence one net and one cell
fewer. The five fillers in its gap are not counted as cells. Coverage
(99.7% of lines, 99.4% of branches) and the mutants (93.3% and 95% in
control logic, the same three survivors) are those of run 032. The record
wrote 17 figures to ``runs/signoff.csv``. The setup slack, power, cell
area and wire length changed, the last three in their last digits.

The process tree peaked at 16.8 GB (``scripts/memory_peak.py``), 20
minutes in. The worst setup paths before and after are in run 040, the DRC
draws in ``runs/drc.rst``.
