Run 038: make signoff from a clean checkout, release 1.2.1 with its own proof
=============================================================================

``make signoff`` on a fresh clone of commit 04ce20f with an empty build
folder, started once, with nothing else running on the machine. It rebuilt
every layout, the proof reference and the proof hints, ran the three
sign-offs two at a time on all cores, then the project's checks on each
layout, the power reports and the leakage figures. It ended with exit 0
after 8,613 s (144 minutes)::

    sign-off and project checks passed
    exit 0 after 8613 s

The layouts came out byte for byte as before:

===========  ========================  ========================  =============
layout       DEF md5                   GDS md5                   as in
===========  ========================  ========================  =============
1.0          28b00f57                  61ffb15b                  run 023
1.1          922cb622                  cd23eb24                  run 023
1.2.1        3b332b0c                  fa948cc1                  runs 031 to 033
===========  ========================  ========================  =============

The reference (``build/clip/reference/lubin_nlec.v``) is cac667c1, as in
run 033.

Sign-off and memory
-------------------

==========================  ===================  =========  ============================  =========
configuration               verdict              checks     peak memory of the run        time
==========================  ===================  =========  ============================  =========
``lubin_nlec``              SIGNOFF PASS         29 passed  15.0 GB at 3 min              53 min
``lubin_nlec-clip``         SIGNOFF PASS         30 passed  19.5 GB at 17 min             59 min
``lubin_nlec-leakage``      SIGNOFF PASS         30 passed  17.9 GB at 27 min             52 min
==========================  ===================  =========  ============================  =========

The first two ran side by side and the machine's available memory fell to
14.1 GB at its lowest; the leakage run started when ``lubin_nlec`` ended,
and the lowest point during it was 21.1 GB. The largest single process was
the sign-off command itself (6.4 to 8.6 GB). The peaks of the three add up
to 52.4 GB, more than the machine's 47 GB, so three at once would have
depended on their peaks not meeting. Run 036 had measured 16.1 GB for
``lubin_nlec-clip`` alone; here it reached 19.5 GB, earlier in the run.

Project checks
--------------

Every project check passed on all three layouts:

==========================  =====================================================
release 1.2.1 check         result
==========================  =====================================================
final floorplan             PASS
clip-reference-check        PASS: 16,278 registers against 16,277, 0 new, 0
                            changed; 1,120 proofs with z3
clip-prove                  PASS: 16 registers, 16 cofactors, every value
own proof (equiv-final)     PASS: EQUIVALENT (exit 0), 1,730 of 1,730 compare
                            points, 16,278 of 16,278 registers paired
scan shift                  PASS: chains of 5,396 / 5,415 / 5,397 / 70 flops
SLVT share                  PASS: 6.5% of 72,750 cells
read-port wires             PASS: 38.3 um
read paths                  PASS: no exception on a read path
latency                     PASS: 460 cycles in all 88 figures
four-state reset            PASS: no unknown control output after reset
count stop, RTL             PASS: 66,252 clean samples, 237 APB accesses
count stop, ECO netlist     PASS: the same, 11 s
removed cells               PASS: 180 removed and excepted
power report                PASS: TT 55.0 mW in all
==========================  =====================================================

Releases 1.0 and 1.1 passed the same checks, their own proofs among them
(1,730 of 1,730 points, 16,258 registers paired, with the same script). The
leakage target of release 1.1 passed (0.7072 mW at SS, 63.0% below release
1.0) and the leakage figure of release 1.2.1 reads 0.7116 mW, 62.8% below.

A first clean run, of commit 1d7ec6d, was stopped after ``lubin_nlec`` had
passed (29 checks, 16.0 GB peak): the memory sampler also wrote its line
into the sign-off's log, so the log no longer ended with the verdict and the
recipe would have read every sign-off as failed. Commit 04ce20f writes the
figures to their own file only.
