Hand-off views
==============

``lubin_nlec`` goes to the node integration team as a hard macro. ``make
handoff`` writes its views and timing reports into ``build/handoff`` from the
final routed database in ``build/flow``, and ``make check-handoff`` holds
them against each other and against the committed constraints. ``make
clock-report`` measures the clock tree on the same netlist and wires.
``HANDOFF_DIR`` moves the output. Since release 1.1 the input is the leakage
ECO's layout, and ``HANDOFF_LAYOUT=release`` takes the release 1.0 layout
instead (run 025). Every session
runs on cores 12 to 14 with three threads (``HANDOFF_CPUS``,
``HANDOFF_THREADS``).

Since release 1.1.1 (run 026) every session times the layout on sign-off's
extraction. ``flow/extract_kit.tcl`` extracts the chosen layout's DEF with
the kit's rules, layer and via resistances and the rules' process corner,
as sign-off does, and its file is both ``lubin_nlec_ss.spef`` and
``lubin_nlec_ff.spef``. The Liberty views are written by the open timer
(``scripts/handoff_view.tcl`` in openroad, completed by
``scripts/handoff_view.py``), not by the layout tool, and ``make
check-handoff`` holds their sessions to sign-off's record. The sections
below that describe the views, the SPEF, the check and the open items say
what changed; the tables of figures further down are still those of run
019 on the layout tool's own extraction, and run 026 gives the figures of
both layouts on sign-off's extraction.

Release 1.3 (run 050)
---------------------

The views of the CLIP layout of release 1.3 pass ``make check-handoff``:
the SS view's session reads +21.104 ps of setup at SS and the FF view's
session +8.460 ps of hold, as sign-off's record, and the reset inputs' arcs
give their sessions' slack within 0.001 ps. An input's session slack now
counts only the paths that end at a check: the worst path from ``rst_n``
ended at the test-mode mux of the reset bypass, which the func constants
block (run 050). The clock report and ``make check-handoff-bad`` passed.

Release 1.1.1 (run 026)
-----------------------

=========  ======================  ============  ============  ============
layout     figure (ps)             run 025/019   run 026       sign-off
=========  ======================  ============  ============  ============
1.1 (ECO)  setup, SS view session  -0.12         +21.235       +21.234
1.1 (ECO)  hold, FF view session   +8.06         +7.950        +7.950
1.1 (ECO)  least period clk, SS    941.12        919.765       941 (period)
1.0        setup, SS view session  +55.86        +67.627       +67.626
1.0        hold, FF view session   +7.24         +7.039        +7.039
1.0        least period clk, SS    885.14        873.373       941 (period)
=========  ======================  ============  ============  ============

Timing reports on the stand-alone SDCs, worst setup / hold in ps, 0
violating ends everywhere (run 026):

=====  ======  =================  =================
mode   corner  release 1.1 (ECO)  release 1.0
=====  ======  =================  =================
func   SS      +21.2 / +23.4      +67.6 / +23.2
func   TT      +137.9 / +14.3     +159.8 / +12.3
func   FF      +182.4 / +7.95     +193.5 / +7.04
shift  SS      +726.4 / +23.4     +787.0 / +23.2
shift  TT      +800.9 / +14.3     +835.2 / +12.3
shift  FF      +842.5 / +7.95     +863.1 / +7.04
=====  ======  =================  =================

The stand-alone SDCs' clk reference register is
``u_front.u_fft.plain0_q[56]`` on release 1.1, 0.12 ps from the helper's
picks, and ``u_kernel.g_lane[3].u_lane.g_kept[3].value[22]`` on release
1.0, 1.15 ps from them; every port's slack stands within 0.12 and 1.15 ps
of the helper's.

The figures below are those of run 019, ``make handoff check-handoff
clock-report`` on the release layout (runs 016 to 018), in 15 minutes 43
seconds on cores 12 to 14 while DRC draws ran on the other cores.

Views
-----

