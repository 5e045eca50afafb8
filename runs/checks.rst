Project checks on the placed design
===================================

The placed LUBIN-NLEC macro needs five checks that sign-off does not make:
the scan chains must shift, the SLVT share must stay low, the register-file
read wires must stay short, no exception may touch a read path, and the
bench's latency must hold on netlists. We run them with ``make checks`` and
show that each can fail with ``make checks-bad``. The run below is on the placed
design of the flow's detailed placement (``build/flow/6_place.v`` and
``6_place.def`` of 23:44, ``scan_chains.txt`` of 23:43), the first one with
the register file and the lane operand registers held at the die centre.
The latency figures come from sign-off's gate simulation run alone into
``build/checks/gatesim``, on the synthesized netlist and on the netlist that
sign-off wrote from the placement of 23:28.

Results
-------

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

No routed layout of the design exists yet, so we tried the routed mode on a
copy of the 23:25 placement in which only the read nets and their fan-in were
routed. Without the other nets this routing is shorter than the real one will
be.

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

Bad inputs
----------

``make checks-bad`` copies the flow's netlist, chain record and DEF, checks
that the scan check passes on the copy, spoils one input for each check and
requires a FAIL line from every check.

======================  ==================================  =======================================================
check                   bad input                           failure line
======================  ==================================  =======================================================
``check-scan``          SI of the 2699th flop of chain 1    chain 1: chain cut after
                        tied low                            ``u_kernel.u_regfile.g_entry[7].term5[0]$_DFF_P_``,
                                                            flop 2698: the data reaches no SI pin and not
                                                            scan_out[1]
``check-scan``          SI pins of the 2699th and 2706th    chain 1: the netlist holds 5389 flops, the record 5396;
                        flops of chain 1 exchanged          the pattern left after 5389 cycles; 7 of 16258 scan
                                                            flops are on no chain
``check-slvt``          16,465 LVT cells made SLVT          40.0% of 68332 cells are SLVT (27333), limit 35%
``check-read-wires``    lane 0 ``sample_i[3]`` moved to     longest read-port net 181.8 um by half-perimeter
                        the far corner of the die           (``_065235_`` to ``u_kernel.g_lane[0].u_lane.sample_i[3]``),
                                                            limit 60 um
``check-read-paths``    func constraints with a multicycle  mode func: ``g_entry[2].term3[3]`` to lane 0
                        of 2 from ``g_entry[2].term3[3]``   ``sample_i[3]``: captured at 1882.0 ps, the period is
                        to lane 0 ``sample_i[3]``           941.0 ps (1 of 768 pairs)
``check-latency``       the gate-level run logs with one    latency differs between runs: 461 in 1
                        latency raised to 461               (final/test=apb_reset.ones), 460 in 87
======================  ==================================  =======================================================

Not checked
-----------

* Clock-pin slew. Neither the func nor the shift constraints set
  ``set_max_transition -clock_path``, so there is no limit to check.
* The routed read-wire figure, until the flow routes the design.
* Capture through the scan chains, the timing of the ``scan_en`` tree and
  any chain on a synchronizer's first stage. The scan check only shifts.
* The latency check reads the logs of one gate simulation. It judges the
  final netlist that sign-off wrote when that run started, so it must be
  run again (``make checks-gatesim``) after each new layout.
* The read-path check uses ideal clocks, because the placed netlist has no
  clock tree. Exceptions do not depend on that, the slack figures do.
