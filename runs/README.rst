Runs
====

Each row is one run of the flow on the full design. Slack is at SS in func;
before the clock tree the clocks are ideal and the wires are estimated from
the placement. Hold is at FF from run 005 on. Runs 007 and 008 give
sign-off's own figures, on its extraction. The records beside this file give the cause and the fix of
each run that decided something.

=====  ===========================  ==========  ========  ========  ======  ========  =====  ==========
run    what                         stage       WNS (ps)  TNS (ps)  hold    overflow  DRC    cell area
=====  ===========================  ==========  ========  ========  ======  ========  =====  ==========
001    first synthesis, LANES = 4   synthesis   -11 (1)   n/a       n/a     n/a       n/a    10,429 um²
002    first placement              placement   +51.3     0         +8.4    0.10 (2)  n/a    12,121 um²
003    register file box 28 x 20    placement   +45.3     0         +10.0   0.10 (2)  n/a    12,085 um²
005    clock tree, macros own buf   clock tree  +19.7     0         +5.1    n/a       n/a    13,189 um²
006    routed, one ECO round        routed      +26.1     0         +6.8    0 (3)     0      13,386 um²
007    first whole sign-off         sign-off    +33.9     0         -56.1   0 (3)     0      13,259 um²
008    grid, port buffers, shift    sign-off    +32.7     0         +6.9    0 (3)     0      13,463 um²
009    same layout, --record        sign-off    +32.7     0         +6.9    0 (3)     0      13,463 um²
010    clean-checkout make signoff  sign-off    +32.7     0         +6.9    0 (3)     0      13,463 um²
011    restart streams in bench     sign-off    +32.7     0         +6.9    0 (3)     0      13,463 um²
012    final checks, make signoff   sign-off    +32.7     0         +6.9    0 (3)     0      13,463 um²
013    chains ordered by leaf       sign-off    +37.5     0         +7.8    0 (3)     0      12,610 um²
014    clean-checkout make signoff  sign-off    +37.5     0         +7.8    0 (3)     0      12,610 um²
015    fixed outline 207.36 um      sign-off    +31.0     0         +6.9    0 (3)     n/a    n/a
016    setup margin 40 ps           sign-off    +67.6     0         +7.0    0 (3)     0      12,505 um²
017    clean-checkout make signoff  sign-off    +67.6     0         +7.0    0 (3)     0      12,505 um²
018    release run (--release)      sign-off    +67.6     0         +7.0    0 (3)     0      12,505 um²
021    leakage ECO (own timing)     ECO         +20.0     0         +8.0    n/a       n/a    12,505 um²
022    ECO layout, --record         sign-off    +21.2     0         +8.0    0 (3)     0      12,505 um²
023    clean-checkout make signoff  sign-off    +21.2     0         +8.0    0 (3)     0      12,505 um²
024    ECO release run (--release)  sign-off    +21.2     0         +8.0    0 (3)     0      12,505 um²
028    CLIP ECO (own timing)        ECO         +17.1     0         +7.95   0 (3)     0      12,556 um²
029    CLIP layout, --record        sign-off    +17.1     0         +7.95   0 (3)     0      12,556 um²
030    clean-checkout make signoff  sign-off    +17.1     0         +7.95   0 (3)     0      12,556 um²
040    repair buffer taken out      ECO         +20.0     0         +7.95   0 (3)     0      12,532 um²
041    CLIP layout, --record        sign-off    +20.9     0         +7.95   0 (3)     0      12,532 um²
044    clean-checkout make signoff  sign-off    +20.9     0         +7.95   0 (3)     0      12,532 um²
045    ECO release run (--release)  sign-off    +20.9     0         +7.95   0 (3)     0      12,532 um²
046    base, mended sequencer       routed      +59.9     0         +7.40   0 (3)     n/a    12,633 um²
046    leakage ECO on it            ECO         +20.3     0         +8.46   n/a       n/a    12,633 um²
046    CLIP ECO on that             ECO         +20.5     0         +8.46   0 (3)     n/a    12,658 um²
047    base, --record               sign-off    +71.2     0         +7.18   0 (3)     n/a    12,633 um²
047    leakage, --record            sign-off    +20.5     0         +8.46   0 (3)     n/a    12,633 um²
047    CLIP, --record               sign-off    +21.1     0         +8.46   0 (3)     n/a    12,658 um²
048    clean-checkout make signoff  sign-off    +21.1     0         +8.46   0 (3)     0      12,658 um²
051    CLIP power, flavours trial   ECO         +16.0     0         +8.43   n/a       n/a    12,658 um²
052    CLIP, power goal pending     sign-off    +21.1     0         +8.46   0 (3)     0      12,658 um²
=====  ===========================  ==========  ========  ========  ======  ========  =====  ==========

