LUBIN-NLEC testbench
====================

The top-level testbench, ``lubin_nlec_tb``, drives ``lubin_nlec`` at its
ports and checks it bit-exact against the case vectors that the model
writes (LUBIN-NLEC verification, "Vector files" and "Cases"). It was
written from the specification and the interface document alone, and it
knows nothing of the units inside. Each run is chosen with a plusarg
(``+test=workload``) and ends with ``BENCH PASS`` only when every check of
the run has passed. Every failed check prints a ``CHECK FAILED`` line with
its time and core cycle. ``+messages=N`` raises the number printed from 40,
and ``+cases=DIR`` plays another copy of the vectors.

Set-up
------

``clk`` runs at ``+period_ns`` (0.941 ns at sign-off) and ``pclk`` at
10 ns, with its first edge at 3.3001 ns. The bench runs on a 1 fs grid, so
the two clocks never share an edge and no input change races a sampling
edge. Inputs change on the falling edge of their own clock. Outputs are
sampled on the rising edge, and a core cycle is counted from one rising
edge of ``clk`` to the next. ``scan_en`` is held low, and so is
``test_mode`` except for one reset in the core-reset run. The inputs
``scan_in`` and ``pprot`` carry random values. So do the sample data
outside a stream and the APB address and data while ``psel`` is low.

A stream run brings the block up with both resets for 8 pclk cycles and
polls STATUS until ``core_ready`` is set. It then writes the frame-0 lines
of ``cfg.hex`` and plays ``stim.hex`` from the next core cycle, which is
cycle 0 of the vectors. The bench finds the frames on its own, applying
the strobe rules of the specification to the ``rx_valid`` pattern, and
times every expected output and configuration write from these frames.

Checks
------

These checks are made in every run, once a reset has held for eight edges
of the clock concerned. A gate-level run that starts from random or
all-ones state is therefore judged only after its first reset. The RTL's
own assertions are held off the same way, because the core's reset
synchronizers pass the reset in only after a few edges. Before that, a run
from random two-state values fired ``a_tick_spacing`` on the first edge
(quiet run, seed 7), and with the assertions held off three seeds gave no
error. A ``frame_tick`` forced 2 us into that run still fires it.

=================================  ==========================================================================
what                               check
=================================  ==========================================================================
clean samples                      Every ``clean_valid`` carries the next sample of ``clean.hex``, bit-exact,
                                   in cycle ``T_m + 145 + 5n`` of the bench's own frame timing. That cycle
                                   must equal ``outcycle.hex``, and ``src_cycle`` must be the strobe of
                                   receive sample ``t - 63``. A missing, extra or late sample fails.
latency                            460 cycles for every clean sample whose receive sample was taken with
                                   ``rx_valid`` high in its strobe cycle, resync runs included. A slot
                                   without ``rx_valid`` carries a zero sample and is held to its due cycle
                                   alone.
frame rhythm                       ``clean_valid`` every 5 cycles within the 12 samples of a frame, and at
                                   least 5 cycles apart between frames.
clean port hold                    ``clean_i`` and ``clean_q`` change only with ``clean_valid``. All three
                                   are zero during a core reset and from then until the first sample.
APB outputs                        ``pready`` only in an access phase and never while the APB side is in
                                   reset. ``pslverr`` and ``prdata`` are zero outside a completing cycle,
                                   and ``prdata`` is zero on errors and writes. These are not judged in the
                                   first three pclk edges of ``presetn``, when the APB side may still
                                   complete the access that the master has dropped.
APB responses                      Each access is judged against the register map. Errors and APB-side
                                   registers answer with no wait state. A core register waits between 1 and
                                   16 states. An access set up in the first cycle after ``presetn`` rises
                                   must wait.
``scan_out``                       zero while ``scan_en`` is low
after a stream                     the 128 WEIGHT registers against ``weights.hex``, ERRORS against
                                   ``errors.hex``, and CTRL, BAND_EN, STEP and DELAY against the writes made
