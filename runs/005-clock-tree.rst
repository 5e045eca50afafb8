005: clock tree and repair at both corners
==========================================

The clock-tree stage (``make cts``) ran on the placement of run 003 with the
slow and fast corners loaded together. clk has 16,189 register sinks and
the nine macros' 14 clock pins, pclk 69 sinks. The builder made 1,544
buffers for clk (latency 222 to 243 ps at SS, 21 ps of tree skew, 33 ps
largest slew at a register) and 7 for pclk. The whole stage takes about
two minutes on eight cores.

Macros on one far leaf
----------------------

The first try took the macros' clock pins off before the tree and hung each
on the nearest register leaf afterwards. All four history banks landed on
one leaf, up to 58.6 um from its buffer, and the macro clock arrived late::

    263.10  263.10   clock network delay (propagated)     (bank 2, FF)
    118.26  118.26   clock network delay (propagated)     (launching flop, FF)
     50.00  317.27   library hold time
    -40.60   slack (VIOLATED)   after 14,760 hold buffers

Each macro now gets a BUFx6f of its own, 4 um in front of its clock pins in
the pin channel, driven from the net above the nearest register leaf. The
macro is then clocked at the level of the leaves (101 ps at FF on the
receive delay line, against 73 to 78 ps on its launching flops).

Hold margin
-----------

With a hold margin of 10 ps, hold repair found 11,044 endpoints and added
14,760 buffers (+7.9% area). Only 69 endpoints missed hold with no margin.
Scan paths (QN into the next SI) are among them: they are timed in func
too, and need the padding for shift anyway. A margin of 5 ps took 9,874
buffers (+5.1%).

Gates without a buffer below them
---------------------------------

The builder let 31 clock gates (register-file entries, configuration
groups, 11 to 32 registers each) drive their registers directly, after
sizing them up to ICGx8DC. Each now gets one BUFx4 below it, so that every
register hangs on a buffer. These branches come out one buffer later than
the rest of the tree, which the repair absorbs.

=====================================  =================  ================
figure (SS setup, FF hold, estimated)  first try          final
=====================================  =================  ================
macro clock latency (bank 2, FF)       263 ps             about 100 ps
hold WNS before repair                 -136.9 ps          -46.7 ps
hold buffers                           14,760             9,874
setup WNS / TNS after repair           +0.3 / 0 ps        +19.7 / 0 ps
hold WNS after repair                  -40.6 ps           +5.1 ps
cell area, utilization                 16,187 um², 60%    15,764 um², 58%
=====================================  =================  ================

The receive port registers and the register-file box kept their regions
(190 and 772 cells in them after the stage, hold buffers included).

Not checked here: clock slew at the typical corner and port skew, which
sign-off measures on the routed design (run 007).
