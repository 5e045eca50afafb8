Run 044: make signoff from a clean checkout, release 1.2.2
==========================================================

``make signoff`` on a fresh clone of commit 3847f7a with an empty build
folder, started once, with nothing else running on the machine. It rebuilt
every layout, the buffer decisions and the removal stage of the CLIP ECO,
the proof reference and the proof hints, ran the three sign-offs two at a
time on all cores, then the project's checks on each layout, the power
reports and the leakage figures. It ended with exit 0 after 8,870 s (148
minutes)::

    sign-off and project checks passed
    exit 0 after 8870 s

The layouts came out byte for byte as built in run 040, and releases 1.0
and 1.1 as before:

===========  ========================  ========================  =============
layout       DEF md5                   GDS md5                   as in
===========  ========================  ========================  =============
1.0          28b00f57                  61ffb15b                  run 023
1.1          922cb622                  cd23eb24                  run 023
1.2.2        85ed72e7                  9e4e1de9                  runs 040, 041
===========  ========================  ========================  =============

The routed and repaired layout before the removal
(``build/clip/eco/2_route.def``) equals the final layout of release 1.2.1
(3b332b0c), and the buffer decisions came out as in run 040. The reference
(``build/clip/reference/lubin_nlec.v``) is cac667c1, as in run 033.

Sign-off and memory
-------------------

==========================  ===================  =========  ============================  =========
configuration               verdict              checks     peak memory of the run        time
==========================  ===================  =========  ============================  =========
``lubin_nlec``              SIGNOFF PASS         28 passed  15.9 GB at 23 min             49 min
``lubin_nlec-clip``         SIGNOFF PASS         29 passed  19.0 GB at 7 min              60 min
``lubin_nlec-leakage``      SIGNOFF PASS         29 passed  17.1 GB at 14 min             54 min
==========================  ===================  =========  ============================  =========

Each count is one lower than in run 038, because the ``lock`` check was not
applicable: the clone stood in a folder with no locked limits beside it, so
sign-off had nothing to compare. Every other check ran and passed. The
lowest available memory was 17.4 GB.

Project checks
--------------

Every project check passed on all three layouts. On release 1.2.2:

==========================  =====================================================
check                       result
==========================  =====================================================
final floorplan             PASS
clip-reference-check        PASS: 16,278 registers against 16,277, 0 new, 0
                            changed; 1,120 proofs with z3
clip-prove                  PASS: 16 registers, 16 cofactors, every value
own proof (equiv-final)     PASS: EQUIVALENT (exit 0), 1,730 of 1,730 compare
                            points, 16,278 of 16,278 registers paired
scan shift                  PASS: chains of 5,396 / 5,415 / 5,397 / 70 flops
SLVT share                  PASS: 6.5% of 72,749 cells (RVT 63.1%, LVT 30.4%)
read-port wires             PASS: 38.3 um
read paths                  PASS: no exception on a read path
latency                     PASS: 460 cycles in all 88 figures
four-state reset            PASS: no unknown control output after reset
count stop, RTL             PASS: 66,252 clean samples, 237 APB accesses
count stop, ECO netlist     PASS: the same, 14 s
removed cells               PASS: 180 start cells removed and excepted, 1
                            repair buffer taken out
power report                PASS: TT 55.0 mW in all
==========================  =====================================================

Releases 1.0 and 1.1 passed the same checks, their own proofs among them
(1,730 of 1,730 points, 16,258 registers paired). The leakage target of
release 1.1 passed (0.7072 mW at SS, 63.0% below release 1.0) and the
leakage figure of release 1.2.2 reads 0.7115 mW, 62.8% below.

The bad inputs (``clip-unbuffer-bad``, ``clip-equiv-port-bad``,
``clip-equiv-bad`` and the others) are not part of ``make signoff`` and
were run on their own (runs 040 and 042).
