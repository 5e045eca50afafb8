008: grid, port buffers and shift hold, second whole sign-off
==============================================================

``make signoff`` rebuilt every stage from the grid on (the synthesized
netlist and floorplan were unchanged) and ran the whole sign-off and the
project's checks. It takes the changes that run 007 called for:

* M8 and M9 straps of 2 um every 6.4 um, in place of 1.6 um every 20 um,
* a grid of dense M5, M6 and M7 straps over each macro, tied to its M4
  supply stripes and up to M8,
* a buffer at every switching port (169 by buffer_ports, 10 by hand on the
  test ports),
* hold repair in shift mode after the func ECO rounds.

Drop
----

With the denser M8 and M9 alone (trial 2, ``--only ir,electrical,slack``)
the drop fell from 6.6% to 3.9% VDD and 3.8% VSS, worst at weight bank 0,
whose current still had to leave over the core's sparse M5 straps. With the
macro grid the drop passed::

    PASS  ir           2 of 2 items passed, 2088 s
            note: static, with ideal supplies: VDD at the 99 points of power.sources; VSS at the 108 points of power.sources

The worst points are 10.1 mV (1.4%) on VDD at the b3 delay line
(6.3, 121.9 um) and 11.1 mV (1.6%) on VSS at the macro clock buffer of
weight bank 0 (102.5, 28.1 um), against the 2% limit. The sources are 15
bumps a rail, 40 um apart, each a 16 um pad over two or three M9 straps of
its net.

Routing
-------

The macro grid takes M5 to M7 tracks over the macros, so the first global
routes overflowed on 1,692 gcell edges (against 1,033 in run 006), which
rip-up cleared. Usage is 21.9% in all (M2 16.6%, M3 25.0%, M4 26.1%, M5
17.5%, M6 24.5%, M7 19.0%), and the tightest spot, 102% of what detailed
routing can fill, is again the mouth of the weight channel (109.4, 9.1 um).
Detailed routing and the ECO left no violation.

Timing
------

=========  ===========  ==========  =========
mode       corner       setup WNS   hold WNS
=========  ===========  ==========  =========
func       SS           +32.7 ps    +23.1 ps
func       TT           +162.2 ps   +11.8 ps
func       FF           +194.5 ps   +6.9 ps
shift      SS, TT, FF   +765 ps     +6.9 ps (FF)
=========  ===========  ==========  =========

The worst setup path runs from the FFT's pass counter
(``u_front.u_fft.count[1]``) to ``u_front.u_fft.plain2_q[16]`` through 21
cells, 1,056 ps of arrival. The worst hold is between two register-file
entries (``g_entry[0].term3[0]`` into ``g_entry[2].term3[0]``, QN into SI).

The shift-mode hold pass worked on placement estimates after the fillers
came out, and added 1,224 hold buffers and resized 259 cells (+0.6% area)
where only the four scan inputs missed on extracted wires. func timing was
unchanged by it (+26.3 ps setup and +7.5 ps hold in the flow's own report),
but the pass should read the extracted SPEF first.

Verdict
-------

::

    SIGNOFF FAIL lubin_nlec (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but record passed, in 41 minutes on eight cores with four jobs.
record fails because runs/signoff.csv has no row yet. It is written by a
whole run with ``--record``, which did not fit after this one, so it stands
in the pending list.

=====================  ==========================
figure                 run 008
=====================  ==========================
power                  72.3 mW (macros 57.3 mW)
static drop            1.6% (11.1 mV, VSS)
clock latency, skew    219 ps, 57 ps
clock slew (TT)        43.8 ps
port skew              22 ps
router violations      0
drc                    0 (59 of 294 windows)
wire                   452,403 um
placed cells           84,345
cell area              13,463 um²
utilization            59.7%
=====================  ==========================

The project's checks on the final netlist and DEF all passed::

    CHECK scan PASS: 4 chains of 5396/5396/5397/69 flops shift a 10922-cycle pattern out whole, ...
    CHECK slvt-share PASS: 8.0% of 84345 cells are SLVT (6740), limit 35%
    CHECK read-wires PASS: longest read-port net 29.5 um routed (...), limit 60 um
    CHECK read-paths PASS: in func and shift no exception touches a register-file read path; ...
    CHECK latency PASS: latency 460 cycles in all 88 figures (limit 480), at most 5 cycles a sample (limit 5), ...
    xcheck: no unknown control output after reset

Not checked: drc on the 235 windows that the deck did not draw, the
macros' insides (black boxes with typical views only), dynamic drop and
current density. The picture of run 006 shows the routed layout; the grid
changes of this run are not drawn.
