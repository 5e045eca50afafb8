Runs
====

Each row is one run of the flow on the full design. Slack is at SS in func;
before the clock tree the clocks are ideal and the wires are estimated from
the placement. The records beside this file give the cause and the fix of
each run that decided something.

=====  ===========================  ==========  ========  ========  ======  ========  =====  ==========
run    what                         stage       WNS (ps)  TNS (ps)  hold    overflow  DRC    cell area
=====  ===========================  ==========  ========  ========  ======  ========  =====  ==========
001    first synthesis, LANES = 4   synthesis   -11 (1)   n/a       n/a     n/a       n/a    10,429 um²
002    first placement              placement   +51.3     0         +8.4    0.10 (2)  n/a    12,121 um²
003    register file box 28 x 20    placement   +45.3     0         +10.0   0.10 (2)  n/a    12,085 um²
=====  ===========================  ==========  ========  ========  ======  ========  =====  ==========

(1) Synthesis's own estimate of the layout. (2) Density overflow of global
placement; a trial global route of run 003 had no overflow. Cell area
counts standard cells and taps, without the macros' 2,575 um².
