Run 042: a proof bad input that the checker refutes at a port
=============================================================

The project's own proof of the CLIP layout (``make equiv-final`` on the
ECO netlist against the patched RTL) had one bad input, ``clip-equiv-bad``,
which makes a new NAND2x1 of the ECO an AND2x2. It ends undecided (exit 2),
because every new cell of the ECO reaches a port only through the APB
bridge's handshake between ``pclk`` and ``clk``, where the checker finds no
trace once it has refuted the hint ladder. So the proof had never been seen
to give a counterexample on the ECO layout.

``make clip-equiv-port-bad`` adds a second bad input. ``python
scripts/bad_inputs.py gate --register NAME`` replaces the cell at the D pin
of a flip-flop by the cell of the same pins and threshold flavour with the
complement function, read from the libraries. The target picks
``u_frame.clean_i_n[3]``, whose inverting output drives ``clean_i[3]``
through one buffer, so the change shows at a ``clk`` port on the next edge.
It passes only on NOT EQUIVALENT with exit 1, a difference traced to an
output port of the top, and a frame count; any other end fails it.

=====  =====================================  ======  ===========================  ==========
try    changed cell (register at its D pin)   time    proof                        target
=====  =====================================  ======  ===========================  ==========
1      ``_104199_`` AO32x1 to AOI32xp33       888 s   undecided (exit 2), no       FAIL
       (``u_synthesis.out_i[3]``)                     trace to a port
2      ``_104187_`` AO221x1 to AOI221x1       155 s   NOT EQUIVALENT (exit 1),     PASS
       (``u_frame.clean_i_n[3]``)                     ``clean_i[3]``, frame 2
3      the same, on the layout of run 040     152 s   NOT EQUIVALENT (exit 1),     PASS
                                                      ``clean_i[3]``, frame 2
=====  =====================================  ======  ===========================  ==========

Tries 1 and 2 ran on the release 1.2.1 layout, try 3 on the release 1.2.2
layout, all on three cores with the merged hints of run 036. The last line
of try 3::

    CHECK clip-equiv-port-bad PASS: NOT-EQUIVALENT (exit 1), counterexample at port clean_i[3] after 2 frames

The checker's own lines are in ``tools/README.rst``.

Weaknesses
----------

* The counterexample lies in reset (``rst_n`` low), where the changed cell
  loads 0 and the register's reset value is 1. The target shows that the
  proof refutes a change at a port register. It does not show that the
  proof traces a difference through the output stage of ``u_synthesis``:
  the same change one register further in (try 1) ended without a trace,
  as ``clip-equiv-bad`` does.
* The checker's diagnosis names the same 25 points of ``u_frame`` and the
  same suspect (``u_synthesis.out_valid``) in every bad run, never the
  changed cell, so it cannot be used to find a fault.
* With both clocks listed, a frame of the checker need not be one ``clk``
  cycle.

``clip-equiv-bad`` stays as it was and still fails, as a listed miss.
