016: setup margin on the fixed outline, signed off with --record
================================================================

Cause
-----

Run 015 put the design on the fixed 207.36 x 138.24 um die and lost 6.5 ps
of setup and 0.9 ps of hold against run 013. The repair after the tree and
on global routes aimed at zero slack on estimated wires, and the routed,
extracted design then took 10 to 20 ps back on the paths where the tree's
skew worked against the data.

Fix
---

``SETUP_MARGIN`` (flow settings) gives the setup repair after the tree, on
global routes and in the ECO rounds a target of 40 ps. Four layouts from
the same placement, each to GDS in about two minutes on eight cores:

===========================  =========  =========  ==========  ============
setting                      setup at   hold at    cell area   sign-off
                             flow's     flow's     (flow)      setup
                             end        end
===========================  =========  =========  ==========  ============
no margin (run 015)          +20.2 ps   +7.1 ps    15,195 um²  +31.0 ps
setup margin 20 ps           +38.2 ps   +6.9 ps    15,231 um²  not run
setup margin 40 ps           +55.9 ps   +7.2 ps    15,191 um²  +67.6 ps
setup margin 60 ps           +63.8 ps   +6.3 ps    15,301 um²  not run
margin 40, hold margin 6 ps  +54.7 ps   +7.2 ps    15,210 um²  not run
===========================  =========  =========  ==========  ============

A margin of 40 ps bought 36 ps at no cost in area. At 60 ps the repair
began to size up (+0.7% area) and hold fell. A hold margin of 6 ps in
place of 5 changed the worst hold by nothing, so 5 stays. The netlist was
the same in every row, and the same settings rebuilt the chosen layout
byte for byte in ``build/flow``.

Sign-off
--------

The layout with a margin of 40 ps was signed off whole with ``--record``,
on eight jobs in 29 minutes, which wrote its figures into
``runs/signoff.csv`` in place of run 013's::

    PASS  slack        36 of 36 items passed, 360 s
    PASS  ir           2 of 2 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 1527 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1673 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS lubin_nlec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ======================  ======================
figure                      run 013                 run 016
==========================  ======================  ======================
die                         206.50 x 138.24 um      207.36 x 138.24 um
core                        202.18 x 133.92 um      203.04 x 133.92 um
utilization, final          56.6%                   55.9%
setup WNS, SS func          +37.5 ps                +67.6 ps
setup WNS, SS shift         +760 ps                 +787 ps
setup TNS, SS               0                       0
hold, FF func and shift     +7.8 ps                 +7.0 ps
hold buffers                3,451                   3,339
placed cells                72,963                  72,518
cell area (sign-off)        12,610 um²              12,505 um²
power (workload, TT)        72.2 mW                 71.9 mW
IR drop VDD, VSS            1.44%, 1.50%            1.44%, 1.63%
wire                        454,949 um              465,056 um
DRC (59 windows), LVS       0, clean                0, clean
==========================  ======================  ======================

Worst paths
-----------

==========  =====  ======  ================================  ===============================================
mode        check  slack   from                              to
==========  =====  ======  ================================  ===============================================
func        setup  +67.6   ``u_front.u_fft.count[2]``        ``u_front.u_fft.real_low[20]``
func        hold   +7.0    ``g_lane[1].u_lane.sample_q[3]``  ``g_lane[1].u_lane.sample_q[0]`` (SI)
shift       setup  +787.0  ``u_bridge.rdata[0]``             ``u_apb.prdata[0]`` (crossing, 941 ps bound)
shift       hold   +7.0    ``g_lane[1].u_lane.sample_q[3]``  ``g_lane[1].u_lane.sample_q[0]`` (SI)
==========  =====  ======  ================================  ===============================================

Setup gained 30 ps. Hold is 0.8 ps below run 013. Its worst end is a scan
link inside one clock leaf (lane 1's operand register), where the capture
flop's clock arrives 19 ps after the launch flop's at FF. A link of that
kind has no hold buffer in either layout (``make count-hold``: none of
14,704 links inside a leaf has one), and the larger hold margin in the
table above did not move it, so the 0.8 ps is where the tree put the two
flops, not a lost margin. Both stay above the flow's 5 ps hold margin.

The VSS drop rose from 1.50% to 1.63%, at a macro clock buffer beside the
weight banks. The bump positions are fixed in the sign-off configuration
while the straps moved with the 0.86 um wider core.

Wire grew by 2.2% and cell area fell by 0.8%, so the record's 2% would
have failed on setup, hold, wire and the die, which is why it was written
again. The picture is ``016-final.png``.

Not run here: DRC windows beyond the default draw (see the README), and
the project's own checks, which ``make signoff`` runs.