=================================  ==========================================================================

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A ``cfg.hex`` line for frame ``m`` that changes its register must be
performed after the take-up of frame ``m - 1`` and before that of frame
``m``. The bench puts its enable phase on a pclk edge at or after
``L_(m-1)``. The core sees the request only through its synchronizer, so
the write lands after that take-up cycle. The write must then complete
(``pready``) before cycle ``L_m - 1``, otherwise the run fails.
Successive lines are moved to later pclk edges of their window while they
still fit, so the writes land at different points of the lane pass. A line
that leaves its register as it is changes no output wherever it lands. Such
a line is written in idle time, after the register's previous change and
before its next.

A core write takes six pclk cycles (four wait states), about 64 core
cycles, while take-ups are 60 cycles apart. At most one changing write
therefore fits a window. A resync pause stretches a window, and a window
with no line of its own that is long enough for two writes gets a pair:
STEP or CTRL is written with its complement and then with its staged
value. The outputs stay bit-exact only if the later write wins and no
take-up falls between the two.

Runs
----

=============  =========  ===================================================================  ===========
run            case       what it adds                                                         review
=============  =========  ===================================================================  ===========
workload       workload   200 frames at the full rate. Prints ``cycles_per_sample`` over the   DR-1, DR-7,
                          longest unbroken run of frames.                                      DR-14, DR-15
strobes        strobes    missing, extra, late and doubled strobes, a lone ``ref_valid``       DR-4
                          before the start
resync         resync     pauses resumed at the five relative phases and a phase jump, with    DR-6, DR-13
                          the outputs matching again after each re-arm. The two longest
                          pauses take a write pair.
bulkdelay      bulkdelay  every band at delay 28, written as 28 to 31, 0xFF and 0x3C           DR-5
config         config     writes during the stream, each in its take-up window, at several     DR-6
                          points of the lane pass
quiet          quiet      zero reference from the start                                        DR-8
saturate       saturate   full-scale corners and saturation at most quantization points
core_reset     short,     ``rst_n`` alone for 4 pclk cycles in mid-frame, with ID and STATUS   DR-2, DR-3
               restarts   read inside it and a CTRL write in the first cycle after it
                          (``pslverr``, nothing written). The strobes go on through the reset
                          and part of the sweep and must set no ERRORS bit. Every register
                          and weight is then read at its reset value, and the case is played
                          again from a fresh state. A reset in test mode must then clear the
                          clean port at its first edge. Last come the 28 restart streams,
                          the first after both resets and each later one after an ``rst_n``
                          pulse of 4 pclk cycles and the sweep, with its frame-0 writes made
                          again. ERRORS and the weights of one band are read after each
                          stream, and the whole final state after the last.
apb_reset      short      ``presetn`` alone for 4 pclk cycles at each pclk cycle of a core     DR-3
                          read and write and of their return to idle, the first half during
                          the stream. The caught access completes or is dropped. The next,
                          set up in the first cycle after ``presetn`` rises, waits and is
                          served. The stream stays bit-exact and keeps its configuration.
bridge         short      ``rst_n`` at each pclk cycle of a core read and write and of their   DR-2, DR-3
                          return to idle, and at each of the first 11 core cycles after
                          ``penable``. The access completes with the old value or ends with
                          ``pslverr``, within 5 pclk cycles of the reset, and the register is
                          at its reset value after the sweep. Then both resets together for
                          4 pclk cycles mid-frame and mid-access, reset values, and the case
                          played again.
phase          short      ``rst_n`` released on the core clock so that the stream starts at    DR-4, DR-15
                          each of the five phases against it. The latency must be the same
                          each time.
registers      none       ID and STATUS during the core reset, core registers refused in the   DR-2, DR-3
                          reset and the sweep, reset values, patterns with the unused bits,
                          the DELAY limit for 0 to 31, sub-word writes, 26 unmapped and
                          misaligned addresses, writes to ID, STATUS and WEIGHT, and each
                          ERRORS bit set by a stream of zeros and cleared alone
=============  =========  ===================================================================  ===========

The ``short`` case is 30 frames of the workload's echo. In the reset runs it
is played up to the reset, and then again from a fresh state to the end.

The ``restarts`` case is a set of 28 streams of 12 frames of echo, each
followed by the five silent frames that stop the sequencer, 5712 clean
samples in all. It is chosen so that the overlap sum of each of samples
15 to 62, which the first frame after a reset starts, sits on a rounding
boundary of the clean output in at least three streams (LUBIN-NLEC
verification, "Cases"). A stream with failed checks is named in a line
after it.

Figures
-------

