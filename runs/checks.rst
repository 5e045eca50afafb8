Project checks
==============

The LUBIN-NLEC macro needs checks that sign-off does not make: the scan
chains must shift, no control output may stay unknown after reset, the
placed design must keep its utilization, the SLVT share must stay low, the
register-file read wires must stay short, no exception may touch a read
path, and the bench's latency must hold on netlists. The final netlist is
also proved equal to the RTL with the flow's own proof, beside sign-off's.
``make signoff`` runs all of them on the final netlist and layout after the
sign-off run, and
``make checks-bad`` (with ``make xcheck-bad``) shows that each can fail.

Results on the final layout
---------------------------

These lines come from ``make signoff`` from a clean checkout (run 014), on
``build/flow/10_final.v`` and ``10_final.def`` of the layout with the scan
chains ordered by clock leaf. The latency figures are read from that run's
own gate simulation. The bad inputs below were made from the layout of
runs 008 to 012, before the reorder.

======================  ========================================  ==========  ======
target                  figure                                    limit       result
======================  ========================================  ==========  ======
``check-final``         56.6% (12,738 um² of cells and taps,      51 to 67%   PASS
                        2,575 um² of macros, 9,491 um² of fill
                        not counted)
``check-scan``          4 chains of 5396, 5396, 5397 and 69       exact       PASS
                        flops, each out after exactly its length
``check-slvt``          8.8% SLVT (6,392 of 72,963 cells)         35%         PASS
``check-read-wires``    30.1 um routed, no net whose pins span    60 um       PASS
                        more than its wire
``check-read-paths``    768 pairs, group clk, captured at 941 ps  no          PASS
                        in func, required 876.7 to 895.7 ps; no   exception
                        read path in shift
``check-latency``       460 cycles in all 88 figures, 5 cycles    480, 5      PASS
                        a sample, 96 runs on final and synth
``xcheck``              no unknown control output after reset     none        PASS
``equiv-final``         EQUIVALENT, scan_en held at 0, the scan   proof       PASS
                        outputs taken off both designs
======================  ========================================  ==========  ======

Bad inputs on the final layout
------------------------------

``make checks-bad`` copies the final netlist, chain record and DEF, checks
that the scan check passes on the copy, spoils one input for each check and
requires a FAIL line from every check. The latency input is the gate-level
logs of run 009. ``make xcheck-bad`` runs the four-state bench without any
reset.

======================  ==================================  =======================================================
check                   bad input                           failure line
======================  ==================================  =======================================================
``check-scan``          SI of the 2699th flop of chain 1    chain 1: chain cut after
                        tied low                            ``u_kernel.u_regfile.g_entry[7].term5[0]$_DFF_P_``,
                                                            flop 2698: the data reaches no SI pin and not
                                                            scan_out[1]
``check-scan``          SI pins of the 2699th and 2706th    chain 1: the netlist holds 5389 flops, the record 5396
                        flops of chain 1 exchanged
``check-slvt``          LVT cells made SLVT                 40.0% of 84345 cells are SLVT (33739), limit 35%
``check-read-wires``    lane 0 ``sample_i[3]`` moved to     1 routed read-port nets span more than their wire,
                        the far corner of the die           such as ``_065235_`` (181.1 um of pins, 9.0 um of wire)
``check-read-paths``    func constraints with a multicycle  mode func: ``g_entry[2].term3[3]`` to lane 0
                        of 2 from ``g_entry[2].term3[3]``   ``sample_i[3]``: captured at 1882.0 ps, the period is
                        to lane 0 ``sample_i[3]``           941.0 ps (1 of 768 pairs)
``check-latency``       one gate-level latency raised to    latency differs between runs: 461 in 1
                        461                                 (final/test=apb_reset.ones), 460 in 87
``check-final``         every logic cell placed twice       utilization: 109.4% lies outside 51 to 67%
``xcheck``              no reset at all                     unknown core output at 96000: clean_valid x
``equiv-final``         one NAND2x1 of the final netlist    ended with 1, Verdict: NOT-EQUIVALENT (exit 1)
                        made an AND2x2
======================  ==================================  =======================================================

The read-wire check first passed its moved register on the routed DEF,
because it measured the wire that the router had left and the wire did not
follow the cell. It now fails any routed read net whose pins span more
than 2 um beyond its wire. On the final DEF no net does.

The results on the placed design of 23:44, before routing, follow. They
are kept because the scan, read-wire and read-path methods are described
with them.

