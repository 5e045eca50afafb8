007: first whole sign-off
=========================

The whole sign-off (``signoff run signoff/lubin_nlec.toml``, both modes, SS,
TT and FF, every check) ran on the final layout of run 006 in 40 minutes on
six cores with four jobs. The verdict was SIGNOFF FAIL, with ir, slack,
electrical and record failing. Routing, drc (59 of 294 windows, no marker
outside the rules that stock blocks break), lvs, clocks, equiv, gatesim and
mutants passed.

=====================  =========================  ==========================
figure                 value                      note
=====================  =========================  ==========================
setup WNS, func        +33.9 ps (SS)              +172.7 TT, +202.0 FF
hold WNS, func         +6.6 ps (FF)               +12.3 TT, +22.5 SS
hold WNS, shift        -56.1 ps (SS)              4 endpoints, every corner
clock latency, skew    211 ps, 50 ps              clock slew 44.9 ps at TT
port skew              22.9 ps
power                  72.2 mW                    macros 57.3 mW
static drop            6.6% VSS, 6.1% VDD         limit 2%
router violations      0                          450,030 um of wire
utilization            59.0%                      cell area 13,259 um²
=====================  =========================  ==========================

Failing items
-------------

::

    fail port_buffers: 138 ports meet logic with no buffer or pad between: clean_i[0], ...
    fail hold/shift/SS: -0.056148 ns (at least 0), scan_in[3] to u_bridge.request_addr[4]$_DFF_P_/SI
    fail drop/VDD: 6.1214 % (at most 2), 42.8 mV at u_front.u_chan_b3.u_ram.u_macro (6.34, 121.92)
    fail drop/VSS: 6.5954 % (at most 2), 46.2 mV at u_kernel.u_weights.u_bank0.u_macro (94.036, 16.08)

* Port buffers. The flow put no buffer on the ports. Detailed placement now
  runs buffer_ports and gives a buffer by hand to the test ports that func
  holds constant (10 of them), since buffer_ports leaves those out.
* Shift hold. The scan inputs are constant in func, so the flow never timed
  their paths into the first flop of each chain, which reach SI with no
  gate between. The ECO stage now repairs hold in a second session with the
  shift constraints (35 buffers).
* Drop. The macros draw 57 mW of the 72 mW, by their Liberty and the
  configuration's macro figures. The cells' drop was mostly under 15 mV, but
  it rose to 33 mV at the north-west corner and to 46 mV at the macros, whose
  current reached the bumps through M8 straps of 1.6 um every 20 um (up to
  9.3 mA in one segment). The M8 and M9 straps are now 2 um (the layers'
  width limit) every 6.4 um.
* record. runs/signoff.csv does not exist yet; it is written once a run
  passes (``--record``).

A trial on the new layout (``--only ir,electrical,slack``, trial 2) passed
electrical and slack (setup +40.8 ps, hold +7.0 ps), and cut the drop to
3.9% VDD and 3.8% VSS, both at weight bank 0 (94.0, 16.1), where the macro's
own straps are now the narrowest part of the path.

Fast-corner timing in the flow
------------------------------

The route stage read -28.2 ps of hold at the receive delay line's read
enable, where sign-off found +6.6 ps for the design. The extractor annotates
one corner only, so the fast corner had been timed on bare wires (clock
latency 73 ps against 114 ps with wires). The flow now writes the extracted
parasitics to a SPEF and reads it into each corner, and its final report
then agrees with sign-off to 0.2 ps on hold.
