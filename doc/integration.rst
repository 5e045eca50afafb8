LUBIN-NLEC integration notes
============================

``lubin_nlec`` is a hard macro of 207.36 × 138.24 um for the node SoC,
which places four copies, one per RF port. These notes give what the top
level must provide around it. The ports, registers and request outcomes are
in the interface document (LUBIN-NLEC interface), and the arithmetic and
schedule in the specification (LUBIN-NLEC specification). Figures name the
run that made them (records in ``runs/``). The notes describe release
1.3, whose CLIP layout is the one handed off: it keeps the ports, pins and
outline of the earlier releases, has the CLIP register, and its frame
sequencer runs on through five frames without ``rx_valid`` before it stops.

Placement
---------

* The block is a 3:2 rectangle, long side east-west. Its signal pins lie on
  the die edge, on M4 on the west and east edges and on M5 on the south
  edge. No pin is on the north edge.
* The receive and clean ports face the RF front end and the upstream
  demodulator, so place the block with its east edge towards them.
* Inside the block, cells stop 2.16 um from the die edge. We expect the top
  to keep its own standard cells a further 3 um away (a halo of 3 um round
  the block), so that its wires reach the M4 and M5 pins without detours.
  This halo was not tried in a real top.
* The abstract blocks M1 to M7 over the whole block. M8 and M9 hold only
  the block's supply straps, which are its supply pins, and are otherwise
  open.
* Mirrored copies keep the pin layers but swap east and west. The receive
  budgets assume the east edge faces the front end, so a mirrored copy
  needs its own check of the wire lengths at the top.

Pins
----

Stretches are along the edge from the die's south-west corner, in um.

==========================================  =====  ======  =====  ===============  ===========================
pins                                        dir    edge    layer  stretch          budget outside the block
==========================================  =====  ======  =====  ===============  ===========================
``ref_valid``, ``ref_i[15:0]``,             in     west    M4     34.56 to 89.86   376 ps of 941 on ``clk``
``ref_q[15:0]``
``rx_valid``, ``rx_i[15:0]``,               in     east    M4     71.89 to 118.89  612 ps of 941 on ``clk``
``rx_q[15:0]``
``clean_valid``, ``clean_i[15:0]``,         out    east    M4     19.35 to 66.36   612 ps of 941 on ``clk``
``clean_q[15:0]``
``psel``, ``penable``, ``pwrite``,          in     south   M5     6.22 to 74.65    5 ns of 10 on ``pclk``
``paddr[11:0]``, ``pwdata[31:0]``,
``pstrb[3:0]``, ``pprot[2:0]``
``prdata[31:0]``, ``pready``, ``pslverr``   out    south   M5     6.22 to 74.65    5 ns of 10 on ``pclk``
``pclk``, ``presetn``                       in     south   M5     76.72 to 80.87   clock, asynchronous reset
``clk``, ``rst_n``                          in     south   M5     82.94 to 87.09   clock, asynchronous reset
``scan_en``, ``test_mode``,                 in     south   M5     128.56 to        5 ns of 10 in shift
``scan_in[3:0]``                                                  153.45
``scan_out[3:0]``                           out    south   M5     128.56 to        5 ns of 10 in shift
                                                                  153.45
==========================================  =====  ======  =====  ===============  ===========================

Every input has a buffer at its port and every output a buffer before it.
The budgets assume a BUFx4 (RVT) driver at each data input, a BUFx8 (RVT)
at each clock, and 4 fF on each output, as the block's constraints do.

Supply
------

VDD and VSS are pins on the block's M8 and M9 straps, which cover the whole
block. Each strap is 2.0 um wide, VDD and VSS 1.2 um apart, and each net
repeats every 6.4 um, on M9 running north-south and on M8 east-west. Below
them a mesh of M7 (0.544 um every 20 um), M6 and M5 reaches the rails and
the nine SRAM macros. The top's grid lands on the M9 straps as pins, with
a macro grid that connects to them (``add_pdn_connect`` onto the block's
straps). A strap of the top's own drawn exactly over the block's is dropped
by the grid builder, so the top must not rely on drawing across the block.

The block's static IR drop was judged with bumps every 40 um on each rail,
each a 16 um pad feeding the M9 straps under it, and stays within 2% per
rail (1.44% on VDD and 1.42% on VSS on the CLIP layout, run 048). The requirement's 2% is for
the block alone. At the top the drops add, so the top's own grid down to
the M9 straps needs a budget of its own.

