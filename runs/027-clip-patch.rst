Run 027: release 1.2, the CLIP register: review, patch and changed cones
=======================================================================

Release 1.2 adds CLIP at 0x01C, a count of the clean samples that the
output quantization saturates and a sticky bit cleared by writing bit 16
(the interface document, register map). The layout of release 1.1 is
released, so the change is a patch on a copy of the frozen sources and an
ECO on the routed database. This record covers the review, the patch and
the comparison of the netlists. The ECO is run 028 and its sign-off run
029.

Review
------

The plan and the RTL patch were reviewed before the ECO was built, by
working cases through them: the clear and a clipped sample at one edge,
the count at 0xFFFF with and without a clear, ``rst_n`` and ``presetn``
alone, the sweep, the bridge's bit 16, the chains, the clock leaves and
hold on the new flops. Four serious faults came out (the clock-tree
exceptions, fill counted as cells, the chain choice, and the bench's list
of unmapped addresses), six minor ones and three notes. Each is a row of
the design review, DR-18 to DR-30, with its fix and the test that covers
it. Two stay open: a CLIP access in the first cycle after ``presetn`` rises
and a CLIP clear in the bridge run's reset sweep are not tested (DR-23).
The RTL patch held in every case that was worked, and the bridge timing
statement matched the RTL.

Patch
-----

``make clip-src`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/cases/``,
``tests/xcheck/`` and ``design.json`` into ``build/clip/src``, applies
``eco/clip/*.patch`` and writes the copy's cases with its own model. It
stops if a patch does not apply cleanly or if the patched model changes any
vector file of the frozen cases. ``signoff lock`` passes on the unpatched
tree.

==================  ===========================================================
patch               change
==================  ===========================================================
``rtl.patch``       the clip module reports saturation; ``out_clip`` beside
                    ``out_valid`` in the synthesis bank; CLIP in the
                    configuration unit; bit 16 of the write data through the
                    bridge; 0x01C in the APB decode
``model.patch``     a clip flag for each clean sample, CLIP by the register's
                    rules, ``clip.hex`` and ``clipreg.hex``; four model tests
``bench.patch``     the CLIP tests in the existing runs, the cases
                    ``clipping`` and ``clipstop``, and the run ``clip_stop``
``xcheck.patch``    the four-state reset bench reads CLIP after its stream
==================  ===========================================================

The bench patch changes existing lines only where the register map changes
them:

* ``tb/lubin_nlec_tb.sv``: 0x01C leaves the list of unmapped addresses.
* ``tb/lubin_tb_apb.svh``: the register kinds gain CLIP, which counts as a
  core register and as writable.
* ``tb/lubin_tb_stream.svh``: the stimulus limit rises from 2^16 to 2^17
  slots for the clipstop case, which is not a check.
* ``tb/lubin_nlec_tb.sv``: the workload and saturate runs, and the new
  clip_stop run, go through the CLIP stream task; the saturate case leaves
  the plain list. Both still play their cases through the same checks.

Sign-off's design and bench groups pass on the copy (12 runs, 6 to 10 s in
all), and coverage and mutants give 99.7% of lines, 99.4% of branches and
28 of 30 mutants with 19 of 20 in control logic, the three survivors of
release 1.1. Over four more draws (seeds 2 to 5) three mutants fell in the
new logic and all were caught; none fell in the count and clear flops, so
the same-edge rule rests on the saturate run's clears at offsets -1, 0 and
+1 from a clipped sample. The clip_stop run counts 65,720 clipped samples
and stops at 0xFFFF in 3.5 s on the RTL. It is an extra bench, and ``make
clip-stop`` runs it again in ``make signoff`` (``clip-stop-bad`` fails on a
count that wraps: "reads 0001002b, expected 0001ffff").

Synthesis and changed cones
---------------------------

``make clip-synth`` runs the project's synthesis script on the copy. The
release's own synthesis now writes its choices (``choices.txt``, the netlist
unchanged byte for byte) and the copy is built like them
(``SYNTH_LIKE``): 151 of 198 operators follow the file. Without that, the
analysis basis's multipliers came out in other forms and sign-off's proof
of the layout against the new netlist left 31 registers undecided; with it,
16 (run 028). The patched netlist has 64,937 cells and 16,277 registers: 20
new, and ``u_kernel.u_step.level[2]``, the release's one bit without a
function, left out.

``eco/clip/cones.py`` compares the release 1.1 final netlist with the
patched one by 2,048 random patterns over both netlists' logic, with
registers, input ports and macro outputs as shared leaves, and proves with
z3 every register of the APB slave, bridge, configuration unit and the new
synthesis flags, because random patterns seldom hit the new address (1,398
proofs). No output port, macro input or clock-gate enable differs.

=========  ====================================================================
status     registers
=========  ====================================================================
new (20)   ``u_config.clip``, ``u_config.clip_count[15:0]``,
           ``u_synthesis.out_clip``, ``u_bridge.request_data[16]``,
           ``u_bridge.cfg_wdata[16]``
changed    ``u_bridge.rdata[16:0]`` (the read mux), ``u_apb.access``,
(20)       ``u_apb.pready``, ``u_apb.pslverr`` (the decode)
=========  ====================================================================

The cones take 303 gates that no release net already carries.
``make clip-cones-fail`` inverts the gate before ``u_frame.rx_q_port[9]``
in a copy of the release netlist, and the comparison stops with "registers
differ that the change does not explain: u_frame.rx_q_port[9]".