===================================  ==============================================================
file                                 content
===================================  ==============================================================
``lubin_nlec.gds``                   copy of the flow's GDS
``lubin_nlec.v``                     copy of the final netlist
``lubin_nlec.lef``                   abstract: size, pins, M8 and M9 supply pins, M1 to M7 blocked
``lubin_nlec_ss.lib``                timing view at SS, from a session with SS cells alone
``lubin_nlec_ff.lib``                timing view at FF, from a session with FF cells alone
``lubin_nlec_ss.spef``               wires at maximum RC, written by the SS session
``lubin_nlec_ff.spef``               wires at minimum RC, written by the FF session
``lubin_nlec_func.sdc``              func constraints that stand alone
``lubin_nlec_shift.sdc``             shift constraints that stand alone
``reports/timing_MODE_CORNER.rpt``   timing of func and shift at SS, TT and FF
``reports/clock.txt``                clock report (``make clock-report``)
===================================  ==============================================================

Each timing view comes from a session that loads one corner's cell
libraries and the macros' typical views, reads the func constraints without
their ``set_driving_cell`` lines (``views.sdc``) and the corner's SPEF, and
runs write_timing_model. With two corners in one session the fast view
keeps the slow minimum period (see below). The arcs count the routed clock
tree, so the clock insertion delay is in them. Until run 026 the session
ran in the layout tool and extracted the wires itself; since then it runs
in the open timer on sign-off's extraction, writes the model before any
other timing, and adds what the open timer's model leaves out, each figure
measured in the same session: a ``minimum_period`` for each clock, the
early clock-to-output of every output beside the late one, the supply pins
with their voltages, and the block's leakage. The delay arcs leave out the
constraints' ±5% derates, which a top applies itself; the inputs' setup and
hold constraints carry them, since a top does not derate a cell's checks.
Until run 043 the reset inputs' 8 setup arcs stayed nominal, since their
paths end under a maximum delay that ignores the clock's latency and the
measurement against the period failed its match. They are now measured
against that bound, and the view stops on any input arc that it cannot
measure (run 043).

The two SPEF files are equal. The kit's extraction rules
(``rcx_patterns.rules``) hold a single corner, and sign-off also extracts
ASAP7 with one set, so the maximum-RC and the minimum-RC file come from the
same model. Since run 026 both are copies of one extraction of the chosen
layout by ``flow/extract_kit.tcl``, whose body equals sign-off's. Until
then each view session wrote its own with the layout tool's extractor, and
the two differed in the last digit of some coupling capacitances (581 of
3,032,195 lines). The check holds every net to the same total capacitance
in both.

The abstract blocks every layer from M1 to M7 over the whole die and leaves
M8 and M9 open, where the supply straps are the pins. Every stage depends on a
stamp of its inputs' content. No flow stage is a prerequisite, so ``make
handoff`` never rebuilds the layout, and a second run with nothing changed
takes 9 seconds and writes nothing.

Stand-alone SDC
---------------

The committed SDCs source sign-off's helper (``/opt/signoff/sdc.tcl``), whose
``at_mean_arrival`` returns ``-clock clk -reference_pin PIN`` for the
register whose clock arrival lies nearest the mean once the tree is built.
The integration team gets SDCs without it. They are generated, and their
first line names the generator.

For each mode, a session at SS and one at FF read the final netlist and SPEF
the way sign-off does: the SPEF, then ``set ::clock_tree_built 1`` and the
committed SDC, then the SPEF once more, because a ``set_load`` read after the
SPEF is timed wrongly until it is read again. These sessions run in openroad
with the LEFs loaded, so that the macros are blocks and the helper leaves
them out of the mean as at sign-off. Each records the helper's pin, the
slack, every port's slack and the early and late rising arrival at every
register. ``scripts/handoff_sdc.py`` then rewrites ``constraints/MODE.sdc``
as plain SDC: the helper's ``source`` line goes, the port lists are written
out, the conditional ``set_propagated_clock`` becomes a plain one, and every
budget gets ``-clock CLOCK -reference_pin [get_pins {PIN}]``.

We kept the reference pin rather than numbers. A plain
``set_input_delay -max 376`` plus the latency would carry one corner's
latency into every corner (the mean clk arrival is 207 ps at SS and 120 ps at
FF), while a reference pin moves with the corner as the helper's does. The
helper picks its pin in each corner's own session, though, and for clk the
picks differ. The generator takes the register whose four arrivals (early
and late, at SS and FF) lie nearest the two picks. All four count, because an
input delay launches late for setup and early for hold, and an output delay
captures the other way round. The generator stops if no register lies within
2 ps. A first version allowed 1 ps, and on the release layout the nearest
register stood 1.13 ps off, so no SDC was written. The worst slack is still
held to 1 ps.

