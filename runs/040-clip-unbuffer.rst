Run 040: the repair buffer that repaired nothing taken out by the ECO (DR-34)
=============================================================================

Run 037 timed the six setup buffers that the CLIP ECO's repair put on
release nets, each with and without itself on sign-off's extraction.
``rebuffer11064`` repaired no path and sat on the five worst func setup
paths of release 1.2.1, from ``u_synthesis.phase[1]`` to the
``u_synthesis.u_idft`` registers, which it held at +17.06 ps. The fix is a
scripted stage after the repair, not an edit of the database.

Stages
------

The route stage (``eco/clip/route.tcl``) now writes the routed and repaired
layout as ``build/clip/eco/2_route``, byte for byte the layout that was
``build/clip/final`` in release 1.2.1. Three stages follow it:

=====================  ===============================  ==================================
stage                  script                           output
=====================  ===============================  ==================================
extraction             ``flow/extract_kit.tcl``         ``route_kit.spef``, sign-off's
                                                        extraction of the routed layout
buffer decisions       ``eco/clip/buffers.tcl``         ``buffers.tsv``, ``buffers.txt``
removal                ``eco/clip/unbuffer.tcl``        ``build/clip/final``,
                                                        ``unbuffered.txt``
=====================  ===============================  ==================================

The decision stage takes every setup buffer of the repair whose driver and
loads are all start cells (6 of 9), and times the path beside it and the
path through it with and without it, as run 037 did. A buffer stays when it
lifts a path from under the 20 ps target or repairs a slew or capacitance
limit. One that repaired nothing is taken out when the worse of its two
paths has less slack with it than without it, and hold and the limits stay
met without it. Otherwise it only adds margin and stays. The removal puts
the loads back on the input net, routes that net again from new guides and
fills the gap.

=================  ========  ===================  ===================  ========
buffer             decision  beside, with /       through, with /      hold
                             without (ps)         without (ps)         without
=================  ========  ===================  ===================  ========
``rebuffer11064``  removed   36.79 / 34.13        17.23 / 29.05        73.10
``rebuffer11065``  kept      58.04 / 12.30        84.55 / 63.05        90.04
``rebuffer11067``  kept      43.95 / 27.13        450.73 / 457.55      71.45
``rebuffer11068``  kept      83.14 / 21.21        110.20 / 87.20       105.00
``rebuffer11071``  kept      43.33 / 22.23        174.26 / 159.74      92.30
``rebuffer11072``  kept      20.93 / 13.74        116.71 / 132.91      52.51
=================  ========  ===================  ===================  ========

``rebuffer11065`` and ``rebuffer11072`` repaired a path to ``out_clip``.
``rebuffer11068`` and ``rebuffer11071`` add margin and cost no path.
``rebuffer11067`` adds 16.82 ps to the path to
``u_synthesis.u_lane0.data_x_q[8]`` and costs 6.82 ps on a path with 450 ps
of slack. Without it the worse of its paths would have 27.13 ps instead of
43.95 ps, so it stays. The figures are the lumped ones of run 037 and came
out the same.

From the removal stage's log::

    clip eco: 1 repair buffers to take out: rebuffer11064
    clip eco: took out rebuffer11064, 3 loads back on _014504_
    clip eco: detailed route took 1 s
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 5 filler instances.

The stages after the route took 4 min 25 s (extraction and decisions, eight
cores) and 1 min 22 s (removal, GDS, extraction, reports).

Result
------

Sign-off's five worst clk setup paths at SS (``timing/func/SS/setup.rpt``),
before on the layout of release 1.2.1 (run 038) and after on the new one
(run 041, ``--record``):

====  ===========================================  ========  ===========================================  ========
rank  before: start to end                         slack     after: start to end                          slack
====  ===========================================  ========  ===========================================  ========
1     ``phase[1]`` to ``g_z[3].g_entry[2].         +17.1 ps  ``g_lane[2].sample_q[1]`` to                 +20.9 ps
      value[39]``                                            ``product_qq[27]``
2     ``phase[1]`` to ``g_z[0].g_entry[2].         +17.9 ps  ``out_index[2]`` to ``out_clip``             +21.0 ps
      value[39]``
3     ``phase[1]`` to ``g_z[2].g_entry[2].         +18.8 ps  ``u_basis.x_q[9]`` to ``high_q[21]``         +21.6 ps
      value[39]``
4     ``phase[1]`` to ``g_stage[0].g_entry[2].     +19.0 ps  ``g_lane[2].sample_q[7]`` to                 +21.7 ps
      value[34]``                                            ``product_qq[24]``
5     ``phase[1]`` to ``g_stage[0].g_entry[2].     +19.4 ps  ``g_lane[2].sample_q[1]`` to                 +21.7 ps
      value[35]``                                            ``product_qq[26]``
====  ===========================================  ========  ===========================================  ========

Before, all five ran from ``u_synthesis.phase[1]`` through
``rebuffer11064`` to ``u_synthesis.u_idft``. After, the limiting path is
``u_kernel.g_lane[2].u_lane.sample_q[1]`` to ``product_qq[27]``, a release
path that the ECO does not touch, and the worst setup slack is +20.902 ps
(+17.057 before). Hold at FF stays +7.950 ps.

The ECO's own report on sign-off's extraction (``build/clip/eco/reports``)
reads +20.03 ps of func setup at SS, against +17.06 ps before, and +7.95 ps
of hold at FF, unchanged. The worst path is now
``u_front.u_chan_b3.word[9]`` to ``u_front.u_chan_b3.high[0][21]``, a path
of release cells that the ECO does not touch. The next is
``u_synthesis.out_index[2]`` to ``out_clip`` (+20.24 ps), which
``rebuffer11072`` repaired.

The frozen check compares with the release 1.1 layout, which never held
``rebuffer11064``, so the buffer cannot be listed among its exceptions:
``signoff run --only frozen`` with the name listed failed with "1
frozen.except names that match no change: rebuffer11064". The configuration
says so in a comment, and ``make clip-removed`` now also holds every buffer
in ``unbuffered.txt`` to be no start cell, no exception and absent from the
ECO layout.

Bad input
---------

``make clip-unbuffer-bad`` copies the decisions, marks the first kept
buffer that repaired a path (``rebuffer11065``) for removal, and runs the
removal on the copy. It stopped after 9 s with "rebuffer11065 is marked for
removal, but its figures keep it". The removal also stops on a buffer that
is not a setup buffer of the repair or whose driver or loads include a new
cell. The decision stage stops on a name that is not in the layout, as in
run 037.

.. image:: 040-clip-eco-region.png
   :width: 600

The touched region of the final ECO layout (``make clip-eco``), new cells
in green: 411 of them, one fewer than in run 031.
