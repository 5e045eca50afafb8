Run 031: release 1.2.1, the proof reference by incremental synthesis and the dead logic
=======================================================================================

Run 029 left sign-off's proof of the CLIP ECO layout undecided on the 16
next states of ``u_kernel.u_step.mantissa``. Its reference was a fresh
synthesis of the whole patched copy, which builds the untouched step
multiplier with 111 full adders where the release synthesis has 112. The
step unit's RTL is unchanged and so is its logic in the layout, so the
points were undecided because of what was compared, not because of the
change.

Reference
---------

``make clip-reference`` makes the reference as an ECO's incremental
synthesis does. The cone comparison (``eco/clip/cones.py``) runs against the
release synthesis, which make rebuilds byte for byte, in place of the
release 1.1 layout. It finds the same 20 new and 20 changed registers as
the ECO (``cones.tsv`` equal line for line) and writes a patch of 304
gates. ``eco/clip/reference.py`` applies that patch to the release text:

::

    cones: 16258 release registers, 16277 patched, 20 new, 20 changed
    reference: 64847 release cells kept, 20 new registers, 304 new gates,
    20 registers rewired, 324 new nets

Every release cell and connection is kept, which the script checks after
writing, and only the data pins of the 20 changed registers are rewired.
The reference keeps ``u_kernel.u_step.level[2]``, as the layout does. The
script stops if a changed register keeps its release cone:
``make clip-reference-bad`` leaves out the cone of ``u_bridge.rdata[3]``
and fails with "changed registers keep their release cones:
u_bridge.rdata[3]".

The reference is proved against the full patched synthesis:

==========================  ======  ==============================================
check                       result  figure
==========================  ======  ==============================================
clip-reference-check        PASS    16,278 registers against 16,277, 0 new, 0
                                    changed; 1,120 proofs with z3, seed 7, 8,192
                                    patterns
clip-reference-check-bad    PASS    fails on the release synthesis (40 registers
                                    differ) and on ``u_config.errors[0]`` read on
                                    another clock gate
clip-prove                  PASS    16 mantissa registers equal in 16 cofactors,
                                    every value of the 31 remaining operand bits
clip-prove-bad              PASS    fails on ``mantissa[7]`` inverted
==========================  ======  ==============================================

A first form of the check proved every register by z3, except the mantissa.
It did not pass: z3 gave no answer in 120 s on the D input of
``u_front.u_basis.low_i[14]``, after 15 minutes, and the review's runs
stopped on ``high_i[14]`` at 60 s. Those basis registers are untouched. The
check now proves the units that the patch may touch (``u_apb``,
``u_bridge``, ``u_config``, ``u_synthesis.out_*``) and every point whose cone
reads one of their registers, and compares the rest by signatures.

Dead logic
----------

The rewiring of the changed registers leaves their release next-state logic
without a load. The ECO (``eco/clip/eco.tcl``) now sweeps it back from the
old data nets once every new pin is connected, gate by gate, until a gate
still has a load. It removed 180 cells: the old read multiplexer of
``rdata`` and the APB decode, with 14 repair inverters and buffers
(``build/clip/eco/removed_cells.txt``). Each is listed under the frozen
check's ``except``, and ``make clip-removed`` checks the list against the
ECO's and that no new cell is left without a load (one, as in release 1.1).

==========================  ==================  ==================
figure                      run 028             this run
==========================  ==================  ==================
cells added                 407                 412
cells removed               0                   180
new cells R / L / SL        117 / 267 / 23      171 / 222 / 19
setup, func at SS (ECO)     +17.08 ps           +17.05 ps
hold, FF (ECO)              +7.95 ps            +7.95 ps
release nets buffered       67                  67
nets touched                835                 831
==========================  ==================  ==================

The lighter loads let more new cells take RVT. The repair loop still adds
six buffers on release nets that carry no new load (``rebuffer11064``,
``11065``, ``11067``, ``11068``, ``11071``, ``11072``), with 35 release pins
behind them (DR-34). The region picture is ``031-clip-eco-region.png``.

Trial
-----

``signoff run signoff/lubin_nlec_clip.toml --only logic`` on this layout
and reference (7 cores):

::

    PASS  equiv        6 of 6 items passed, 158 s
    PASS  frozen       12 of 12 items passed, 202 s
            note: placement: frozen.except allows 180 changes
            note: clock_tree: frozen.except allows 20 changes
    PASS  rtl          7 of 7 items passed, 1054 s

The proof that took 35 minutes and left 16 points undecided in run 029
passed in under 3 minutes, so the tool row for equiv was withdrawn.

Review
------

A review of the construction before the record run (DR-31 to DR-36) found
no missed cone, no kept cone that changes function and no live cell among
the removed ones. Its findings were faults of the checks: the reference
check replayed the construction's own signatures, outputs and clock-gate
enables were compared by signatures only, clocks were not compared, and
``clip-removed`` had no bad input. Each is fixed as the table in
``doc/design_review.rst`` says, and the ECO's patch came out byte for byte
the same with the new comparison.