Clocks and port timing
----------------------

``clk`` runs at 1.0625 GHz and ``pclk`` at 100 MHz, asynchronous to each
other. Every port budget counts from the mean clock arrival at the block's
port registers, so the top balances its clock to the block's clock pin
against that mean insertion delay. The timing views carry the insertion
delay in their arcs, and the clock report (``make clock-report``) gives it
at each corner:

======  =====  =========  ======  ======  ======  ======
corner  clock  sinks      min     mean    max     skew
======  =====  =========  ======  ======  ======  ======
SS      clk    registers  208.6   218.9   259.4   50.9
SS      clk    macros     261.2   269.6   279.1   17.9
SS      pclk   registers  52.2    65.4    87.9    35.7
FF      clk    registers  120.7   128.7   153.3   32.7
FF      clk    macros     147.6   153.0   161.2   13.6
FF      pclk   registers  30.8    38.4    51.7    20.9
======  =====  =========  ======  ======  ======  ======

The figures are in ps, from the rising edge at the clock pin to each
sink's clock pin, midway between the early and late arrival, on the CLIP
layout of release 1.3 and sign-off's extraction (run 050). Shift gives the
same figures. The registers on port paths stand within 18.2 ps of the mean
at SS and 11.1 ps at FF for ``clk``, and within 22.5 ps for ``pclk``. Of
the 16,280 registers, 15,669 (96.2%) sit behind one of the 257 clock gates.

The views come from the CLIP layout of release 1.3, one session a
corner, from constraints without driving cells, on sign-off's extraction
and timed by the same timer, so that the SS view's session reads sign-off's
setup at SS and the FF view's session its hold at FF, each within 0.001 ps
(+21.104 ps and +8.460 ps, as sign-off's record, runs 047 and 050).
The SPEF files beside them are that extraction. The views' delay arcs (the
early and the late clock-to-output of each output, and the clock tree
paths) leave out the constraints' ±5% derates, which the top applies with
its own; the setup and hold constraints at the inputs carry them. The
setup arcs of ``rst_n`` and ``presetn`` are measured against the block's
941 ps bound on their paths, which counts no clock latency, so a top that
applies the same bound reads the block's own slack. A top that times a
reset as a plain clocked input reads them pessimistic by the clock latency
to the synchronizers, which the clock report gives. The
resets have no hold arcs, since their hold is a false path. Each view gives a
``minimum_period`` for each clock (``clk`` 919.9 ps at SS, 528.2 ps at FF)
and a minimum pulse width on each clock pin, the largest that a sink of the
tree needs: its Liberty group at its clock slew plus the pulse's shrink on
the way to it, with the derates. For ``clk`` that is 122.5 ps high (an
SDFHx3 RVT flop) and 123.2 ps low (an SDFHx1 RVT flop) at SS, and 59.5
and 65.9 ps at FF, against pulses of 470 ps; for ``pclk`` 72.5 and 82.6 ps
at SS. The open timer itself lists no pulse-width check on this layout,
because a false path or maximum delay from a clock (the crossing bounds)
drops every pulse-width check of that clock's sinks. The stand-alone SDCs
(``lubin_nlec_func.sdc`` and ``lubin_nlec_shift.sdc`` in the hand-off
folder) write each budget as a plain input or output delay against the
register that sits at the mean arrival, so they read in any timer without
the sign-off helper. The crossings between ``clk`` and ``pclk`` are bounded to one
core period inside the block. The timing views leave out exceptions that end
inside the block, so the views can be tighter than the block on those
paths.

Resets and bring-up
-------------------

* ``rst_n`` and ``presetn`` are asynchronous, active low, and each enters a
  two-flop synchronizer in each clock domain. Hold each low for at least
  four ``pclk`` cycles (40 ns), with both clocks running. Either may be
  asserted alone, and the specification's reset table says what each
  clears. No port accepts a transfer while the logic behind it is in reset.
* After release the core sweeps its memories for 256 ``clk`` cycles. Poll
  ``STATUS.core_ready`` until it reads 1. Core registers answer with
  ``pslverr`` before that.
* Write STEP and DELAY of every band, and BAND_EN if not all bands are
  used. The bulk delay of a band is the echo delay in frames of 12 samples,
  at most 28.
* Start the sample streams. ``rx_valid`` and ``ref_valid`` come in the same
  cycle, once every five cycles. The first ``rx_valid`` fixes the slot
  phase.
