Run 049: the project's checks on their spoilt inputs, and CI, on release 1.3
==============================================================================

The stages and checks whose inputs the rebuilt layouts renamed or moved
were run again on their spoilt inputs, in the working copy on the layouts of
run 046. Each passes only when its check fails as it must.

=========================  =================================================================
target                     result
=========================  =================================================================
``clip-stops-bad``         PASS: the comparison stopped on the constant input
                           ``_097286_/A2`` and on ``u_config.clip`` without QN, the
                           reference on two drivers of ``clip_eco_net_2`` and on the
                           unconnected input ``clip_eco_1/B1`` (commit ef10c08; before it
                           the edits named cells of the old syntheses and would not take)
``clip-unbuffer-bad``      PASS: the removal stopped on ``rebuffer13277``, marked for
                           removal after it repaired a path
``clip-removed-bad``       PASS: ``clip-removed`` failed on ``_072673_``, removed but not
                           excepted
``clip-mutants``           PASS: 23 of 23 mutants of the CLIP count and clear caught, on the
                           patched RTL of release 1.3, in 127 s on four threads
``clip-equiv-port-bad``    PASS: ``_099270_`` (AO221x1, RVT) made AOI221x1 at the D pin of
                           ``u_frame.clean_i_n[3]``; the project's proof ended NOT
                           EQUIVALENT (exit 1) with a counterexample at port ``clean_i[3]``
                           after 2 frames, in 4 min beside the clean sign-off
``clip-equiv-bad``         PASS: the new cell ``clip_eco_216`` made an AND2x2 from a NAND2x1;
                           the proof ended NOT EQUIVALENT (exit 1) with a counterexample at
                           port ``prdata[2]`` after 6 frames, in 4 min. On the release 1.2.2
                           layout the same kind of change (there at another new NAND, which
                           the input picks by rule) ended undecided, which was a listed miss
=========================  =================================================================

``make count-hold`` on the base layout: 3,539 buffers named ``hold*``
among 73,289 logic cells, 1,419 of them on chains that end only at scan
inputs.

Not run again on release 1.3: ``clip-reference-bad``, ``clip-reference-check-bad``, ``clip-prove-bad``,
``clip-xcheck-bad``, ``clip-stop-bad``, ``clip-hints-bad``,
``clip-mutants-bad`` and ``make checks-bad``. Their inputs are made from
register names or by rule, not from cell names of one synthesis.

CI
--

``bash .ci/run`` on a clean clone of commit 869c818 in ``/work``, beside
the locked limits, with an empty home folder and no other environment than
the path, while the clean sign-off of run 048 built its layouts on other
cores::

    7 passed, 0 failed
    exit 0 after 837 s

The same on a clean clone of commit 99e8317, with an empty home folder and
the run's sign-offs beside it::

    7 passed, 0 failed
    exit 0 after 765 s

Its function sign-off passed lock, design, bench (16 of 16), coverage and
mutants, with three survivors: ``lubin_history.sv`` line 227 and
``lubin_lane.sv`` line 219 in the draw over all modules, and
``lubin_analysis.sv`` line 67 in the control draw, the three that
``doc/testbench.rst`` reads. The equivalence proof of the placed netlist
read "EQUIVALENT (exit 0): 1730 of 1730 compare points proved, 16260 of
16260 registers paired by the ladder, 62 RTL bits removed".
