Run 036: proof hints that describe the release 1.2.1 layout, and the memory of one sign-off
===========================================================================================

The project's proof of the CLIP ECO layout against the patched RTL (``make
equiv-final`` with the release 1.2 inputs) left the 16 step mantissa bits
undecided in run 035. The layout keeps the release's step multiplier (112
full adders), and the hints given to the checker were the patched
synthesis's, whose multiplier has 111.

Fix
---

``eco/clip/hints.py`` (``make clip-hints``) writes one hint folder in the
way the incremental reference is built. Each bit-level stage of the release
synthesis (``filled`` to ``sized``, 16 of the 27) is kept, and every
register that holds one of the 20 new or 20 changed bits is replaced, with
its cone, by the same stage of the patched synthesis. The ladder is the
release's with the lines of the 20 new registers added. The word-level
stages (``read`` to ``words``) stay off the ladder, since the widened
``cfg_wdata`` no longer fits the release's readers there. The script stops
on a register list that leaves out a new register (``clip-hints-bad``), on a
register bit that the patched stage lacks or that the merge would lose, on
a register that is neither in the release nor touched, and on two drivers of
one net.

Trials on the ECO layout, patched RTL, 4 or 6 threads:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - hints
     - time
     - last line
   * - patched synthesis's (run 035)
     - 2,955 s
     - INCONCLUSIVE (exit 2): 16 points undecided, the step mantissa
   * - release's stages, new registers added
     - 965 s
     - INCONCLUSIVE (exit 2): 20 points undecided, the 20 changed
       registers (u_apb.access, u_bridge.rdata ...)
   * - release's stages, three middles merged
     - stopped at 1,680 s
     - no end after 28 minutes
   * - every stage merged, word stages left out by the checker
     - 71 s
     - EQUIVALENT (exit 0); the checker itself left the word stages out
       ("a connection of 17 bits to a pin of 16")
   * - every stage merged, new bits of a widened word on nets of their own
     - stopped at 780 s
     - no end after 13 minutes
   * - bit-level stages merged (committed)
     - 67 s
     - EQUIVALENT (exit 0): 1730 of 1730 compare points proved, 16278 of
       16278 registers paired by the ladder, 65 RTL bits removed

The last form is the one committed. The ladder served, and no stage was
left out.

The bad input still fails
-------------------------

``clip-equiv-bad`` (the new ``clip_eco_260``, a NAND2x1, made an AND2x2)
must end NOT EQUIVALENT with a counterexample. It ended inconclusive after
796 s::

    Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)
    diagnosis: no trace: runs made paired registers differ, but no port showed it
    ladder: budget-exhausted: 66715 compare points are not decided

The changed gate feeds the next state of ``u_bridge.rdata[2]`` to ``[4]``.
The checker refutes that rung, drops the ladder, and then looks for a run
that shows the difference at a port. From ``u_bridge.rdata`` a value reaches
``prdata`` only through the bridge's acknowledge handshake between ``clk``
and ``pclk``, and no run found it. Every new NAND2x1 of the ECO feeds
``u_bridge.rdata`` or ``u_config.clip_count``, none a port within one
cycle. The proof does not pass the bad input, but it does not name the
difference either, so the target fails and stays a listed miss. The
release's own bad input (a gate before a macro pin) ends NOT EQUIVALENT.

Memory of one sign-off
----------------------

``signoff run signoff/lubin_nlec_clip.toml -j 3`` on the current layout,
sampled by ``scripts/memory_peak.py`` while helpers and proofs shared the
machine::

    memory lubin_nlec-clip: peak 16.1 GB of the process tree at 43 min
    (largest process python3 7.9 GB), lowest available 16.6 GB, 74 min, exit 0
    SIGNOFF PASS lubin_nlec-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults

Three such runs could need 48 GB if their peaks met, more than the
machine's 47 GB, and that is how run 033 lost one. ``make signoff`` now runs
two at once (``SIGNOFF_AT_ONCE``) on all cores, starts the third when one
ends, and writes each run's peak beside its log.

Not run here: the proofs of releases 1.0 and 1.1 with the same script. They
read their own synthesis's hints and are run again by ``make signoff``.
