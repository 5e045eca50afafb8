001: first synthesis of the full RTL
====================================

The first RTL in which every unit elaborates was synthesized at the slow
corner against the 941 ps clock, with LVT and SLVT cells, every register kept
and scan flops usable (``make synth``).

Cell count and the lane count
-----------------------------

=======  ==========  =========  ============  ==============  ==========
LANES    cells       registers  cell area     SLVT share      clock gates
=======  ==========  =========  ============  ==============  ==========
4        64,838      16,258     10,429 um²    16.2%           257
3        not built   n/a        n/a           n/a             n/a
=======  ==========  =========  ============  ==============  ==========

Three lanes were not built: the kernel refuses them (SV-001, "the slot
schedule supports LANES = 4 only").

The counts leave out the nine macros. The plan expected about 51,000 cells
and 7,500 um². At four lanes the design is 27% over the cell count and 39%
over the area, and three lanes could not be counted, so the lane choice
falls to four until the kernel takes three.

The units were also built alone at the same period, before the kernel
landed, to find where the excess lies:

=================  =========  ============
unit               cells      plan
=================  =========  ============
lubin_synthesis    13,310     8,000
lubin_fft          7,907      5,600
lubin_analysis     5,078      3,800 (each of three)
lubin_basis        2,605      3,000
=================  =========  ============

Synthesis names the port path ``u_frame.clean_i_n[0]`` to ``clean_i[0]`` as
the latest (11 ps short of the clock by its layout estimate), and warns of
reads past the end of ``kept`` (lubin_lane.sv:184), ``slot_data`` and
``slot_tag`` (lubin_history.sv:123) and a twiddle table (lubin_fft.sv:374).

Outline
-------

The outline follows from the measured area (``flow/plan.py``):

* cells 10,429 um², plus 1,185 um² as the flops become scan flops, plus
  2,575 um² of macros, at 52%: 27,075 um² of core
* core 202.18 x 133.92 um, die 206.50 x 138.24 um

This is 42% more area than the 170 x 113 um of the plan. It is not frozen.
