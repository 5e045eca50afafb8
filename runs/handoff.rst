Hand-off views
==============

``lubin_nlec`` goes to the node integration team as a hard macro with seven
views. ``make handoff`` writes them into ``build/handoff`` from the final
routed database of ``build/flow`` (run 006 and its ECO), and ``make
check-handoff`` holds them against each other. The three layout sessions take
about 20 seconds in all on four cores.

=====================  ==========================================================
file                   content
=====================  ==========================================================
``lubin_nlec.gds``     copy of the flow's GDS
``lubin_nlec.lef``     abstract: pins, supply straps and blockages
``lubin_nlec_ss.lib``  timing view at SS, from a session with SS cells alone
``lubin_nlec_ff.lib``  timing view at FF, from a session with FF cells alone
``lubin_nlec.v``       copy of the final netlist
``lubin_nlec.spef``    extracted wires, 88,038 nets
``lubin_nlec.sdc``     copy of the func constraints
=====================  ==========================================================

How the views are written
-------------------------

* Each timing view comes from a session that loads one corner's cell
  libraries and the macros' typical views, reads the SPEF and runs
  write_timing_model. With two corners in one session the fast view keeps
  the slow minimum period (see below).
* The views read ``build/handoff/views.sdc``, which is the func SDC without
  its two ``set_driving_cell`` lines. Those lines name RVT buffers, and a
  session of FF cells alone cannot read them at all. The top gives its own
  drivers in any case.
* The kit's extraction rules hold one model, so one extraction serves both
  corners, as it does in the flow. There is no separate FF SPEF.
* The abstract blocks every layer from M1 to M7 over the whole die and leaves
  M8 and M9 open, where the supply straps are the pins.
* Every stage depends on a stamp of its inputs' content. No flow stage is a
  prerequisite, so ``make handoff`` never rebuilds the layout. A second run
  with nothing changed takes 3 seconds and writes nothing.

Figures
-------

The abstract is 206.496 x 138.24 um with 203 pins. VDD and VSS each have ten
M9 straps and seven M8 straps of 1.6 um (``USE POWER`` and ``USE GROUND``).

=====  =========  ======  =====
edge   direction  layer   pins
=====  =========  ======  =====
west   input      M4      33
east   input      M4      33
east   output     M4      33
south  input      M5      64
south  output     M5      38
=====  =========  ======  =====

The sessions found the same slack as the flow's final report (setup +26.09
ps at SS, hold +6.76 ps at FF). From the SS and the FF session::

    worst slack max 26.09
    clk period_min = 914.91 fmax = 1093.01
    worst slack min 6.76
    clk period_min = 524.57 fmax = 1906.31

The arcs below are read from the views at zero slew and at the 4 fF load of
the func constraints. The setup and hold values are the larger of rise and
fall, and the clock-to-output is the worst over every output of the clock.

====================================  ======  ======
figure (ps)                           SS      FF
====================================  ======  ======
setup ``ref_valid`` to clk            -51.0   -39.4
hold ``ref_valid`` to clk             117.5   78.7
setup ``rx_i[0]`` to clk              -34.8   -34.4
hold ``rx_i[0]`` to clk               105.1   76.3
setup ``psel`` to pclk                148.4   76.6
hold ``psel`` to pclk                 -11.9   0.4
setup ``pwdata[0]`` to pclk           84.5    39.7
hold ``pwdata[0]`` to pclk            -29.9   -6.2
setup ``rst_n`` to clk (no hold)      -161.2  -98.1
clock to output, clk                  287.8   166.8
clock to output, pclk                 160.3   85.5
clock latency, clk, max               249.5   152.0
clock latency, clk, min               176.3   109.7
clock latency, pclk, max              89.0    52.1
clock latency, pclk, min              44.8    26.5
minimum period, clk                   914.9   524.6
minimum period, pclk                  443.4   244.6
====================================  ======  ======

The clock latencies come from the routed tree on extracted wires, so the top
can balance its clock against them directly. ``scan_in``, ``scan_en`` and
``test_mode`` are held at 0 by the func constraints and carry no arcs, and
neither do the unread ``pwdata[31:16]`` and ``pprot``.

Traps tried
-----------