=====  =====================================================  ========================================
clock  pin                                                    gap to the helper's picks
=====  =====================================================  ========================================
clk    ``u_kernel.g_lane[2].u_lane.sample_i[4]$_DFF_P_/CLK``  1.13 ps (SS pick ``u_synthesis.u_lane0
                                                              .data_x_q[8]``, FF pick
                                                              ``u_kernel.u_step.g_power[4]
                                                              .value[10]``)
pclk   ``u_apb.pslverr$_DFF_P_/CLK``                          0 (the helper's pick at both corners)
=====  =====================================================  ========================================

Both modes give the same pins. Each stand-alone SDC is then timed in a plain
``sta`` session with the hand-off netlist, the SPEF and the kit's Liberty
(``LIB_SLOW`` or ``LIB_FAST``, ``LIB_MACRO`` and the RVT buffers that the SDC
names as drivers), and compared with the session that read the helper:

===============  =========  =========  =======  ========  ========  =======  =================
mode, corner     setup      setup      delta    hold      hold      delta    largest port
                 (helper)   (alone)             (helper)  (alone)            delta
===============  =========  =========  =======  ========  ========  =======  =================
func SS          56.295     56.295     0        23.345    23.345    0        0.777
func FF          191.971    192.862    0.891    7.248     7.248     0        1.131
shift SS         785.434    785.434    0        23.345    23.345    0        0.777
shift FF         862.408    862.408    0        7.248     7.248     0        1.131
===============  =========  =========  =======  ========  ========  =======  =================

All figures are in ps. Only ports that count from clk differ, by the pin's
gap. The worst func setup at FF is a receive port path, so it shows the gap
too.

Timing reports
--------------

Each report comes from a plain session on the stand-alone SDC, one mode and
corner at a time. TT uses the typical cell libraries of the same Vt flavours
(``LIB_TYP`` in ``flow/handoff.mk``) and the SS SPEF. A report gives WNS, TNS
and the number of violating endpoints each way, the ten worst setup and hold
paths, and the worst slack of every port group with its budget.

=======  ======  ==============  =============  ==========
mode     corner  setup WNS (ps)  hold WNS (ps)  violating
=======  ======  ==============  =============  ==========
func     SS      +56.3           +23.3          0
func     TT      +159.6          +12.5          0
func     FF      +192.9          +7.2           0
shift    SS      +785.4          +23.3          0
shift    TT      +834.2          +12.5          0
shift    FF      +862.4          +7.2           0
=======  ======  ==============  =============  ==========

TNS is 0 everywhere. Worst slack of the func port groups (ps), with the
budgets as ``-max``/``-min``:

==============  =========  ===========  ===========  ===========  ===========
group           budget     setup SS     hold SS      setup FF     hold FF
==============  =========  ===========  ===========  ===========  ===========
``ref_*``       376 / 0    351.7        42.7         440.4        16.4
``rx_*``        612 / 0    90.1         71.4         192.9        23.2
``clean_*``     612 / 0    165.7        90.8         229.8        43.8
APB inputs      5000 / 0   4571.7       44.7         4762.3       17.3
APB outputs     5000 / 0   4844.6       84.7         4908.3       39.4
resets          bound 941  884.9        none         911.5        none
==============  =========  ===========  ===========  ===========  ===========

20 APB inputs have no path (``penable``, ``pprot``, ``pwdata[31:16]``), and
the ten test ports are held by case analysis in func. In shift every port
has a 5000 ps budget. The scan inputs' worst hold is 27.0 ps at SS and
9.2 ps at FF, and the other inputs' 42.7 and 16.4 ps.

These reports of run 019 time the layout tool's own extraction in OpenSTA.
Sign-off extracts again and reads +67.6 ps of setup at SS (run 018). Since
run 026 the reports time sign-off's extraction and read +67.6 ps too (see
the release 1.1.1 table above).

Clock report
------------

