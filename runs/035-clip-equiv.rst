Run 035: the project's proof of the release 1.2.1 layout against the patched RTL
================================================================================

The project's equivalence script (``make equiv-final``, ``tools/equiv.sh``)
proves a layout's netlist equal to the RTL with the synthesis's hints, a
ladder of its stages with a table that pairs each RTL register bit with its
cell. On release 1.2 it ended inconclusive and paired no registers, so it
was left out of that release's checks.

Cause
-----

The patched synthesis's table lists ``u_kernel.u_step.level[2]`` as removed,
while the ECO layout, which started from the release synthesis, keeps
``u_kernel.u_step.level[2]$_DFF_P_``. At the last rung, from the
synthesis's sized netlist to the layout, the checker refuted that
register's data point and dropped the whole ladder::

    refuted in sized to B: ["_7460_[2]:d"]
    ladder: 11.0s, budget-exhausted 66715 compare points are not decided

The search without the ladder then found no relation between the
registers. The release's hints alone refuted the changed registers at the
first rung, and the checker refused two hint folders in one job.

Fix
---

The script takes several hint folders: the ladder of the first, with a
register that it removed but the netlist keeps taking its line from a later
one (``EQUIV_CLIP_HINTS``: the patched synthesis's, then the release's). A
pass now also needs the ladder to have served, every netlist register to be
paired with an RTL bit and every compare point to be compared, since the
checker alone passed a release 1.1 netlist with an added flop that nothing
reads.

==========================================  ======  ==================================================
run (4 cores)                               time    last line
==========================================  ======  ==================================================
release 1.0 layout, frozen RTL              90 s    EQUIVALENT (exit 0): 1730 of 1730 compare points
                                                    proved, 16258 of 16258 registers paired by the
                                                    ladder, 65 RTL bits removed
release 1.1 layout, frozen RTL              108 s   the same
release 1.1 layout plus an unread flop      80 s    NOT PROVED (exit 1): netlist registers without an
                                                    RTL bit (1): spare_flop
release 1.2.1 layout, patched RTL           2955 s  INCONCLUSIVE (exit 2): the ladder left 16 points
                                                    undecided, u_kernel.u_step.mantissa[0] ...
release 1.2.1 layout, one new NAND made     871 s   INCONCLUSIVE (exit 2): the ladder left 66715 points
an AND (``clip-equiv-bad``)                         undecided
==========================================  ======  ==================================================

On release 1.2.1 all 16,278 registers are now paired and every rung closes
but the last, where the 16 step mantissa bits stay undecided. The layout
keeps the release's 16 x 16 step multiplier (112 full adders) and the
ladder describes the patched synthesis's (111), and no one synthesis's
hints describe both that multiplier and the changed logic. Cutting the
hints after the cells stage, and a synthesis of the patched copy that keeps
``level[2]``, made no progress in 30 and 11 minutes and were stopped.

The check is one of release 1.2.1's checks again (``make clip-checks``),
and it fails, so ``make clip-checks`` and ``make signoff`` fail on it. Its
bad input fails too, but without a counterexample, so
``clip-equiv-bad``, which asks for one, fails as well. Those 16 bits are
proved by sign-off's equiv against the incremental reference (run 032) and
by ``make clip-prove`` between the reference and the patched synthesis.
The 1.2.1 runs used a copy of the layout's netlist that is the same byte
for byte as the one signed off.