We wrote the fast view a second time from one session with both corners
loaded (the flow's corner set-up), naming the fast corner for the model. Its
arcs equalled those of the single-corner view, but its minimum periods were
the slow ones (914.9 ps for clk, 443.4 for pclk). Without a named corner the
model is refused when several are loaded.

With the drivers kept, in an SS session that also loads the RVT library, the
SS view came out the same as without them, byte for byte. We saw no driver
delay in the arcs here, so the derived SDC is needed for the FF session
rather than for the figures.

A trial top in OpenROAD placed the block and built an M8 and M9 grid over
it, with 1.6 um straps every 20 um set between the block's own, once from
the abstract as the tool writes it and once from ours:

===============================  ==============  ==============
abstract                         M9 straps       over the block
===============================  ==============  ==============
M8 and M9 blocked over the die   4               0
M8 and M9 open                   24              20
===============================  ==============  ==============

Where the top's straps lay exactly on the block's own, the grid builder
dropped them with either abstract, so the top must join the block's straps
as pins (a macro grid) rather than draw over them.

Check
-----

``scripts/check_handoff.py`` holds the views to the final netlist's 201
ports. It fails when:

* a LEF pin is missing, extra, of the wrong direction, on another edge than
  its interface's or off its edge's pin layer (M4 on the west and east, M5
  on the south), or a signal pin lies above M7,
* VDD or VSS is not on M8 and M9, a layer from M1 to M7 is not blocked over
  the die, or M8 or M9 has a blockage,
* OpenSTA cannot read a Liberty view, or a view lacks a port, has another
  cell or another direction,
* the two views have different arcs, or the fast clock-to-output of any
  output, the fast minimum period or the fast clock latency is not below the
  slow one,
* the SPEF's ports or design name, or the GDS's top cell and extent, differ.

``make check-handoff-bad`` takes ``rx_valid`` out of the FF view and runs the
check on it, which must fail::

    FAIL: fast view: ports without a pin: rx_valid
    FAIL: the corners' views have different arcs: rx_valid hold_rising, rx_valid setup_rising
    CHECK handoff FAIL: 2 faults in the views
    CHECK handoff-bad PASS: the check failed on the view without rx_valid

On the FF view from the two-corner session it fails as well::

    FAIL: clk: minimum_period is 914.9 ps in the fast view, not below the slow view's 914.9 ps
    FAIL: pclk: minimum_period is 443.4 ps in the fast view, not below the slow view's 443.4 ps
    CHECK handoff FAIL: 2 faults in the views

A LEF with ``ref_valid`` moved to the east edge and made an output gave two
faults (direction and edge), and a truncated Liberty file failed in OpenSTA.

Open
----

* ``build/flow`` still has the grid of before the change to 2 um straps every
  6.4 um, so these views carry 1.6 um straps every 20 um. The trial layout
  ``build/flow2`` has the new grid: its views pass the check with 31 and 32
  M9 straps of 2 um for VDD and VSS, setup +33.3 ps at SS, hold +6.9 ps at
  FF and a clk clock-to-output of 330.9 and 188.8 ps. The views must be
  written again once the flow is rebuilt.
* The shipped SDC sources the sign-off helper for its port budgets, so the
  receiving team needs that helper or the budgets written out as numbers.
* write_timing_model leaves out exceptions given with ``-to`` or
  ``-through``, which here are the clock-crossing bounds. The views can be
  tighter than the block on such paths.
* The macros have typical views only, with doubled derates, in both corners.
* The technology LEF has no antenna rules, so the abstract has no antenna
  data. The GDS keeps the macros as empty cells.
* The views have not been timed at a top, and the LEF pins have not been
  compared with the GDS shapes.

Views of the final layout
-------------------------

The views were written again from the layout of runs 013 and 014, with
the scan chains ordered by clock leaf, and ``make check-handoff`` passed on
them (201 ports in the LEF, both views, the SPEF and the netlist; the fast
clock-to-output below the slow one on all 67 outputs). The clock figures of
the two views were:

===========================  ========  ========
figure (ps)                  SS        FF
===========================  ========  ========
max clock tree path (clk)    267.9     160.6
min clock tree path (clk)    187.2     116.5
minimum period (clk)         911.7     528.9
max clock tree path (pclk)   87.4      50.3
min clock tree path (pclk)   45.1      27.0
minimum period (pclk)        449.7     247.7
===========================  ========  ========