=====================  =====  ================================================================
figure                 value  printed by
=====================  =====  ================================================================
``latency_cycles``     460    every run that plays a case (all but registers)
``cycles_per_sample``  5      workload
=====================  =====  ================================================================

The register run also prints ``apb_core_wait_cycles``, the most wait states
of a core register access (4).

Running it
----------

``make bench`` builds the bench and runs all twelve runs, and
``make bench-one BENCH_RUN=phase`` runs one. The targets and the simulator
behind them are in ``tools/``. All twelve runs take about 7 s together,
of which the core reset run takes about 2 s. Sign-off allows twelve runs
at most, so the restart streams are part of the core reset run.

Limits
------

* The bench cannot see when the core performs a write. It bounds that
  instant by the access's enable phase and its ``pready``. A faster bridge
  would widen the windows.
* ``scan_en`` stays low, so the scan paths and the clock gates' test
  enable are left to sign-off's scan checks.
* Two cases named in the interface document are not reached from the
  ports. These are an ERRORS clear in the cycle of a new event, and the
  order of a weight read against that frame's update of the same word
  (read-back happens only after the stream).
* Two writes to one register between two take-ups are made only in the
  resync pauses, because a second write does not fit a window while
  frames run.

Mutants
-------

Sign-off draws 50 mutants from the RTL and runs every run on each.
The landing run of ``make ci`` caught enough of them to pass both bars and
left four survivors. We read each against the RTL:

* ``lubin_history.sv``, the clock enable of one group of receive band
  samples with its channel test stuck at 1. The group then also loads the
  two basis channels' values of that group, but the front end always
  delivers the receive channel last, so the right values are in place
  before any band reads them. No sequence at the ports reaches it.
* ``lubin_lane.sv``, the low saturation bound written as -32767. Both
  bounds give -32768 for every sum, so the mutant changes nothing.
* ``lubin_analysis.sv``, the b5 delay line's read enable stuck at 1. The
  extra reads land in cycles whose read data nothing takes.
* ``lubin_synthesis_lane.sv``, bit 0 of the reset value of entry 10 of
  lane 1's overlap store. It adds one LSB to the I part of the sum of
  sample 32, which the first frame after a reset starts, so it changes
  clean sample 21 only when that sum sits on a rounding boundary. None of
  the cases of the landing run did. The restart streams, now at the end
  of the core reset run, kill it. We built the bench against a copy of
  the RTL with exactly this mutation, and the streams failed in 9 of 28,
  the ones that the model puts on the boundary::

      CHECK FAILED at 16526.312 ns, cycle 17562: clean sample 21 (frame 1): I ff80 Q ff9f, expected I ff7f Q ff9f
      ...
      stream 3: 1 checks failed
      BENCH FAIL (9 checks failed)

  The other runs pass on that copy, and every run passes on the RTL as
  it is. That trial ran the streams as a run of their own, before they
  were joined to the core reset run. The case puts every first-frame sum of samples 15 to 62
  on a boundary in at least three streams, so by the model the same
  mutant in any store entry of either lane but entries 0 and 1 would fail
  too. Only entry 10 of lane 1 was simulated. Entries 0 and 1 hold a sum
  of zero after the first frame in every stream, and one LSB more leaves
  the clean sample as it is.

Release 1.2: CLIP
-----------------

The bench of release 1.2 is ``eco/clip/bench.patch``, which ``make
clip-src`` applies to a copy of this bench under ``build/clip/src``; the
bench above stays as it is for releases 1.0 and 1.1. It keeps its own model
of CLIP: the value after a reset or a clear plus the clipped samples
counted since, as the copy's ``clip.hex`` lists them. A sample is counted at
the edge at which ``clean_valid`` rises, and a write takes effect at the
fourth rising ``clk`` edge after P2, as the interface document's bridge
timing gives it.

=====================  ==================================================================
what                   check
=====================  ==================================================================
CLIP reads             bits 31:17 zero, ``clip`` set exactly when ``count`` is not zero,
                       ``count`` between the model's value at P2 and at the edge that
                       completes the read; reads placed where no sample can be counted
                       must match exactly
after a stream         CLIP against the bench's model, and the model against
                       ``clipreg.hex`` where nothing cleared the stream