Results on the placed design
----------------------------

The run below is on the placed design of the flow's detailed placement
(``build/flow/6_place.v`` and ``6_place.def`` of 23:44, ``scan_chains.txt``
of 23:43), the first one with the register file and the lane operand
registers held at the die centre. The latency figures come from sign-off's
gate simulation run alone into ``build/checks/gatesim``, on the synthesized
netlist and on the netlist that sign-off wrote from the placement of 23:28.


======================  ========================================  ==========  ======
target                  figure                                    limit       result
======================  ========================================  ==========  ======
``check-scan``          4 chains of 5396, 5396, 5397 and 69       exact       PASS
                        flops, each out after exactly its length
``check-slvt``          15.9% SLVT (10,868 of 68,332 cells)       35%         PASS
``check-read-wires``    29.8 um by half-perimeter (estimate)      60 um       PASS as
                                                                              estimate
``check-read-paths``    768 pairs, group clk, captured at 941 ps  no          PASS
                        in func; no read path in shift            exception
``check-latency``       460 cycles in all 88 figures, 5 cycles    480, 5      PASS
                        a sample, 96 runs
======================  ========================================  ==========  ======

Scan shift
~~~~~~~~~~

The simulator runs the netlist from X in shift mode (``scan_en`` and
``test_mode`` high, both resets released as the tester holds them) with the
kit's cell models, renamed at run time for the L and SL cells. Each chain gets
its own pseudo-random stream for 10,922 cycles, so the pattern that leaves a
chain is more than 5,500 bits long. We take the polarity from the netlist:
every scan flop inverts (the kit's SDFH has only QN), buffers and inverters on
the path count too, and the output gate does not invert. A chain of an even
number of flops therefore comes out true.

=====  =====  ======  ======  ==========  =====  ========  ===========
chain  clock  record  traced  polarity    delay  compared  first known
=====  =====  ======  ======  ==========  =====  ========  ===========
0      clk    5396    5396    true        5396   5526      5396
1      clk    5396    5396    true        5396   5526      5396
2      clk    5397    5397    inverted    5397   5525      5397
3      pclk   69      69      inverted    69     10853     69
=====  =====  ======  ======  ==========  =====  ========  ===========

The chains hold all 16,258 scan flops. Every output stays unknown until
exactly the chain's length, which confirms the delay independently of the
pattern match.

Read wires
~~~~~~~~~~

A read-port net is any net between a register-file entry flop and a lane's
``sample_i`` or ``sample_q`` register, found by tracing the netlist of the
DEF, 769 nets in all. The entry address logic is left out. On a placed DEF
the figure is the half-perimeter of each net's pins and the check can pass
only as an estimate. On a routed DEF it is the net's whole routed wire,
branches to other loads included.

The placement before the register-file box put lane 1's operand registers
40 um south of the register file:

============================  ===================  ==================
placement                     longest read net     verdict
============================  ===================  ==================
23:25, no box                 68.8 um estimate     FAIL
23:25, read nets routed       68.8 um routed       FAIL
23:44, box at the die centre  29.8 um estimate     PASS as estimate
============================  ===================  ==================

Before the design was routed, we tried the routed mode on a copy of the
23:25 placement in which only the read nets and their fan-in were routed.
The final layout's routed figure is 30.1 um (run 014).

Read paths
~~~~~~~~~~

Every sample operand bit is read from exactly the eight entries of its term
and bit, which the timer's fan-in confirms, so we check all 768 pairs in each
mode of the sign-off configuration. In func each pair is a setup path of clk
in group clk, captured at 941 ps, with required times of 882.5 to 895.2 ps
(ideal clocks, no parasitics). In shift no pair is timed, because
``scan_en = 1`` holds SE of all 96 operand registers and deselects D. With
that one case analysis lifted, all 768 pairs are ordinary clk paths captured
at 10,000 ps, so nothing else in the shift constraints touches them.

Not checked
-----------

* Clock-pin slew. Neither the func nor the shift constraints set
  ``set_max_transition -clock_path``, so there is no limit to check.
* Capture through the scan chains. The scan check only shifts. A chain
  that ends on a synchronizer's first stage fails the floorplan check, and
  the ``scan_en`` tree is timed by sign-off in shift.
* The latency check reads the logs of one gate simulation. In ``make
  signoff`` that is the sign-off run's own, on the final netlist.
* The read-path check of the placed design used ideal clocks. Exceptions do
  not depend on that, the slack figures do.
