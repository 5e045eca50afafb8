012: make signoff with the final checks
=======================================

Commit ec54fdb adds two project checks to ``make signoff``, the floorplan
check on the filled layout (``check-final``) and the proof of the final
netlist against the RTL (``equiv-final``), makes the read-wire check fail
a routed net whose pins span more than its wire, and writes the GDS
without dates. It was built from a clean checkout and signed off in one
``make signoff``, which took 54 minutes 31 seconds on eight cores, with CI
beside it for the first 25::

    PASS  gatesim      24 of 24 items passed, 2731 s
    PASS  drc          3 of 3 items passed, 2810 s
    PASS  mutants      2 of 2 items passed, 2980 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lubin_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK final PASS
    CHECK equiv-final PASS: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    CHECK scan PASS: 4 chains of 5396/5396/5397/69 flops shift a 10922-cycle pattern out whole, ...
    CHECK slvt-share PASS: 8.0% of 84345 cells are SLVT (6740), limit 35%
    CHECK read-wires PASS: longest read-port net 29.5 um routed (_049671_ to u_kernel.g_lane[0].u_lane.sample_i[7]$_DFF_P_), limit 60 um
    ...
    xcheck: no unknown control output after reset
    sign-off and project checks passed

The final DEF had the same checksum as in runs 008 to 011, so sign-off's
figures are those of run 008. The GDS had the same checksum as one streamed
in the working tree from that DEF, so the stream now repeats byte for byte.

DRC draws
---------

Sign-off's deck runs on 59 of the die's 294 windows of 10 um. We drew four
more sets on the same layout with ``signoff run --only drc --seed N``
(seeds 1 to 4, 8 to 22 minutes each, beside runs 011 and 012). Every draw passed with no violation
outside the rules that stock blocks break:

=====  ===============  ==========  =================
seed   windows          violations  stock markers
=====  ===============  ==========  =================
none   59 of 294        0           52,171
1      59 of 294        0           47,621
2      59 of 294        0           49,703
3      59 of 294        0           43,657
4      59 of 294        0           44,775
=====  ===============  ==========  =================

The draws may share windows, and sign-off does not say which windows it
took, so part of the die may still be unchecked.

Hold buffers
------------

``make count-hold`` follows each hold buffer of the final netlist to the
end of its chain. Of 14,306 hold buffers among 84,354 logic cells and
macros, 12,302 end only at a scan flop's SI pin, 2,002 only at other pins
and 2 at both. The scan shift paths therefore carry most of the growth from
the synthesized 64,838 cells. The flow repairs them with the same 5 ps
margin as every other path; a smaller margin for them or a chain order
that follows the clock tree was not tried.