reset values           CLIP reads zero after every core reset
register map           CLIP is a core register: refused in the reset and the sweep,
                       sub-word writes end with ``pslverr``, a write with bit 16 clear
                       ends without an error and changes nothing
=====================  ==================================================================

============  ==================================================================
run           what it adds
============  ==================================================================
workload      CLIP read six times during the stream and once after it, all zero
saturate      the saturate case with six reads and the count after it; then
              the clipping case after an ``rst_n`` pulse, with a clear in the
              first cycle after that pulse and a read in the first cycle after
              the sweep; a write with bit 16 clear and sub-word writes; five
              clears at 0, -1, +1, 0 and 0 edges from a clipped sample;
              ``rst_n`` alone in mid-traffic, a read in the first cycle after
              it and the case played again; ``presetn`` alone, which leaves
              CLIP, with a read in the first cycle after it, and a clear in
              the first cycle after a second ``presetn``
apb_reset     the clipping case from a core reset, with ``presetn`` alone
              falling in each of the six ``pclk`` cycles of a CLIP clear
bridge        the clipping case started six times, each caught by ``presetn``
              and ``rst_n`` together in one ``pclk`` cycle of a CLIP clear
registers     CLIP in the reset, the sweep, four patterns, sub-word writes;
              25 unmapped and misaligned addresses (0x01C has left the list)
clip_stop     the clipstop case, on the RTL only: reads as the count nears
              0xFFFF, at its stop and after, the final count 0x1FFFF and a
              clear to zero
============  ==================================================================

The twelve runs take 10.3 s on the RTL (7.3 s before release 1.2.1) and
clip_stop under 6 s. The stop needs 65,535 clipped samples, at least
327,675 cycles, which would take about 10 minutes for each of the eight
gate-level runs of sign-off, and all twelve runs of the bench are in use.
It is therefore an extra bench of sign-off, which does not count at a
release. ``make clip-stop`` runs it again on the RTL and ``make
clip-stop-gates`` once on the ECO layout's final netlist, from a random
start, in about 25 s; both are among the release's checks.

Resets around a CLIP access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These checks follow the interface document's rows for a reset that meets a
waiting access and for an access in the first cycle after a reset. Each
access starts exactly one ``pclk`` edge after the reset is released, which
the bench counts itself, and CLIP is not zero before any of the resets, so
a reset or a clear that acts, or fails to act, changes what is read. A CLIP
read with an unknown bit fails.

================================================  =========  =============================================
check                                             run        expected
================================================  =========  =============================================
clear in the first cycle after ``rst_n`` (CLIP    saturate   ``pslverr`` at once, ``prdata`` zero; CLIP
107 before)                                                  reads zero after the sweep
read in the first cycle after a mid-traffic       saturate   ``pslverr`` at once, ``prdata`` zero
``rst_n``
read in the first cycle after ``presetn`` alone   saturate   waits, is served and returns 0x100A0
(CLIP 0x100A0)
clear in the first cycle after ``presetn``        saturate   waits, is served, CLIP then reads zero
``presetn`` alone in each ``pclk`` cycle of a     apb_reset  completes or is dropped, never ``pslverr``;
clear                                                        CLIP as before the clear or cleared, and
                                                             cleared if the access completed
``presetn`` and ``rst_n`` in each ``pclk`` cycle  bridge     completes, is dropped or ends with
of a clear                                                   ``pslverr``; CLIP reads exactly zero after
                                                             the sweep
================================================  =========  =============================================

The clear in the first cycle after ``rst_n`` cannot show that nothing was
written, since the reset leaves CLIP at zero either way. With fixed clock
phases the sweeps gave the same outcome on the RTL and on the ECO netlist:

==================  ==================  ==================  ===================
cycle of the clear  ``presetn`` alone   CLIP                with ``rst_n``
==================  ==================  ==================  ===================
1 (setup)           dropped             kept                dropped, CLIP zero
2 (``penable``)     dropped             kept                dropped, CLIP zero
3 to 5              dropped             cleared             dropped, CLIP zero
6 (completes)       completed           cleared             completed, CLIP zero
==================  ==================  ==================  ===================

The write is due at the fourth ``clk`` edge after P2, so a ``presetn``
that falls after P2 finds it performed, and one that falls before P2
reaches the core half of the bridge before the write is due. No access
ended with ``pslverr``.
