006: global route, detailed route and the routed ECO
====================================================

The design of run 005 was routed with signals on M2 to M7 and clocks on M4
to M7 (``make groute route eco gds``), in about five minutes in all.

.. image:: 006-route.png

Global route
------------

The global router kept back 40% of M2 and 25% of M3 to M7. The first routes
overflowed on 1,033 gcell edges (1,774 tracks), and six rounds of rip-up
cleared them::

    Overflow of the first routes: 1774 tracks on 1033 gcell edges, 528 edges short of tracks.
    1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Total  3667580  781221  21.30%
    Tightest area (108.3, 3.4) (110.6, 5.7) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.

=====  ========  ==========
layer  usage     adjustment
=====  ========  ==========
M2     16.4%     40%
M3     24.8%     25%
M4     25.4%     25%
M5     16.3%     25%
M6     24.4%     25%
M7     18.1%     25%
=====  ========  ==========

The tightest spot is at the south edge between the two weight banks, at the
mouth of their pin channel, and stays under what detailed routing can fill. No setting was changed.
Timing on the global routes was +18.4 ps setup and -14.3 ps hold before
repair (the receive delay line's read address), +16.8 and +5.4 ps after 34
hold buffers and a second round of 1,322 at the 5 ps margin.

Detailed route and fill
-----------------------

The router started from 6,164 violations, 5,422 of them M2 spacing, and
reached none in its fifth iteration. The kit's technology LEF has no antenna
rules, so check_antennas finds nothing and no diodes were inserted. 317,822
FILLER and FILLERxp5 cells (LVT and SLVT) fill every row around the taps.

ECO on extracted wires
----------------------

On extracted wires, every net priced exactly, the routed design met setup
with +26.0 ps and hold with +4.8 ps, under the 5 ps margin at one endpoint.
The route stage's own report, on the extractor's quicker pricing of most
nets, had read +61.5 ps and -28.2 ps (a receive delay line enable). One round of the ECO stage
took the fillers out, added 1,119 hold buffers, rerouted the touched nets
(44 violations after the first pass, none after the fourth) and filled
again.

============================  ================  =============  ===========
figure                        global route      routed         final (ECO)
============================  ================  =============  ===========
setup WNS / TNS (SS)          +16.8 / 0 ps      +26.0 / 0 ps   +26.1 / 0 ps
hold WNS (FF)                 +5.4 ps           +4.8 ps        +6.8 ps
overflow                      0                 n/a            n/a
router violations             n/a               0              0
cell area                     15,867 um²        15,867 um²     15,961 um²
utilization                   59%               59%            59%
============================  ================  =============  ===========

The router check on the final wires found no violation. The register-file
read wires are at most 30.8 um routed, against the 60 um limit.
