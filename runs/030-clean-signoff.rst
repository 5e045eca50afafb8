Run 030: make signoff from a clean checkout, three layouts
==========================================================

``make signoff`` on a clean clone of commit 6ca526d, whose layouts had
just been rebuilt from an empty build folder (run 029, 11 minutes 49
seconds, all three byte for byte). The three sign-offs ran side by side on
five cores each, with three jobs each; the whole target took 93 minutes
43 seconds. A first attempt stopped when the disk filled and was run again
from the start.

==========================  ==============================================  =========
configuration               verdict                                         checks
==========================  ==============================================  =========
``lubin_nlec``              SIGNOFF PASS                                    29 passed
``lubin_nlec-leakage``      SIGNOFF PASS                                    30 passed
``lubin_nlec-clip``         SIGNOFF OPEN, open: equiv (the tool row)        29 passed
==========================  ==============================================  =========

The release configurations pass with the unread-input allowance for
``pwdata`` moved out of the common file, and their figures equal runs 023
and 022 (setup +67.6 and +21.2 ps at SS, hold +7.0 and +7.95 ps at FF, 71.92
and 71.08 mW). ``lubin_nlec-clip`` passed everything but the proof against
the patched synthesis, which again left the 16 mantissa registers
undecided; its record check passed against run 029's rows (19 of 19), and
all 10 goals passed.

Every project check passed on all three layouts: the final floorplan, the
proof (the project's equivalence script on releases 1.0 and 1.1,
``clip-prove`` on release 1.2), the scan shift (chains of 5,396 / 5,396 /
5,397 / 69 flops, and 5,396 / 5,415 / 5,397 / 70 on release 1.2), the SLVT
share (21.2%, 6.5% and 6.5%), the read-port wires (38.3 um), the read
paths, the latency (460 cycles in 96 gate-level runs), the four-state reset
of both RTLs and the count stop of release 1.2. The three power reports
passed, the leakage target of release 1.1 passed (0.707 mW at SS, 63.0%
below release 1.0) and release 1.2's figure was reported (0.713 mW, 62.7%
below). The target ended on "sign-off failed:
signoff:build/signoff/lubin_nlec-clip.log", because only SIGNOFF PASS
passes it, and that verdict is the only failure.

::

    SIGNOFF PASS lubin_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lubin_nlec-leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OPEN  equiv        5 of 6 items passed, 2034 s
            error registers: 16 of 16277 registers' next states are undecided:
            u_kernel.u_step.mantissa[0], ...
    SIGNOFF OPEN lubin_nlec-clip (not signed off): 29 passed; open: equiv
    REPORT leakage: cell leakage at SS 0.7132 mW, 62.7% below 1.9132 mW (limit 40%)
    sign-off failed: signoff:build/signoff/lubin_nlec-clip.log

The ``--release`` run of ``lubin_nlec-clip`` was not made: it admits no
open item.
