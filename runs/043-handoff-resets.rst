Run 043: derated reset arcs in the hand-off views
=================================================

The views' input constraints carry the constraints' ±5% derates, since a
top derates a view's delay arcs but not its checks. Each is measured in the
view session with the input delay set to 0 and no uncertainty, and must
match the timing model's own figure within 0.5 ps when measured without
the derates. The setup arcs of ``rst_n`` and ``presetn`` from ``clk`` and
``pclk`` (8 of 412) failed that match and kept the model's nominal figures.
They have no hold arcs, because their hold is a false path.

Cause
-----

* The reset paths end under ``set_max_delay 941 -ignore_clock_latency``.
  The measurement took the clock period less the setup slack, which is
  9,059 ps too large for ``pclk`` (period 10,000 ps). For ``clk`` it agreed
  only because the period equals the bound.
* write_timing_model counts the capture clock's latency on these arcs,
  although the bound ignores it (about 177 ps for the ``clk`` synchronizers
  at SS). So even a derated arc in the model's form would have lain in the
  top's favour. Against the bound the old arcs read up to 42.9 ps in the
  top's favour (``presetn`` at SS).

Fix
---

``scripts/handoff_view_inputs.tcl`` measures an arc whose path ends under a
maximum delay against that bound: data arrival plus setup, with the
derates, no latency. The bound is read from the timer's JSON report, which
gives it to four digits, only to tell whether the latency counts; the
figure written comes from the path itself. The comparison with the model
uses the model's own form, and all 412 arcs now match within 0.004 ps. An
arc that cannot be measured, or does not match, stops the session, and
``scripts/handoff_view.py`` stops on a check arc that would stay nominal.
A minimum-delay bound on an input also stops the session (tried on a copy
of the constraints). The timer derated every arc, so no figure had to be
computed by the script.

``make check-handoff`` now holds, for every input bounded by ``set_max_delay
-from`` a port, the bound less the largest setup arc in each view to the
view session's slack within 2 ps. A missing pin, arc or slack fails.
``check-handoff-bad`` gains a fifth spoilt input, both views with the
model's own reset arcs. The view stage also depends on
``handoff_view_inputs.tcl`` now, which it did not.

Figures
-------

Setup arcs of the resets (ps), the model's nominal figure and the derated
one against the bound. The reset paths do not pass the removed buffer, and
the arcs are the same on the layouts of releases 1.2.1 and 1.2.2:

======  ===========  ===================  ===================  ==================  ==================
corner  port         clk rise             clk fall             pclk rise           pclk fall
======  ===========  ===================  ===================  ==================  ==================
SS      ``rst_n``    -123.308 → 64.679    -132.289 → 55.854    23.961 → 66.693     15.462 → 58.349
SS      ``presetn``  -120.157 → 67.864    -129.434 → 58.729    27.152 → 70.054     17.828 → 60.872
FF      ``rst_n``    -78.546 → 32.431     -84.580 → 26.414     6.395 → 32.968      0.335 → 26.925
FF      ``presetn``  -76.909 → 34.027     -82.867 → 28.082     7.446 → 34.132      1.481 → 28.181
======  ===========  ===================  ===================  ==================  ==================

Slack left of the 941 ps bound (ps), from each view and from its session:

=================  =====================  =====================
view, port         new view / session     old view (over)
=================  =====================  =====================
SS, ``presetn``    870.946 / 870.946      913.848 (+42.902)
SS, ``rst_n``      874.307 / 874.307      917.039 (+42.732)
FF, ``presetn``    906.868 / 906.868      933.554 (+26.686)
FF, ``rst_n``      908.032 / 908.032      934.605 (+26.573)
=================  =====================  =====================

No other arc moved. A top of one instance timed in the open timer with the
same bound reads these figures from the new views. The sessions read the
committed constraints without their driving cells, as the views are
written; sign-off's own sessions read the reset slack 6.8 ps lower at SS,
the driver's delay, which is the top's.

Runs
----

The code was made on the layout of release 1.2.1 (cores 11 to 14). There
the check on copies of the old views failed with four faults, one for each
port and view, for example::

    FAIL: slow view: presetn setup 27.152 ps (pclk rise) leaves 913.848 ps of its 941 ps bound, the SS view session 870.946 ps (tolerance 2 ps)
    CHECK handoff FAIL: 4 faults in the views

A first run of the new code failed after 12 minutes: the new script set a
variable that ``handoff_view.tcl`` also tests. It was renamed.

On the layout of release 1.2.2, ``make handoff check-handoff
check-handoff-bad`` took 37 min 39 s on cores 11 to 14, beside the release
run::

    CHECK handoff PASS: the view sessions time setup at SS and hold at FF within 2 ps of sign-off's record of lubin_nlec-clip, ...; the setup arcs of 2 reset inputs leave the view sessions' slack to their bound within 2 ps in both views; ...
    CHECK handoff-bad PASS: the check failed on the view without rx_valid, on the slow view without the pulse width of clk, on the func SDC with the ref_valid budget 10 ps longer, on the views of the layout tool's own extraction and on the views with the model's own setup arcs at rst_n presetn

The SS view's session reads +20.903 ps of setup at SS and the FF view's
session +7.950 ps of hold, against sign-off's +20.902 and +7.950 ps (run
041).

Left open
---------

* The reset arcs count no clock latency, as the block's bound does. A top
  that times a reset as a plain clocked input reads them pessimistic by
  the latency to the synchronizers (about 177 ps for ``clk`` and 39 ps for
  ``pclk`` at SS).
* Only the bounded inputs are compared port by port with their sessions;
  the other 404 arcs rest on the 0.5 ps match with the model.
* Each reset also reaches an unclocked gate (``rst_n`` to ``_074829_/A``,
  910.6 ps of slack at SS), for which the model has no arc.