``scripts/clock_report.tcl`` reads the hand-off netlist, the SPEF and the
stand-alone SDC of each mode at SS and FF, one session each, and writes the
rising arrival at every register and macro clock pin. ``scripts/clock_report.py``
takes each sink's arrival midway between early and late (as the port budgets
count it; with the SDC's even 5% derates that is the underated delay) and
tabulates it. It fails when a register or macro clock pin has no clock
arrival, when a table section cannot be produced, and when a register on a
port path stands further from its clock's mean than 5% of the period. That
last bound is sign-off's window for ASAP7, and it follows from the
constraints: the port budgets count from the mean arrival, so a port register
off the mean takes that much from its budget.

=====  ======  =====  =========  ======  ======  ======  ======  ======
mode   corner  clock  sinks      count   min     mean    max     skew
=====  ======  =====  =========  ======  ======  ======  ======  ======
func   SS      clk    registers  16,189  193.3   206.7   246.6   53.3
func   SS      clk    macros     14      225.3   249.1   264.8   39.5
func   SS      pclk   registers  69      50.9    64.3    86.8    35.9
func   FF      clk    registers  16,189  110.4   120.3   143.1   32.7
func   FF      clk    macros     14      132.6   142.8   153.1   20.5
func   FF      pclk   registers  69      30.1    38.3    51.6    21.4
=====  ======  =====  =========  ======  ======  ======  ======  ======

Shift gives the same figures (see below for why). The macros' clock pins (the
nine macros' ``clk``, ``rclk`` and ``wclk``) are clocked 43 ps after the
registers' mean at SS and 23 ps at FF. In func, the registers on port paths
stand within 8.8 ps of the mean at SS and 6.6 ps at FF for clk (window
47.0 ps), and within 22.5 ps for pclk (window 500 ps). 15,668 of the 16,258 registers
(96.4%) sit behind one of the 257 ICG cells.

Traps met
---------

* With ``scan_en`` held at 1 in shift, the kit's ICG views pass no rising
  edge in OpenSTA: 15,668 registers, every one behind a gate, had no rising
  arrival. Sign-off times them. Every plain session therefore holds the
  gates' own SE pins at 0 (``scripts/handoff_design.tcl``), which leaves the
  clock arc and the ENA checks as they are. OpenSTA warns once per gate in
  shift that the pin's value differs from the propagated one, and the shift
  arrivals then equal those of func.
* OpenSTA's ``with_output_to_variable`` catches an error inside its body and
  returns it as text. In openroad, ``read_constraints`` of
  ``flow/constraints.tcl`` therefore read nothing (no clock) and reported no
  fault. The hand-off scripts read the SDC through their own procedure.
* A port's slack property reads minus its arrival for an unread input
  (-5058 ps for ``penable``) and 0 for a port held by case analysis. The
  scripts search such ports' paths instead, and a port without a path is
  reported as untimed.
* In ``sta`` the macros count as registers and the helper cannot tell them
  from flops, so it puts them into the mean and picks another pin for clk at
  SS (``u_synthesis.u_lane1.g_store[1].value[16]``). The reference sessions
  run in openroad with the LEFs for that reason. Slack was the same in both
  tools for the same pins.
* Leaving out the second SPEF read changed no slack at func SS on this
  layout. It is kept, as sign-off's help asks.
* A fast view written from a session with both corners loaded (the flow's
  corner set-up) had the fast arcs but the slow minimum periods (914.9 ps
  for clk, 443.4 for pclk). Without a named corner the model is refused.

A trial top in OpenROAD placed an earlier abstract of the block and built an
M8 and M9 grid over it, with 1.6 um straps every 20 um set between the
block's own:

===============================  ==============  ==============
abstract                         M9 straps       over the block
===============================  ==============  ==============
M8 and M9 blocked over the die   4               0
M8 and M9 open                   24              20
===============================  ==============  ==============

Where the top's straps lay exactly on the block's own, the grid builder
dropped them with either abstract, so the top must join the block's straps
as pins (a macro grid) rather than draw over them.

Check
-----

``scripts/check_handoff.py`` holds the views to the final netlist's 201
ports. It fails when:

* a LEF pin is missing, extra, of the wrong direction, on another edge than
  its interface's or off its edge's pin layer (M4 on the west and east, M5
  on the south), or a signal pin lies above M7,
* VDD or VSS is not on M8 and M9, a layer from M1 to M7 is not blocked over
  the die, or M8 or M9 has a blockage,
