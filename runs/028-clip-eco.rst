Run 028: release 1.2, the CLIP ECO on the release 1.1 routed database
=====================================================================

The cones of run 027 go into the leakage ECO's routed database
(``build/leakage/final.odb``). ``make clip-eco`` runs the comparison, the
insertion with placement and global route (``eco/clip/eco.tcl``), the
detailed route with fill, flavours and repair (``eco/clip/route.tcl``), the
GDS, both modes' timing on sign-off's extraction and a picture of the
touched region. No other stage of the flow runs again. Each stage keeps its
database and a stamp of its inputs, and the whole ECO takes about 2 minutes
on 8 threads.

Insertion
---------

The script finds every release object by query: registers by name, other
nets by their driver's instance and pin or by their port. A new pin that
several equal release nets could feed takes the earliest, with 0.5 ps per
um of distance added. A release net that would take 3 or more new pins, or
that has under 80 ps of setup slack, drives its new pins through a buffer
beside its driver, so that its own paths keep their speed; the new read mux
put up to 27 pins on one select line of the release's mux before this rule
and missed setup by 107 ps. An input port is reached through its port
buffer, and ``pwdata[16]``, which had none, gets one (67 buffers in all).

New cells take the free sites nearest to the mean place of their pins:
1,520 fillers come out there and the fill goes back in the gaps after
routing. Every start cell is locked during legalization and placed again
after it, and sign-off counts no fill, so no start cell is moved or
removed.

The 20 new flops are SDFHx1 scan flops (QN only, as the patched netlist's
DFFHQNx1). Each takes the leaf of the nearest start flop that has the same
clock source as its neighbour in the RTL (the ungated ``clk`` for CLIP and
``out_clip``, the request and capture gates for bit 16 of the bridge), on a
leaf that keeps no more sinks than the largest leaf of its buffer's master
in the release:

=============================  ==================  ======================
new flops                      leaf                sinks after
=============================  ==================  ======================
10 of clip and clip_count      clknet_leaf_174     20
7 of clip_count                clknet_leaf_175     17
``u_synthesis.out_clip``       clknet_leaf_196     9
``request_data[16]``,          the gates' leaves   26 each
``cfg_wdata[16]``
=============================  ==================  ======================

Chains 0 and 1 tie as the shortest clk chains (5,396). Splicing the 19 clk
flops into chain 0 would add 340.2 um of scan wire and into chain 1 102.5
um, so they go into chain 1, each between the two consecutive members
nearest to it (ten splices); chain 1 becomes 5,415. ``request_data[16]``
goes into chain 3, the pclk chain, which becomes 70. ``scan_chains.txt`` is
written again for the shift simulation.

Routing and repair
------------------

835 nets lose their wires and are routed again, incrementally in global
route and then in detail (0 violations, 3 s). Sign-off counts 1,462 nets
rerouted, since the router moves some neighbours aside. New cells then drop
a flavour by the leakage ECO's first bars (SLVT to LVT above 100 ps, LVT to
RVT above 150 ps, at SS in func): 119 went to RVT. After that first route
setup read -56.9 ps at SS and hold -15.1 ps at FF (the path from
``pwdata[16]`` to ``request_data[16]``) on the router's extraction. The
layout tool's loop of repair, routing and extraction then works on the new
nets alone, with every start cell locked: it added 17 buffers for slew,
hold and setup and resized new cells.

==========================================  =====
cells added                                 count
==========================================  =====
gates of the cones                          303
scan flops                                  20
buffers for release nets and the port       67
repair buffers                              17
total (sign-off's ``cells_added``)          407
==========================================  =====

117 are RVT, 267 LVT and 23 SLVT. No start cell is removed, resized or
moved. The gates that drove the old next state of ``rdata`` and the APB
decode stay in place with no load (20 gates), as DR-28 decided.

======================================  ===========  ===========
worst slack (ps), sign-off extraction   release 1.1  release 1.2
======================================  ===========  ===========
func setup, SS                          +20.03       +17.08
func hold, FF                           +7.95        +7.95
shift setup, SS                         +726.36      +726.25
shift hold, FF                          +7.95        +7.95
======================================  ===========  ===========

The worst func setup path is still a release path.

.. image:: 028-clip-eco-region.png
   :width: 600

The picture shows the core with the 407 new cells in green: most beside
the configuration unit west of centre, the bridge's near the south edge,
and ``out_clip`` on the east side.

Proof against the patched synthesis
-----------------------------------

Sign-off's proof of the final netlist against the patched synthesis
compares every register from matching states. It found no register that
differs, but left registers undecided whose cones the two syntheses build
otherwise, in units that the ECO does not touch:

==========================================  ======================================
attempt                                     undecided
==========================================  ======================================
synthesis as the script stood               31: u_front.u_basis (15) and
                                            u_kernel.u_step.mantissa (16)
the same with patience 4                    16: u_kernel.u_step.mantissa
synthesis built like the release's choices  16: u_kernel.u_step.mantissa
the same with patience 4 (run 029)          16: u_kernel.u_step.mantissa
ABC on that miter, 100 times the            no answer
conflicts, 30 minutes
==========================================  ======================================

The mantissa is ``rnd(step * {1, recip}, 16)``, a 16 x 16 multiplier that
the release maps with 112 full adders and the patched synthesis with 111,
so no internal point of the two matches. ``scripts/prove_cones.py`` proves
those 16 next states equal instead: it cuts both cones at their registers
and ports, splits on the band select and the three reset inputs, carries
the constants through both cones, and runs every value of the 31 operand
bits that remain through generated C. All 16 cofactors are equal (``make
clip-prove``, 2 minutes on 8 cores), and with one mantissa bit of the
synthesis inverted it stops with a counterexample (``make
clip-prove-bad``). The item stays in ``signoff/pending`` as a tool row.

The project's own equivalence script, run against the patched RTL, ended
inconclusive both with the patched synthesis's hints and with the
release's (it paired no registers), so it is not among the release 1.2
checks; sign-off's ``rtl`` check of the final netlist against the patched
RTL passes.
