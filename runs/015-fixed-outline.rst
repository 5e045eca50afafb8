015: first layout on the fixed outline
======================================

The outline was fixed at 207.36 x 138.24 um (``DIE_SIZE``), 0.86 um wider
than the die that runs 001 to 014 derived from the cell area. The core is
203.04 x 133.92 um, 3,760 sites by 496 rows, and the synthesized netlist is
that of run 013. Macro places, pin groups, the east strip and the register
file box follow from the new core by the same rules, so every macro and
pin stretch moved by at most 0.86 um.

The flow reached GDS in 2 minutes 6 seconds on eight cores. Sign-off's
slack, electrical and clocks checks (``--only``, on a copy of the layout)
passed, but the margins fell below those of run 013::

    PASS  electrical   13 of 13 items passed, 492 s
    PASS  slack        36 of 36 items passed, 493 s
    PASS  clocks       16 of 16 items passed, 1063 s
    figures: period_ns=0.941 setup_slack_ns=0.030966 hold_slack_ns=0.006922

====================  ==========  ==========
figure                run 013     run 015
====================  ==========  ==========
die                   206.50 um   207.36 um
setup, SS func        +37.5 ps    +31.0 ps
hold, FF              +7.8 ps     +6.9 ps
setup, flow's end     +29.3 ps    +20.2 ps
====================  ==========  ==========

The worst path of the flow's last report runs from
``u_synthesis.phase[4]`` through the inverse DFT's input muxes and a carry
chain to ``u_synthesis.u_idft.g_z[3].g_entry[3].value[19]``. Its launch
clock arrives 230.9 ps after the edge and its capture clock 180.6 ps, so 50
ps of skew work against a path of 830 ps of logic. The placement moved
enough with the wider core to put these two registers on leaves far apart
in the tree, and the repair after the tree stopped at zero slack on
estimated wires, so routing and extraction took the rest.

The fix is a setup margin for the repairs (run 016).