* OpenSTA cannot read a Liberty view, or a view lacks a port, has another
  cell or another direction,
* the two views have different arcs, or the fast clock-to-output of any
  output, the fast minimum period or the fast clock latency is not below the
  slow one,
* a SPEF's ports or design name, or the GDS's top cell and extent, differ, or
  a net's total capacitance differs between the two SPEF files,
* a stand-alone SDC does not name its generator on the first line, still
  sources a file or calls the helper, or has no reference pin,
* in either mode at SS or FF, the worst setup or hold slack, or any port's
  setup or hold slack, differs by more than 2 ps between the stand-alone SDC
  in ``sta`` and the committed SDC with the helper, or the stand-alone session
  saw the helper (the worst slack was held to 1 ps until run 026, when the
  worst func setup at FF of release 1.0 became a port path, which carries
  the reference register's 1.15 ps gap like any port),
* the SS view session's worst setup or the FF view session's worst hold is
  negative or more than 2 ps from ``setup_slack_ns`` or ``hold_slack_ns``
  that sign-off recorded for the layout in ``runs/signoff.csv``
  (``HANDOFF_SIGNOFF``), or the slow view's ``minimum_period`` of ``clk`` is
  over ``period_ns`` (since run 026).

Port slacks are compared as well as the worst slack, because a changed budget
can leave the worst path untouched. The plain sessions are those of the
timing reports at SS and FF, which ``make handoff`` runs, so ``make
check-handoff`` itself takes 17 seconds once they stand. ``make check-handoff-bad`` runs it on three spoilt inputs
and must see it fail on each: the FF view without ``rx_valid``, the func
SDC with the ``ref_*`` budget 10 ps longer, timed at SS, and (since run 026)
the views that the layout tool writes on its own extraction, the way
release 1.1 and earlier wrote them (``flow/handoff.tcl``, step ``own``).
Run 026 on release 1.1::

    FAIL: SS view session: worst setup -0.122 ps is negative
    FAIL: SS view session: worst setup -0.122 ps, sign-off recorded 21.234 ps for
      lubin_nlec-leakage (tolerance 2 ps)
    FAIL: the slow view's least period of clk is 941.147 ps, over the clock's 941 ps
    CHECK handoff FAIL: 3 faults in the views

and on release 1.0 ``FAIL: SS view session: worst setup 55.855 ps, sign-off
recorded 67.626 ps for lubin_nlec (tolerance 2 ps)``. ``make
handoff-libs-bad`` runs the SS view session without one flavour's libraries
(RVT, or SLVT for release 1.0, which has no RVT cell), where it must stop::

    Error: handoff_view.tcl, 12 45851 instances have no Liberty cell in the libraries
      read (74 cells: AND2x2_ASAP7_75t_R, AND2x4_ASAP7_75t_R, ...)
    CHECK handoff-libs-bad PASS: the view session stopped without the RVT libraries

The first two spoilt inputs, as run 019 saw them::

    FAIL: fast view: ports without a pin: rx_valid
    FAIL: the corners' views have different arcs: rx_valid hold_rising, rx_valid setup_rising
    CHECK handoff FAIL: 2 faults in the views
    FAIL: func SS: 33 port slacks differ by more than 2 ps (stand-alone against helper, ps):
      ref_i[0] setup 345.607 against 356.384, ref_i[10] setup 347.039 against 357.815, ...
    CHECK handoff FAIL: 1 fault in the views
    CHECK handoff-bad PASS: the check failed on the view without rx_valid and on the func
      SDC with the ref_valid budget 10 ps longer

The worst setup and hold slack were unchanged by the longer budget.
``make clock-report-bad`` ties the clock pin of
``u_config.g_step[0].value[0]`` to 0 in a copy of the netlist and runs every
session on it::

    FAIL: func SS: 1 clock pin without a clock arrival: u_config.g_step[0].value[0]$_DFF_P_/CLK
    (the same for func FF, shift SS and shift FF)
    CHECK clock-report FAIL: 4 faults
    CHECK clock-report-bad PASS: the report failed on the netlist with
      u_config.g_step[0].value[0]$_DFF_P_/CLK tied low

Run times
---------

Measured on the development copy of the layout before the release, with the
cores to themselves. On the release layout, run 019 took 15 minutes 43
seconds for ``make handoff check-handoff clock-report`` from a stale
folder, and the two bad-input targets 4 minutes 54 seconds.

=============================  ===========================================
target                         time on cores 12 to 14
=============================  ===========================================
``make handoff``, all stale    22.9 min: copies and views 1 min, four
                               helper sessions 11.5 min, six timing
                               sessions 10.5 min
``make handoff``, up to date   9 s
``make check-handoff``         17 s
``make check-handoff-bad``     1.7 min
``make clock-report``          3.9 min
``make clock-report-bad``      3.6 min
=============================  ===========================================

Open
----

* On release 1.0 the clk pin lies 1.15 ps from the helper's picks (0.12 ps
  on release 1.1), against a tolerance of 2 ps. Ports that count from clk
  therefore time up to 1.15 ps off the helper's, and so does the worst func
  setup at FF, a port path. On another layout the generator may find no
  register within 2 ps and stop. Per-corner SDCs would then be needed.
