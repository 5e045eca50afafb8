010: make signoff from a clean checkout
=======================================

Commit c8103c0 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there in one go on eight cores: synthesis, every
layout stage, the GDS, the whole sign-off with four jobs, and the project's
own checks. It took 42 minutes 33 seconds. Synthesis and every layout
stage took about 2 minutes of that (the logs of a second such run, 011,
give 1 minute 51 seconds from the start to the GDS), sign-off 40 and the
project's checks the rest.

The rebuild was exact. The synthesized netlist and the final DEF had the
same checksums as those built stage by stage in the working tree for runs
008 and 009, so the figures of run 008 stand for this layout.

::

    PASS  slack        36 of 36 items passed, 686 s
    PASS  ir           2 of 2 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 2157 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 2182 s
    PASS  mutants      2 of 2 items passed, 2375 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks then passed on the final netlist and layout::

    CHECK scan PASS: 4 chains of 5396/5396/5397/69 flops shift a 10922-cycle pattern out whole, ...
    CHECK slvt-share PASS: 8.0% of 84345 cells are SLVT (6740), limit 35%
    CHECK read-wires PASS: longest read-port net 29.5 um routed (_049671_ to u_kernel.g_lane[0].u_lane.sample_i[7]$_DFF_P_), limit 60 um
    CHECK read-paths PASS: in func and shift no exception touches a register-file read path; ...
    CHECK latency PASS: latency 460 cycles in all 88 figures (limit 480), at most 5 cycles a sample (limit 5), 96 runs on final and synth
    xcheck: no unknown control output after reset
    sign-off and project checks passed

This is the first SIGNOFF PASS of the design. The layout's own figures
from the flow's last report were setup +26.3 ps and hold +7.5 ps in func,
and +762 ps setup in shift, on the flow's extraction.

Left open by this run:

* mutants passed with four survivors, one of them the overlap-store reset
  value in the synthesis lane, which no case reached. The restarts run
  added after this run kills it (``doc/testbench.rst``).
* The deck checked 59 of 294 windows, as sign-off draws them. The rest of
  the die was not checked for DRC.
* The final floorplan check (``make check-final``) did not exist yet. It
  was added after this run and passed on the same DEF (59.7%, fill not
  counted).
