Run 037: what the six repair buffers on release nets repaired (DR-34)
=====================================================================

The repair of the CLIP ECO ran the layout tool's loop of repair and routing
on extracted wires with every start cell held. Its first round's setup
repair inserted nine buffers, all in the buffer pass (row ``4b``) of its
table, and its hold repair 13 more. The second round changed nothing and was
taken back. Three of the nine (``rebuffer11066``, ``11069``, ``11070``)
drive new pins. The other six sit on release nets that carry no new load,
with 35 release pins behind them. From ``build/clip/eco/logs/3_route.log``
(table rows shortened):

::

    [INFO RSZ-0094] Found 8 endpoints with setup violations.
            0 | ... |  -19.245 |      -48.7 |      9 | u_synthesis.out_clip$_DFF_P_/D
           2c | ... |   -0.174 |      -21.0 |      9 | u_synthesis.u_lane0.data_x_q\[8\]$_DFF_P_/D
           4b | ... |    7.421 |       -8.5 |      6 | u_synthesis.u_idft.g_z\[3\].g_entry\[2\].value\[39\]$_DFF_P_/D
        final | ... |    9.426 |        0.0 |      0 | u_synthesis.u_idft.g_z\[3\].g_entry\[2\].value\[39\]$_DFF_P_/D
    [INFO RSZ-0040] Inserted 9 buffers.
    [INFO RSZ-0032] Inserted 13 hold buffers.

The buffer pass, with 18 resizes of new cells, lifted the worst endpoint of
the repair's own extraction from ``data_x_q[8]`` (-0.174 ps) to ``value[39]``
(+7.421 ps) and took the endpoints under its 10 ps margin from 9 to 6. None
of the six was added for hold or for a slew or capacitance limit.