* The views carry no minimum pulse width. The layout tool's views had one
  for each clock (about 125 ps at SS); the open timer lists no pulse-width
  check on this layout. Every such group in the kit's flop libraries
  carries a ``when`` condition (70 of 70), the likely reason.
* The reset inputs' setup arcs count no clock latency, as the block's
  bound on their paths does; write_timing_model itself counts it and
  ignores ``-ignore_clock_latency`` (run 043).
* write_timing_model leaves out exceptions given with ``-to`` or
  ``-through``, which here are the clock-crossing bounds. The views can be
  tighter than the block on such paths.
* The macros have typical views only, with doubled derates, at every corner.
* The technology LEF has no antenna rules, so the abstract has no antenna
  data. The GDS keeps the macros as empty cells.
* The views have not been timed at a top, and the LEF pins have not been
  compared with the GDS shapes.

Minimum pulse width (release 1.2)
---------------------------------

The open timer lists no pulse-width check on this layout, and the reason is
not the ``when`` conditions of the kit's groups: the timer reads every
conditional group as a width arc, and a run-time copy of the LVT SS flop
library with one condition taken out gave the same checks. The views'
constraints start exceptions from each clock (the crossing bounds between
``clk`` and ``pclk``), and a false path or maximum delay from a clock drops
every pulse-width check of that clock's sinks: with the constraints added
one by one on the release netlist, the list held a check (65.69 ps at
``u_synthesis.out_q[3]``) until the crossing bounds came in, and came back
when they were unset. The timer would also check no clock gate's pin and
take only one of a pin's conditional groups.

The view session therefore derives the requirement itself. At each of the
16,445 ``clk`` and 70 ``pclk`` pins with a pulse-width group it takes the
largest group at the pin's slew and adds the pulse's shrink on the way there
(late opening edge against early closing edge, with the derates, no
reconvergence credit), and the largest sum goes onto the clock pin as
``min_pulse_width_high`` and ``min_pulse_width_low``, with a comment that
names the pin, master, group and shrink. On release 1.2 (run 029):

======  =====  ======  ==========  ==========================  ==========
corner  clock  side    view (ps)   set by                      shrink
======  =====  ======  ==========  ==========================  ==========
SS      clk    high    125.617     SDFHx3 RVT, 92.170 ps       33.447
SS      clk    low     121.424     ICGx8DC LVT, 98.185 ps      23.240
SS      pclk   high    71.191      SDFHx1 RVT, 59.482 ps       11.709
SS      pclk   low     81.509      SDFHx1 RVT, 61.533 ps       19.975
FF      clk    high    58.990      SDFHx3 RVT, 42.248 ps       16.742
FF      clk    low     70.748      ICGx8DC LVT, 51.828 ps      18.921
======  =====  ======  ==========  ==========================  ==========

The layout tool's own views of release 1.1 gave 125.74 and 121.17 ps for
``clk`` at SS, within 1.7 ps of this derivation on that layout. The macros'
clock pins carry a minimum period and no pulse-width group. ``make
check-handoff`` reads the widths back through a one-instance top and fails a
view that lacks them or holds less than its session's derivation;
``check-handoff-bad`` drops ``clk``'s widths from the SS view and the check
fails: "slow view: clk has no high pulse width that the open timer reads
(the derivation asks for 125.610 ps)".
