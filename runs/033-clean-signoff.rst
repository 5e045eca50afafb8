Run 033: make signoff from a clean checkout, release 1.2.1
==========================================================

``make signoff`` on a clean clone of commit 84b4faf with an empty build
folder. It rebuilt every layout and the proof reference, ran the three
sign-offs side by side on five cores each, then the project's checks on
each layout, the power reports and the leakage figures; it took 113
minutes, with the release run of run 034 and other work beside it.

The three layouts came out byte for byte as before:

===========  ========================  ========================  =============
layout       DEF md5                   GDS md5                   as in
===========  ========================  ========================  =============
1.0          28b00f57                  61ffb15b                  run 023
1.1          922cb622                  cd23eb24                  run 023
1.2.1        3b332b0c                  fa948cc1                  runs 031, 032
===========  ========================  ========================  =============

The reference (``build/clip/reference/lubin_nlec.v``, md5 cac667c1) was
the same as well.

==========================  ==============================================  =========
configuration               verdict                                         checks
==========================  ==============================================  =========
``lubin_nlec``              SIGNOFF PASS                                    29 passed
``lubin_nlec-leakage``      SIGNOFF PASS                                    30 passed
``lubin_nlec-clip``         SIGNOFF PASS, on the second start (below)       30 passed
==========================  ==============================================  =========

The first ``lubin_nlec-clip`` run was ended by the kernel's out-of-memory
killer about two minutes in, after its design check: four sign-offs, the
equivalence runs and compiles were sharing the machine's 47 GB, and the
sign-off process held 8.3 GB. The target went on with the other two and the
project's checks. The run was started again by the same command on the same
checkout once run 034 had ended (cores 8 to 14, three jobs, 67 minutes):

::

    PASS  equiv        6 of 6 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec-clip: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The target therefore ended with "sign-off failed:
signoff:build/signoff/lubin_nlec-clip.log clip:check-latency". The latency
check had found no report, because the second run was still going. After it
ended, the three steps that read its outputs were run again in the same
checkout, and passed:

::

    CHECK latency PASS: latency 460 cycles in all 88 figures (limit 480),
    at most 5 cycles a sample (limit 5), 96 runs on final and synth
    CHECK power-report PASS: SS 53.1 mW, TT 55.0 mW, FF 59.2 mW in all
    REPORT leakage: cell leakage at SS 0.7116 mW, 62.8% below 1.9132 mW

Every other project check passed on all three layouts:

==========================  =====================================================
release 1.2.1 check         result
==========================  =====================================================
final floorplan             PASS
clip-reference-check        PASS: 16,278 registers against 16,277, 0 new, 0
                            changed; 1,120 proofs with z3
clip-prove                  PASS: 16 registers, 16 cofactors, every value
scan shift                  PASS: chains of 5,396 / 5,415 / 5,397 / 70 flops
SLVT share                  PASS: 6.5% of 72,750 cells (RVT 63.1%, LVT 30.4%)
read-port wires             PASS: 38.3 um
read paths                  PASS: no exception on a read path
latency                     PASS (after the second run, above)
four-state reset            PASS: no unknown control output after reset
count stop, RTL             PASS: 66,252 clean samples, 237 APB accesses
count stop, ECO netlist     PASS: the same, 14 s
removed cells               PASS: 180 removed and excepted, 1 cell without a
                            load as in the start layout
==========================  =====================================================

Releases 1.0 and 1.1 passed their checks as in run 030, including the
project's equivalence proof. The leakage target of release 1.1 passed
(0.7072 mW at SS, 63.0% below release 1.0).

This checkout predates the project's equivalence proof of release 1.2.1
among its checks (commit 4807624); that proof fails on this layout (run
035), so ``make signoff`` from 4807624 on fails on it.