``make clip-buffers`` (``eco/clip/buffers.tcl``) times each buffer on the
final DEF and Verilog, sign-off's extraction (``build/clip/eco/final.spef``),
the SS libraries for setup and FF for hold, and the func SDC. It finds the
worst setup path through the driver and the loads left on the input net, and
the worst setup and hold paths through the buffer. Then it takes the buffer
out, puts its loads back on the input net and times the same paths again.
The extraction has no wires for the merged net, so in both variants the two
nets carry their extracted wire capacitance as a lumped load. With the
buffer in, this stays within 3 ps of the extracted slack. Placement
estimates on every net give gains of the same sign and size, within 7 ps on
the paths beside the buffers and 10 ps on those through them, but read 7 to
35 ps less slack. A path counts as repaired when the buffer lifts it from
under ``CLIP_SETUP_TARGET`` (20 ps on sign-off's extraction). The repair's
own margin, ``CLIP_SETUP_MARGIN`` (10 ps), applies to the router's
extraction, which reads about 10 ps worse.

.. list-table::
   :header-rows: 1

   * - buffer
     - input net, driver
     - release pins behind it
     - repair move (log)
     - path repaired (setup at SS)
     - slack with / without (ps)
   * - ``rebuffer11064`` (BUFx6f)
     - ``_014504_``, ``u_synthesis.phase[1]`` QN (SDFHx4)
     - 3
     - round 1, setup, pass 4b
     - None. The path beside it, to ``u_synthesis.g_finished[1].even[25]``,
       is far above the target either way. It costs 11.82 ps on the path
       through it to ``u_synthesis.u_idft.g_z[3].g_entry[2].value[39]``.
     - 36.79 / 34.13 beside it, 17.23 / 29.05 through it
   * - ``rebuffer11065`` (BUFx3)
     - ``_025866_``, ``_078824_`` (OR4x1)
     - 8
     - round 1, setup, pass 4b
     - ``u_synthesis.out_index[0]`` through ``rebuffer1493/A`` to the new
       ``u_synthesis.out_clip``, from 7.70 ps under the target to 38.04 ps
       over it (45.74 ps gained)
     - 58.04 / 12.30
   * - ``rebuffer11067`` (BUFx3)
     - ``net1497``, ``rebuffer1497`` (BUFx2)
     - 8
     - round 1, setup, pass 4b
     - None under the target. ``u_synthesis.phase[1]`` through
       ``_079259_/A`` to ``u_synthesis.u_lane0.data_x_q[8]`` gains 16.82 ps
       and meets the target by 7.13 ps without it.
     - 43.95 / 27.13
   * - ``rebuffer11068`` (BUFx3)
     - ``_025870_``, ``_078828_`` (OR3x1)
     - 11
     - round 1, setup, pass 4b
     - None under the target, by 1.21 ps. ``u_synthesis.out_index[0]``
       through ``rebuffer1538/A`` to ``u_synthesis.out_clip`` gains
       61.93 ps.
     - 83.14 / 21.21
   * - ``rebuffer11071`` (BUFx3)
     - ``_059249_``, ``_108638_`` CON (FAx1)
     - 2
     - round 1, setup, pass 4b
     - None under the target. ``u_kernel.g_lane[2].u_lane.complex_i[0]``
       through ``_113886_/B1`` to ``weight_new[0]`` gains 21.10 ps and meets
       the target by 2.23 ps without it.
     - 43.33 / 22.23
   * - ``rebuffer11072`` (BUFx2)
     - ``_036812_``, ``_088597_`` (NAND2x1)
     - 3
     - round 1, setup, pass 4b
     - ``u_synthesis.out_index[2]`` through ``_088599_/A`` to
       ``u_synthesis.out_clip``, from 6.26 ps under the target to 0.93 ps
       over it (7.19 ps gained)
     - 20.93 / 13.74

With every buffer in place, sign-off's extraction reads 36.81, 57.14, 42.30,
82.93, 43.59 and 20.99 ps on the paths beside the six, in the order of the
table, and 17.06 ps on the path through ``rebuffer11064``.

Two buffers repaired a path to the new ``out_clip`` register,
``rebuffer11065`` and ``rebuffer11072``. ``rebuffer11068`` keeps a third
``out_clip`` path clear of the target, which that path would meet by only
1.21 ps without it. That is within the error of the lumped wires, and on
placement estimates the path falls to 7.69 ps without it. ``rebuffer11067``
and ``rebuffer11071`` speed up release paths that meet the target without
them. None of the six repaired a limit. Without any one of them, the worst
slew on its input net is 143 ps of 320 ps and the worst capacitance 13.7 fF
of 46.1 fF, both on ``_025870_``. Neither the kit's Liberty nor the SDC sets
a fanout limit. Hold through the buffers stays at 52.5 ps or more at FF
without them.

``rebuffer11064`` repaired nothing, and it lies on the release's worst func
setup paths. The path to ``data_x_q[8]``, the worst endpoint when the buffer
pass began, runs from ``phase[1]`` through ``_078781_``, which stays on the
flop's output, and then through ``rebuffer1497``, whose net
``rebuffer11067`` unloads. The buffer put the flop's other three loads,
among them the path to the ``u_idft`` registers, behind a BUFx6f. The five
worst clk setup paths of sign-off's report (``reports/func_setup.rpt``,
+17.05 to +18.83 ps) all run through it. Without it, the worst of them reads
29.05 ps (lumped). The other four and the design's worst slack were not timed
without it.

The run took 6 min 21 s on three cores (12 to 14). ``make clip-buffers
CLIP_BUFFERS="rebuffer11064 rebuffer99999"`` fails after 21 s with
"rebuffer99999 is not in the layout". The repair's own extraction was not
timed, since ``final.spef`` now holds sign-off's extraction.

Decision
--------

By the rule of DR-34 a buffer that repaired nothing is to be taken out by
the ECO script. On that reading four of the six qualify: ``rebuffer11064``
outright, and ``rebuffer11067``, ``11068`` and ``11071``, which only add
margin to paths that meet the target without them. Taking any of them out
changes the layout, which then needs a record run, a clean ``make
signoff`` and a release run. The clean run of this release (run 038) had
already started on the present layout when these figures came in, and the
three runs together did not fit in the time left, so the layout keeps all
six and their removal stays open. ``rebuffer11064`` is the more pressing:
it causes the thin setup margin of release 1.2.1 (17.06 ps), and without it
the worst of the paths through it reads 29.05 ps.

The script reads the SDC itself rather than through the flow's
``read_constraints``, which under a plain ``openroad`` session left no
clocks defined. The flow runs that procedure in the layout tool, where it
defines both clocks (run 032's reports), and the script checks that clocks
exist before it times anything.
