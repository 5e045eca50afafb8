LUBIN-NLEC design review
========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row
below is a fault that was shown with a failing case, with the fix that the
specification now carries and the test or run that covers it. DR-1 to DR-12
come from the first review of the plan. DR-13 comes from a second reading of
the plan, and DR-14 to DR-17 were found while the specification was
written. DR-18 to DR-30 come from the review of release 1.2 (the CLIP
register and its functional ECO on the release 1.1 layout), which worked
the clear-and-event cycle, resets and the sweep, the count's stop, the
chains, the clock leaves and hold on the new flops through the plan and
the RTL patch before the ECO was built. DR-31 to DR-36 come from the review
of release 1.2.1, which worked missed and kept cones, scan, clocks and the
removal of dead logic through the incremental proof reference and the ECO
before the record run. It found no missed cone, no kept cone that changes
function and no live cell among the removed ones; the rows are faults of the
checks.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - Band starts on whole cycles and a 6-cycle filter-to-update loop give
       18 live register-file entries at the peak, against 16, so the
       allocator would stall and break the band rhythm and the latency.
     - Loop of 5 cycles (entry life 9, peak 16), fixed 4-4-4-3 band
       spacing, rewrite allowed in the cycle of an entry's last read. The
       kernel document tabulates the slots and the peak.
     - RTL assertions on occupancy and on writes before a due read; the
       workload run
   * - DR-2
     - serious
     - Clock-gated register groups get no edge while their enable is low in
       reset, so a synchronous reset never reaches them: unknown values
       after power-up, old values after a mid-traffic ``rst_n``.
     - Every gate's enable is ORed with its domain's synchronized reset.
     - the four-state reset simulation; the core-reset run, which reads
       back every reset value
   * - DR-3
     - serious
     - A toggle handshake under a core reset completes a read that never
       happened or hangs; an access in the first pclk cycles after
       ``presetn`` is missed.
     - Four-phase level handshake driven by the live access, ``pready`` low
       during APB reset, ``pslverr`` for core accesses in reset, sweep or
       caught by a reset.
     - the bridge run (``rst_n`` in each cycle of a transfer, both resets
       together), the core-reset and APB-reset runs
   * - DR-4
     - serious
     - Slot and frame counters started at reset release put the frame phase
       wherever software releases ``rst_n``: misaligned strobes or a
       latency that moves by up to 4 cycles.
     - The sequencer starts on the first ``rx_valid`` after the sweep and
       times each frame from its last strobe; missing strobes insert zeros,
       extra ones are ignored, both flagged.
     - the phase run (release at each of five phases, equal latency); the
       strobes run
   * - DR-5
     - serious
     - Frame m + 1 writes history slot m - 31 while frame m's late bands
       still load; with a bulk delay of 29 the oldest tap reads the new
       sample. The receive band samples are overwritten the same way.
     - Bulk delay at most ``31 - TAPS`` (28), larger writes stored as 28;
       receive band samples in two sets by frame parity.
     - the bulkdelay run; an RTL assertion that no tap window reaches the
       slot being written
   * - DR-6
     - minor
     - A lane pass spans more than a frame, so a configuration switch at any
       one boundary gives bands of one frame different steps.
     - Staged registers copied to an active set at each lane-pass start;
       each band latches its values when it starts.
     - the config run, with writes at several points of a lane pass
   * - DR-7
     - minor
     - One radix-4 butterfly emits bands k, k + 4, k + 8, k + 12, which the
       first bank mapping put in one bank.
     - Bank ``(p + 2τ + b + b[3:2]) mod 4`` and a write queue per bank that
       yields to reads.
     - RTL assertions on queue overflow and on reads of queued words; the
       workload run
   * - DR-8
     - minor
     - A quiet line rounds the basis terms to zero, the power estimate stays
       0 and the reciprocal has no defined output.
     - A floor of 1024 is added before the leading-one detector and the
       table saturates; the model does the same.
     - the quiet run; the four-state simulation
   * - DR-9
     - minor
     - ICGx1 reaches the 60 ps clock-pin slew at about 8 fF, and one
       register-file entry's 24 flops present about 11 fF.
     - The clock tree is built below every gate.
     - sign-off's clocks check on the routed design
   * - DR-10
     - minor
     - M5 and M7 are both vertical in ASAP7, so M5 and M7 straps can leave
       the rails cut off from the M8/M9 mesh, and macro supply pins on M4
       are reached only by M5 straps that cross the macro.
     - Straps on M5 and M6, connected through M7 to M8 and M9; M5 pitch at
       most 8 um over macros.
     - sign-off's grid and ir checks
   * - DR-11
     - minor
     - Five lanes with four taps need 128 register-file loads a frame
       against the 120 that two write ports give.
     - The plan accepts 3 or 4 lanes; the specification's sizing section
       records the narrowing.
     - this row and the specification
   * - DR-12
     - minor
     - ``scan_out`` is driven by chain-end flops in func but constrained only
       in shift, so it is an unconstrained endpoint in the functional mode.
     - ``scan_out`` is gated by ``scan_en`` at each chain end, a constant in
       func by case analysis.
     - ``signoff run --early`` in CI
   * - DR-13
     - serious
     - The sequencer locks its slots to the first ``rx_valid``. If the
       source pauses and resumes at another phase, every strobe is extra and
       every slot missing, forever: the output stays at zero until a core
       reset, which also erases weights and configuration. A single missing
       or extra strobe does not show it.
     - A frame with no in-slot ``rx_valid`` at all is processed with zeros,
       then the sequencer re-arms on the next ``rx_valid`` from the next
       slot boundary, keeping weights, configuration and the sample
       numbering (``resync`` error bit).
     - the resync run (stream resumed at each of the five phases)
   * - DR-14
     - serious
     - The plan's power estimate is updated from the DFT's band outputs. Frame
       m + 1's DFT outputs arrive from T + 68, while frame m's bands 12 to
       15 start their updates as late as T + 104, so the late bands would
       use the next frame's power.
     - The estimate is updated from the band's newest regressor samples
       when the band loads, so each band reads and writes its own estimate
       once a frame in its own slot.
     - the workload run, bit-exact against the model
   * - DR-15
     - minor
     - With the plan's reference schedule (polyphase from the last sample,
       +38) the first clean sample leaves at +157, 8 cycles inside the
       480-cycle limit, with no room for a register stage added in layout.
     - The polyphase reads run oldest pair first from T - 25, since 52 of
       the 64 samples are already in the delay line; the latency is 460.
     - the workload and phase runs (``FIGURE latency_cycles``)
   * - DR-16
     - minor
     - The plan's history write queue of four overflows: eight back-to-back
       basis cycles from the DFT against bands starting at 8, 11 and 15 of
       a group leave five writes queued (56 overflows in 200 frames of the
       kernel's burst runs), and with the newest tap loaded first a band 0
       read met a still-queued write 3 to 7 times in 200 frames.
     - Queue depth five, found by exhausting the delivery times; taps
       loaded in the order 1, 0, 2.
     - RTL assertions on queue room and on reads of queued words; the
       kernel unit bench's burst runs
   * - DR-17
     - minor
     - Four read ports, each a 16-to-1 mux over 24 bits across the whole
       array, set the register-file read path and its wiring.
     - The file is two halves of eight entries, one per basis term with
       its own write port; each lane reads one half through an 8-to-1
       mux. Capacity, ports and the one-cycle read are unchanged.
     - the register-file read-path check and the 60 um read-net check on
       the routed design
   * - DR-18
     - serious
     - The ECO configuration keeps ``clock_tree``, which sign-off compares
       by cells, places and sinks. The 20 new flops hang on existing
       leaves, so the frozen check fails on each of them.
     - The 20 flops are listed under ``except`` in ``[frozen]``, with the
       reason, and ``clock_tree`` holds for everything else.
     - sign-off's frozen check of ``lubin_nlec-clip`` (12 of 12, 20
       changes allowed)
   * - DR-19
     - serious
     - The start layout holds 343,808 fillers. Fill taken out under a new
       cell could count as removed start cells, and fill put back as added
       cells, against ``cells_moved`` 0 and ``cells_added`` 500.
     - Measured on the first trial: sign-off does not count fill. The ECO
       takes out 1,520 fillers where new cells go and puts fill back in
       the gaps; ``cells_added`` is 407, removed and moved 0.
     - sign-off's frozen figures of ``lubin_nlec-clip``
   * - DR-20
     - serious
     - The clk chains are west-to-east slabs. Chains 0 and 1 tie as the
       shortest (5,396), and splicing all 19 clk flops into chain 0 at one
       point adds about 340 um of scan wire between clock leaves, where
       the worst hold already sits on a scan link.
     - Of the shortest chains of a clock, the ECO takes the one that the
       new flops reach with the least added wire, and splices each new
       flop between the two consecutive members nearest to it. The 19 clk
       flops go into chain 1 (5,415, 102.5 um added), and
       ``request_data[16]`` into chain 3 (70).
     - the scan shift simulation with the new chain record; hold at FF in
       shift
   * - DR-21
     - serious
     - The registers run lists 0x01C as unmapped and expects ``pslverr``
       there, and its random writes would clear CLIP whenever bit 16 is
       set. On the patched RTL the run fails.
     - The bench patch drops 0x01C from the unmapped list and treats CLIP
       as a core register that clears on bit 16. The locked bench stays as
       it is; only the copy changes.
     - the registers run on the patched bench
   * - DR-22
     - minor
     - The model counts clamps per part: 131 parts clip in 107 samples of
       the saturate case, so a count taken from the tally is wrong. Only
       the saturate case clips, and no reset run starts from a nonzero
       CLIP.
     - The model writes a clip flag for each clean sample (``clip.hex``)
       and CLIP after each stream (``clipreg.hex``). A clipping case is
       added, and the core reset alone runs on a clipping stream.
     - the saturate run with reads in mid-traffic and at the end; the
       copy's model tests
   * - DR-23
     - minor
     - The test list lacks ``presetn`` alone with a nonzero CLIP, an access
       in the first cycle after ``presetn`` rises, and a CLIP clear caught
       by a reset in each cycle of its bridge transfer.
     - ``presetn`` alone with a nonzero CLIP is added to the saturate run.
       From release 1.2.1 the saturate run also reads and clears CLIP in
       the first cycle after ``presetn`` and after ``rst_n``, and a CLIP
       clear is caught by ``presetn`` in each of its six ``pclk`` cycles,
       alone (apb_reset run) and with ``rst_n`` (bridge run).
     - the saturate, apb_reset and bridge runs
   * - DR-24
     - minor
     - With at most 107 clipped samples a run, bits 7 to 15 of the count
       and its stop compare change only in a stop test, so mutants on the
       carries would survive.
     - The bench cannot preload the count at the ports, so the clip_stop
       run counts every sample from 0 to 0xFFFF (65,720 clipped samples)
       and through every carry, on the RTL and, from release 1.2.1, once on
       the ECO layout's final netlist. 23 hand-made mutants of the count
       and clear flops were all caught, three by this run alone.
     - the clip_stop run (extra bench, ``make clip-stop`` and
       ``clip-stop-gates``)
   * - DR-25
     - minor
     - ``pwdata[16]`` had no load and no port buffer in release 1.1, and
       its neighbours needed three or four hold buffers each at FF, so a
       single delay buffer would not close hold.
     - The ECO gives ``pwdata[16]`` a port buffer, as the flow does every
       port, and the repair loop adds hold buffers on the new nets.
     - sign-off's hold at FF and electrical check
   * - DR-26
     - minor
     - The ERRORS flops sit on three leaves. All 17 CLIP flops on one leaf
       would give it 27 sinks, where no leaf of that buffer drives more
       than 22.
     - Each new flop takes the leaf of the nearest start flop with the same
       clock source, within the largest leaf of its driver's master in the
       release: leaves 174 and 175 take 10 and 7 (20 and 17 sinks).
     - sign-off's clock and slack checks
   * - DR-27
     - minor
     - ``out_clip`` drives logic about 93 um away, and the copied cones
       come without the buffers that layout adds.
     - After routing, a repair loop on the new nets adds buffers with
       every start cell held.
     - sign-off's electrical check
   * - DR-28
     - note
     - The changed cones leave start gates with no load (the old next-state
       logic of ``rdata`` and the APB decode). Removing them fails the
       frozen placement check.
     - In release 1.2 they were kept (20 start gates without a load). From
       release 1.2.1 the ECO sweeps the dead logic back from the old data
       nets and removes it, 180 cells, each listed by name under the frozen
       check's exceptions. The bit of release 1.1 stays, since its RTL is
       frozen.
     - sign-off's frozen check; ``make clip-removed`` and
       ``clip-removed-bad``
   * - DR-29
     - note
     - The bridge timing statement matched the RTL but held only with the
       previous acknowledge low, and gave no edge for a read.
     - The interface document states both: a write lands at the fourth
       rising ``clk`` edge after P2, and a read returns the value after
       that edge.
     - the saturate run's clears at offsets -1, 0 and +1
   * - DR-30
     - note
     - The new configuration had no rows in the record of sign-off figures,
       the integration notes gave release 1.1's chains and registers, and
       the plan had no hand-off views for release 1.2.
     - The record run adds its rows, the integration notes give the new
       chains and register, and the views are made from the ECO layout.
     - sign-off's record check; ``make check-handoff``
   * - DR-31
     - serious
     - The reference check first proved every register by z3 and could
       not pass: z3 gave no answer on the basis registers
       ``u_front.u_basis.high_i[14]`` and ``low_i[14]``. Cut back to the
       touched units, it compared the rest with the construction's own seed
       and patterns, so a cone that the construction missed would pass it
       too.
     - The check takes a seed and 8,192 patterns of its own, and z3 proves
       the touched units and every register whose cone reads one of their
       registers (103 of them, such as the kernel's step and history
       registers that read the configuration).
     - ``make clip-reference-check`` (1,120 proofs) and
       ``clip-reference-check-bad``
   * - DR-32
     - minor
     - Outputs, macro inputs and clock-gate enables were compared by
       signatures only, and those that read the touched units (``prdata``,
       ``pready``, the register-file pins, the request gate) are the ones
       that random patterns reach worst.
     - Each of them whose cone reads a touched-unit register is proved by
       z3, in the ECO's comparison and in the reference check.
     - ``make clip-cones`` and ``clip-reference-check``
   * - DR-33
     - minor
     - The comparison never looked at clocks. A register moved behind
       another clock gate, or an enable moved from the data path into a
       gate, would not show as a changed cone.
     - Every register's clock source (a port, or a clock gate by name, with
       the inversions on the way) must be the same in both netlists, and
       paired clock gates must have equal enables.
     - ``make clip-reference-check-bad`` (``u_config.errors[0]`` read on
       another gate fails)
   * - DR-34
     - minor
     - The repair loop added six buffers on release nets that carry no new
       load, with 35 release pins behind them, where its comment said that
       it touches only the new cells and nets.
     - The function is unchanged and the paths are timed by sign-off. The
       comment says what the loop does. A stage after the repair times each
       such buffer with and without itself on sign-off's extraction and
       takes out one that repaired nothing and leaves the worse path at it
       with less slack. Two repaired a path to the new ``out_clip``
       register and stay, three only add margin and stay, and
       ``rebuffer11064``, which cost 11.8 ps on the worst setup path, is
       taken out. ``make clip-unbuffer-bad`` marks a buffer that repaired a
       path for removal, and the removal stops.
     - sign-off's equiv and slack checks; runs 031, 037 and 040
   * - DR-35
     - minor
     - The check of the removed cells against the frozen check's exceptions
       had no bad input, and did not look at the netlists.
     - ``clip-removed`` also checks that each removed cell was a start cell
       and that the ECO leaves no new cell without a load;
       ``clip-removed-bad`` drops one name from the exceptions and fails.
     - ``make clip-removed`` and ``clip-removed-bad``
   * - DR-36
     - note
     - The netlist tools read a constant input as 0, took every new flop to
       have QN, did not stop on two drivers of a new net, and the bad input
       of the reference matched its line by accident.
     - The comparison stops on a constant input and on a new flop without
       QN; the reference stops on two drivers and on an unconnected input;
       the bad input filters by an anchored match. Each of the four stops
       fires with its own message on a copy of its real input with one
       edit.
     - ``make clip-reference-bad`` and ``clip-stops-bad``
