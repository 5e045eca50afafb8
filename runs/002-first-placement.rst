002: first placement of the full design
=======================================

The full flow ran through detailed placement on the netlist of run 001
(``make place``), in under two minutes on eight cores.

.. image:: 002-first-placement.png

Scan chain ending on a synchronizer
-----------------------------------

The pclk chain ended on ``u_apb.u_ready_sync.meta``, the first stage of the
core-ready synchronizer. Its D comes through the synchronous reset gate, and
both the stitcher and the floorplan check only looked through buffers and
inverters for a flop of the other clock. Both now search the D cone three
gates deep. The check was run again on the old layout and fails as it
should, which is also the record of the check failing on a bad input::

    note: scan: chain 3 on pclk, 69 flops, ends at u_apb.u_ready_sync.meta$_DFF_P_
    FAIL: scan: chain 3 ends on the first synchronizer stage u_apb.u_ready_sync.meta$_DFF_P_
    FLOORPLAN CHECK FAIL: 1 faults

After the fix the chain ends on ``u_rst_n_pclk_sync.stable``, a second stage.

Figures
-------

Slack is at SS in func, with ideal clocks and wires estimated from the
placement.

=====================  ==============
setup WNS / TNS        +51.3 / 0 ps
hold WNS               +8.4 ps
utilization            53.3%
global place overflow  0.10
=====================  ==============

The worst setup ends, 200 endpoints of clk by unit: lanes 50, fft 48,
error stage 31, basis 23, the b3 and b5 channels 21, synthesis lane 10.

The register file landed at the die centre (98.7, 66.7 um), but the lanes
were placed 30 to 45 um south-east of it, so the net into a lane operand
register reached 60 um by its half-perimeter, at the requirement's limit
before routing. Run 003 takes this up.

Checks
------

* ``make equiv``: EQUIVALENT (mode replace, scan_en held at 0, scan outputs
  removed) in 83 s.
* ``make early``: SIGNOFF PARTIAL with lock, placement (taps), constrained,
  exceptions and sdc passed. It ran in a copy of the checkout with a
  design.json written for the trial, as the project has none yet.
* The first floorplan held only the 33 receive input registers in the east
  strip: the registers behind the input ports sit behind their reset gates,
  which the search did not pass. It now passes two gates, and all 66 are
  held.

Not checked: clock tree, routing, hold after the tree, IR drop, DRC.
