011: make signoff with the restart streams
==========================================

Commit 76de8db adds the restart streams to the core reset run, holds the
RTL assertions off until the first reset has acted, and runs the final
floorplan check in ``make signoff``. Nothing in the RTL, the constraints or
the layout scripts changed, so the design was built again from a clean
checkout to see the whole target pass with the new bench.

``make signoff`` took 50 minutes 30 seconds on eight cores. CI and a DRC
draw ran beside it, so it was slower than run 010. The synthesized netlist
and the final DEF were the same as in runs 008 to 010, and sign-off gave the
same figures (setup +32.7 ps, hold +6.9 ps, 72.3 mW)::

    PASS  bench        16 of 16 items passed, 1293 s
    PASS  gatesim      24 of 24 items passed, 2562 s
    PASS  drc          3 of 3 items passed, 2692 s
    PASS  mutants      2 of 2 items passed, 2848 s
            note: survivor 3 (all): rtl/lubin_history.sv:227: 'band_chan == 2'd2' stuck at 1, ...
            note: survivor 11 (all): rtl/lubin_lane.sv:219: bit 0 of a constant inverted in 'value < -18'sd32768', ...
            note: survivor 99 (control): rtl/lubin_analysis.sv:67: u_front.u_chan_b5.u_ram.read_enable stuck at 1
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK final PASS
    ...
    CHECK latency PASS: latency 460 cycles in all 88 figures (limit 480), at most 5 cycles a sample (limit 5), 96 runs on final and synth
    sign-off and project checks passed

=================================  ==================  ==================
figure                             run 010             run 011
=================================  ==================  ==================
mutants caught (all)               27 of 30            28 of 30
mutants caught (control)           19 of 20            19 of 20
clean samples in the core reset    576                 4,944
run
project checks                     6                   7 (check-final)
=================================  ==================  ==================

The overlap-store mutant of run 010 is caught now. The three survivors are
read in ``doc/testbench.rst`` as beyond any test at the ports.

A first try of this commit's bench, with the restart streams as a
thirteenth run, failed sign-off's design check (``bench/runs: 13 runs (at
most 12)``) in CI. That is why the streams now end the core reset run.

Two clean builds gave GDS files that differed only in their date fields.
The GDS is now written without dates, which a third clean build checks.
