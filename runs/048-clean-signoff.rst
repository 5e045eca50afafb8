Run 048: make signoff from a clean checkout, release 1.3
========================================================

``make signoff`` on a fresh clone of commit 869c818 in ``/work``, beside the
locked limits, with an empty build folder, started once. It rebuilt every
layout, ran the three sign-offs two at a time on all cores, then the
project's checks on each layout, the power reports and the leakage
figures. Other runs shared the machine for part of its time: the hand-off
views and their checks (run 050), the checks' spoilt inputs (run 049) and
two CI runs. It ended with::

    sign-off and project checks passed
    exit 0 after 13728 s

The three layouts came out byte for byte as built in run 046:

===========  ============  ============
layout       DEF md5       GDS md5
===========  ============  ============
base         d8f8a2e5      88539507
leakage      8f0ff62b      8ca4950d
CLIP         6fd748c0      ae6d3af4
===========  ============  ============

Sign-off
--------

==========================  ===================  =========  ============================  =========
configuration               verdict              checks     peak memory of the run        time
==========================  ===================  =========  ============================  =========
``lubin_nlec``              SIGNOFF PASS         29 passed  15.8 GB at 34 min             83 min
``lubin_nlec-clip``         SIGNOFF PASS         30 passed  18.4 GB at 54 min             95 min
``lubin_nlec-leakage``      SIGNOFF PASS         30 passed  18.7 GB at 29 min             79 min
==========================  ===================  =========  ============================  =========

Each ran ``lock`` and ``record`` (19 of 19 figures within 2% of
``runs/signoff.csv``); the checks not applicable were antenna (the kit has
no antenna rules), rebuilt, levels and faults, and frozen for the base
layout, which freezes nothing.

=========================  ===================  ===================  ===================
figure                     base                 leakage              CLIP
=========================  ===================  ===================  ===================
setup at SS, func          +71.18 ps            +20.54 ps            +21.10 ps
worst setup path           ``u_front.u_fft.``   the CLIP layout's    ``u_front.u_chan_``
                           ``count[0]`` to                           ``b5.low[3][7]`` to
                           ``imag_low[21]``                          ``g_pair[3].``
                                                                     ``value[118]``
setup at SS, shift         +780.4 ps            +677.5 ps            +677.0 ps
hold at FF                 +7.18 ps             +8.46 ps             +8.46 ps
workload power at TT       72.22 mW             71.45 mW             71.45 mW
static IR drop VDD / VSS   1.44 / 1.42%         1.44 / 1.42%         1.44 / 1.42%
lines / branches           99.67 / 99.35%       99.67 / 99.35%       99.68 / 99.36%
mutants, all / control     93.3 / 95%           93.3 / 95%           93.3 / 95%
DRC, default draw          0 violations,        0 violations,        0 violations,
                           53,257 stock         53,257 stock         53,565 stock
                           markers              markers              markers
LVS                        0 opens of 79,180    0 opens of 79,180    0 opens of 79,392
                           nets, 0 shorts       nets, 0 shorts       nets, 0 shorts
proof against synthesis    6 of 6               6 of 6               6 of 6, against the
                                                                     incremental
                                                                     reference
gate simulation            24 of 24             24 of 24             24 of 24
=========================  ===================  ===================  ===================

The mutant survivors are the three that ``doc/testbench.rst`` reads
(``lubin_history.sv`` line 227, ``lubin_lane.sv`` line 219,
``lubin_analysis.sv`` line 67). The CLIP layout's frozen check found no
change but its exceptions: 398 cells added, 186 removed, 0 moved or
resized, 1,555 nets routed again, and its goals passed 10 of 10 (setup
+21.10 ps against 15, hold +8.46 against 5, power 71.453 against 71.57
mW, 398 cells added against 500).

Project checks
--------------

Every project check passed on the three layouts:

==========================  =====================================================
check                       result
==========================  =====================================================
final floorplan             PASS on each layout
own proof (equiv-final)     EQUIVALENT (exit 0), 1,730 of 1,730 points on each;
                            16,260 / 16,260 / 16,280 registers paired
clip-reference-check        16,280 registers against 16,280, 0 new, 0 changed;
                            1,120 proofs with z3
clip-prove                  16 registers, 16 cofactors, every value
scan shift                  5,397 / 5,397 / 5,397 / 69 flops (base, leakage);
                            5,397 / 5,416 / 5,397 / 70 (CLIP)
SLVT share                  base 15.4% of 73,280 (RVT 0%); leakage 3.6% (RVT
                            65.5%); CLIP 3.6% of 73,492 (RVT 65.3%, LVT 31.1%)
read-port wires             35.0 um on each
read paths                  no exception on a read path
latency                     460 cycles in all 88 figures, 96 gate runs, on each
four-state reset            no unknown control output after reset (base, CLIP)
count stop                  66,300 clean samples, 237 APB accesses, on the RTL
                            and on the ECO netlist (13 s)
removed cells               186 start cells removed and excepted, 1 repair buffer
power reports               TT 56.1 mW (base), 55.3 mW (leakage, CLIP) in all
leakage target              leakage layout 0.6126 mW at SS, 64.0% below the base
                            layout's 1.7036 mW (limit 40%); 38.1% with the
                            macros' typical views
CLIP layout's leakage       0.6165 mW, 63.8% below; 38.0% with the macros
==========================  =====================================================

The run took 229 minutes, 81 more than run 044, because the hand-off views,
the spoilt inputs and two CI runs shared the machine with it.
