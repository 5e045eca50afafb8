003: register file and lane operands at the centre
==================================================

A read of the register file is one cycle from the entry registers through
the 16-to-1 mux to the lane's operand register, and its routed net must stay
under 60 um. Run 002 left the lanes away from the register file. The entry
registers and the lanes' ``sample_i`` and ``sample_q`` registers (480 in all)
are now held in one box at the die centre. The receive port registers are
also held in a 4.3 um band at the east edge, so the rest of the 12 um
macro-free strip takes logic.

.. image:: 003-register-file-box.png

=========================================  ==========  =========  =========
figure                                     run 002     box 36x24  box 28x20
=========================================  ==========  =========  =========
longest net into an operand register       60.1 um     48.2 um    30.1 um
longest net one gate further back          42.4 um     50.5 um    44.0 um
setup WNS (SS, func, ideal clocks)         +51.3 ps    +48.0 ps   +45.3 ps
hold WNS                                   +8.4 ps     +8.7 ps    +10.0 ps
=========================================  ==========  =========  =========

Lengths are half-perimeters of the placed nets, not routed lengths. The
28 x 20 um box stays.

The worst setup ends by unit, 200 endpoints of clk: fft 55, lanes 35, error
stage 31, basis 18, b3 channel 17, receive channel 11, b5 channel 10, step
control 9. The worst path::

    Startpoint: u_front.u_fft.count[1]$_DFFE_PP_
    Endpoint: u_front.u_fft.y_i[59]$_DFF_P_
    ... 21 cells, two full adders, 839.5 ps of data ...
    45.33   slack (MET)

Flow checks, floorplan check, early sign-off and proof
------------------------------------------------------

* ``make flow-check``: FLOW CHECK PASS, FLOORPLAN CHECK PASS (utilization
  54.1%, 66 of 66 port registers in the east band, chains of 5,396, 5,396,
  5,397 and 69 flops).
* ``make early``: SIGNOFF PARTIAL with lock, placement (taps), constrained,
  exceptions and sdc passed; presetn and rst_n are timed by set_max_delay
  alone (in the trial copy, as in run 002).
* ``make equiv``: EQUIVALENT, mode replace with scan_en held at 0.
* ``signoff run --only crossings,structure`` on the placed DEF: crossings
  pass with the entries now in the configuration. structure fails on one
  unread input, ``penable``, which the APB slave never reads.
* A trial global route found no overflow (13.8% of the tracks used; the
  tightest spot, 121% of what detailed routing fills, at the mouth of the
  weight channel).

Not checked: clock tree, routing, hold after the tree, IR drop, DRC.