* Set ``CTRL.adapt_en``, then ``CTRL.cancel_en`` once the echo has
  converged. A write takes effect at the next frame's lane pass.
* ``ERRORS`` records strobe faults and resyncs. Write 1s to clear it.
* From release 1.2, ``CLIP`` (0x01C) counts the clean samples whose output
  quantization saturated, up to 0xFFFF, and bit 16 tells that one did since
  the last clear. Read it at any time, and write bit 16 to clear both. A
  count that keeps rising points to a diverging kernel or a receive level
  beyond range.

The cleaned signal comes out 460 cycles after every receive sample taken
with ``rx_valid``, also across a pause of the stream, in every run of the
testbench on RTL and on the final netlist. After the stream stops, the block
runs on for five frames (300 cycles) without ``rx_valid`` and then waits for
the stream again; a stream that comes back at another phase is taken within
six frames. Weights can be read
at any time. For a consistent snapshot clear ``adapt_en`` first, because a
read during adaptation may return a weight from before or after the current
frame's update.

Scan
----

Every flop is a scan flop (SDFH, which has only an inverted output, so the
chains invert at every stage). There are four chains.

=======  ========  =============
chain    clock     flops
=======  ========  =============
0        ``clk``   5,397
1        ``clk``   5,416
2        ``clk``   5,397
3        ``pclk``  70
=======  ========  =============

The CLIP ECO adds the 20 flops of CLIP and of bit 16 of the write data: 19
to chain 1 and one to chain 3 (run 046). In shift mode ``scan_en`` and
``test_mode`` are 1, both clocks run at 10 ns and the reset synchronizers
are bypassed, so the tester holds ``rst_n`` and ``presetn`` high. A pattern
shifts 5,416 cycles, 54.2 us at 100 MHz,
with the unload of one pattern overlapped with the load of the next.
``scan_out`` is zero while ``scan_en`` is low. The project's scan check
shifts a pattern through all four chains of the final netlist and reads it
back whole. No ATPG was run, so the fault coverage is not known.

Power
-----

The leakage ECO swaps cells off the critical paths to higher threshold
flavours, and the CLIP ECO adds its 398 cells at the same rule and removes
186, so 65.3% of the 73,492 cells are RVT, 31.1% LVT and 3.6% SLVT (run
048). On the testbench's sustained workload at the
typical corner the block draws 71.45 mW (sign-off, run 048), of which the
nine macros take 57.3 mW. That is 0.25 mW over the CLIP ECO's goal of at
most 71.2 mW, a miss that the README lists. The macros' share follows the fakeram models, so
the total is an estimate. The project's power report (``make
power-report``) gives, for the CLIP layout and the leakage layout, in mW
(run 048):

=======  ================  ================  ================
corner   cell leakage      cell total        macro leakage
                                             (estimate)
=======  ================  ================  ================
SS       0.617 (0.613)     11.99 (11.98)     1.160
TT       0.073 (0.073)     14.13 (14.12)     1.160
FF       0.044 (0.044)     18.51 (18.50)     1.160
=======  ================  ================  ================

The leakage layout's figures are in parentheses; the base layout leaked
1.704 mW at SS. SS is at 100 C, TT at 25 C and FF at 0 C, which is why FF leaks less
than TT. The macros' views are typical only and give the same leakage at
every corner. The timing views carry the block's leakage at their corner,
macros included (1.710 mW at SS, 1.200 mW at FF, without activity, run
050). The workload is the bench's, not a measured traffic mix, and the
switching of the macros' read-data nets is left out of the report's cell
totals.

Estimates
---------

The nine SRAM macros are the kit's fakeram abstracts. Their Liberty views
are typical only, with no slow or fast corner, and their layout is empty.
Every figure that rests on them is an estimate: the timing of the paths
into and out of the macros (which carry a doubled derate instead), the
macros' share of power, and the drop under them, which takes 1.5 mW for
each 256x32 macro and 2 mW for each 64x64 one. The GDS keeps the macros as
empty cells, so the top's DRC and LVS see only their pins and blockages.

Not checked
-----------

* The block has not been placed and timed in a real top, with the views,
  a top-level grid or four copies side by side.
* The halo and the top's grid connection above were not tried on the final
  views.
* The abstract carries no antenna data, since the kit's technology LEF has
  no antenna rules.
* Sign-off's DRC deck ran on draws of windows of the die, not on all of it
  (README).
* The views' minimum pulse width takes no reconvergence credit, so it errs
  on the safe side.