(1) Synthesis's own estimate of the layout. (2) Density overflow of global
placement; a trial global route of run 003 had no overflow. (3) Gcell edges
over capacity after global routing. Run 007's hold is shift mode at SS on
the scan inputs; func hold was +6.6 ps. Cell area counts standard cells and
taps, without the macros' 2,575 um².

Run 008 passed every sign-off check but record. Run 009 wrote
runs/signoff.csv with ``--record`` and failed only on the pending row that
had waited for it, now removed. Runs 010 to 012 are ``make signoff`` from a
clean checkout, each SIGNOFF PASS with every project check passing. They
rebuilt the layout of run 008 exactly. Run 012 also gives four more DRC
draws and the count of hold buffers. Run 013 orders the scan chains by
clock leaf after the tree, which cut the hold buffers from 14,306 to 3,451,
and rewrote runs/signoff.csv with ``--record``. Run 014 is ``make
signoff`` from a clean checkout of that layout. Its picture is
``013-final.png``, and that of runs 008 to 012 is ``010-final.png``.

Run 015 is the first layout on the outline fixed at freeze, 207.36 x 138.24
um, judged by sign-off's slack, electrical and clocks checks alone, so it
has no DRC count or cell area. Run 016 repairs setup
to a 40 ps margin on it, was signed off whole with ``--record`` and rewrote
``runs/signoff.csv``. Its picture is ``016-final.png``. Run 017 is ``make
signoff`` from a clean checkout of that layout, with every project check,
and run 018 the release run on the same checkout.

Run 020 prices the release layout with the power report, as the "before"
table of the leakage ECO. Run 021 is the ECO on the release layout, with
the attempts that led to its rounds, and run 022 signs its layout off as
``lubin_nlec-leakage`` with ``--record``. Run 023 is ``make signoff`` from
a clean checkout, which rebuilds and signs off both layouts, and run 024
the release run of the ECO configuration. Run 023's rows give the ECO
layout; the release layout read as in runs 016 to 018. Run 025 writes the
hand-off views from the ECO layout. The ECO changes no cell's place or
size, so the cell area stays.

Run 026 mends the hand-off views. Run 027 is the review, patch and cone
list of release 1.2 (the CLIP register), run 028 its ECO on the release 1.1
database, and run 029 its sign-off with ``--record``, the project's checks
on its layout, a clean rebuild of all three layouts and its hand-off
views. Run 030 is ``make signoff`` from a clean checkout, which signs off
releases 1.0 and 1.1 again and leaves release 1.2 open on one tool row;
its row gives the release 1.2 layout. The cell area of runs 028 to 030
counts the ECO's 407 new cells.

Run 031 makes the proof reference of release 1.2.1 by incremental
synthesis and removes the ECO's dead logic, run 032 signs the layout off
with ``--record``, run 033 is ``make signoff`` from a clean checkout, run
034 the release run of ``lubin_nlec-clip``, and run 035 the project's own
equivalence proof of the layout, which still leaves 16 bits undecided. Run
032's rows give the release 1.2.1 layout; its cell area counts 412 new
cells and 180 removed.

Run 036 merges the proof hints of release 1.2.1 from the release and the
patched synthesis, so that the project's own proof of its layout passes,
and measures the memory of one sign-off.

Run 037 times the six buffers that the CLIP repair put on release nets
with and without each (DR-34).

Run 038 is ``make signoff`` from a fresh clone of commit 04ce20f: it ended
with exit 0, every sign-off and project check passing, and measured each
sign-off's peak memory. Run 039 is the release
run of ``lubin_nlec-clip`` after it.

Runs 040 to 045 take one repair buffer out of the CLIP ECO's layout
(release 1.2.2), sign it off, refute a bad input at a port, derate the
reset arcs of the hand-off views, rebuild all three layouts from a clean
checkout and pass the release run.

Run 046 rebuilds the three layouts on the mended frame sequencer (release
1.3): its rows give each stage's own timing, the CLIP ECO's on sign-off's
extraction. Run 047 writes sign-off's figures of the three with
``--record`` on the checks that give them.
Run 048 is ``make signoff`` from a clean checkout of commit 869c818, which
rebuilt and signed off all three; its row gives the CLIP layout. Run 049
runs the spoilt inputs of the checks that the rebuild touched, and CI. Run
050 writes and checks the hand-off views of release 1.3.

Run 051 judges the CLIP layout against its restored power goal of 71.2 mW,
which it misses, and runs three power trials on it, none of which meets
the goal; its row gives the best trial that keeps every other goal, on the
trial's own timing. Run 052 signs off the unchanged CLIP layout with the
miss listed as pending.
