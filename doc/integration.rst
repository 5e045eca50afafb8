LUBIN-NLEC integration notes
============================

These notes are for the node integration team, which places four copies of
``lubin_nlec``, one per RF port. The ports, registers and request outcomes
are in the interface document (LUBIN-NLEC interface); this page gives what
the top level must provide and how software brings the block up.

Placement at the top
--------------------

* The block is a 3:2 rectangle, long side east-west, about 207 x 138 um in
  the current layout. Its signal pins are on M1 to M7 within the block; M8
  and M9 carry its supply mesh and form its supply pins, so the top's grid
  lands on the M9 straps.
* The receive and clean ports are on the east edge and leave 329 ps inside
  the block, because the budgets give 612 ps to the RF front end and the
  upstream demodulator across the die. Place the block with its east edge
  towards them.
* The reference ports are on the west edge, from the adjacent downstream
  path, with 376 ps outside.
* APB, clocks, resets and the test ports are on the south edge. The APB
  budgets are 5 ns on ``pclk``.

Clocks and resets
-----------------

* ``clk`` is 1.0625 GHz and ``pclk`` 100 MHz, asynchronous to each other.
  Both stop only with their domain in reset.
* Port budgets count from the mean clock arrival at the port registers, so
  the top must balance its clock to the block's clock pin against the mean
  insertion delay of the block's tree, which the block's timing views
  carry.
* ``rst_n`` and ``presetn`` are asynchronous, active low, and must each be
  held for at least four ``pclk`` cycles (40 ns). Either may be asserted
  alone; the specification's reset table says what each does.

Bring-up sequence
-----------------

1. Release ``presetn`` and ``rst_n``. The core sweeps its memories for 256
   ``clk`` cycles.
2. Poll ``STATUS.core_ready`` until it reads 1. Core registers answer with
   ``pslverr`` before that.
3. Write STEP and DELAY of every band, and BAND_EN if not all bands are
   used. The bulk delay of a band is the echo delay in frames of 12 samples,
   at most 28.
4. Start the sample streams. ``rx_valid`` and ``ref_valid`` come in the same
   cycle, once every five cycles. The first ``rx_valid`` fixes the slot
   phase.
5. Set ``CTRL.adapt_en``, then ``CTRL.cancel_en`` once the echo has
   converged. A write takes effect at the next frame's lane pass.
6. ``ERRORS`` records strobe faults and resyncs; clear it by writing 1s.

Weights can be read at any time. For a consistent snapshot clear
``adapt_en`` first, because a read during adaptation may return a weight
from before or after the current frame's update.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. In shift mode both
are 1, both clocks run at 10 ns, the reset synchronizers are bypassed so
that the tester drives ``rst_n`` and ``presetn``, and four chains run from
``scan_in[3:0]`` to ``scan_out[3:0]`` (three on ``clk``, one on ``pclk``).
``scan_out`` is zero while ``scan_en`` is low.

Hand-off views
--------------

``make signoff`` rebuilds the block to its GDS, routed netlist and DEF, and
the sign-off extracts the parasitics from that layout. ``make handoff`` then
writes the views into ``build/handoff/`` from the final database:

==========================  ===========================================================
file                        content
==========================  ===========================================================
``lubin_nlec.gds``          the layout; the SRAM macros are empty cells, as the kit's
``lubin_nlec.lef``          abstract: signal pins on M4 and M5 by edge, supply pins on
                            the M8 and M9 straps, obstructions below
``lubin_nlec_ss.lib``       timing model at SS 0.63 V 100 C
``lubin_nlec_ff.lib``       timing model at FF
``lubin_nlec.v``            the final netlist
``lubin_nlec.spef``         parasitics extracted from the routed database
``lubin_nlec.sdc``          the functional constraints as shipped
==========================  ===========================================================

Each corner's timing view comes from a session with that corner alone and
from the functional constraints without the driving cells, so that the fast
view carries the fast clock-to-output delays. ``make check-handoff`` holds
the views to each other and to the netlist's ports. The shipped SDC sources
the sign-off helper for its port budgets, and the timing views leave out
the clock-crossing bounds, which are set with ``-to``. The top must build a
macro grid onto the block's M9 straps.
