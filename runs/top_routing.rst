Top-level routing
=================

The first global route of ``rrf_top`` ended with overflow and stopped:

::

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to
   334% near (662.4, 835.2) um. With 1907 tracks over 115% and 144 gcell edges short ...
   [WARNING GRT-1285] 255 nets must cross the edge of the area from (0.0, 7.2) to
   (1526.4, 828.0) um, but at these settings the router counts 182 tracks across it

The congestion report held two groups. In the south channel every gcell asked for
about 27 vertical tracks and had 22, because the layer adjustments of the partition
(0.5 on Metal2) also cut the channel, which carries the APB, clocks, resets and scan
(127 nets). The adjustments now apply to the spine alone, and the channels keep
their full Metal2, Metal4 and TopMetal1 capacity. That removed the channel's
overflow.

The other group lay along the partitions' pin edges between x = 100 and 900 um,
with a vertical capacity of 0 or 1 a gcell. The stacked hit buffer SRAMs, placed
against the spine's edges at the west end, cover the pin edges of engines 0 and 1
from x = 0 to 873 um, and the partition had its pins from 2% of its width on. The
SRAMs block Metal1 to Metal4, so those pins could not be reached at all. The
partition's pins now lie east of that stretch (from 893 um), with the clock pin at
the middle of the pins rather than of the edge, and the hit store moved 100 um
down from the pin edge to give the result pins room. The seed SRAM moved just east
of the north channel and the reorder SRAM to the middle of the spine's height at
the east end, so that no top SRAM touches a partition's pins.

Detailed routing then stopped on 284 partition pins with no access point, all on
Metal4. The fully blocked abstract reached 0.63 um beyond the partition's edge on
every layer. An abstract of the layout's own shapes routed, but the top's sign-off
then found a Metal5 spacing fault over ``u_engine0`` (M5.e at 1,462.99, 738.99 um),
because the top's router had used the gaps of that abstract inside the partition.
The abstract is now fully blocked on every layer in use and clipped to the
partition's edge, which keeps the top out of the partition and lets it reach the
Metal4 pins.

==============================  ==========  ======================  ===========
run                             overflow    router violations       WNS, ns
==============================  ==========  ======================  ===========
first global route              1,907       not reached             -0.119
channels unadjusted             1,933       not reached
pins off the SRAMs              0           284 pins unreachable    0.834
unbloated abstract              0           9                       0.373
==============================  ==========  ======================  ===========

WNS is at the slow corner, from global routes in the first three rows and from the
layout tool's extraction in the last. Eight of the nine violations were top pins in
the channel mouths against the via stacks that join the channel's TopMetal1 pair
to the edge rails. Removing those via stacks left the edge rails cut off from the
grid, so the pin stage now keeps 1 um clear of each strap of the pair instead
(31 um of the channel's 39.84 um stay open for the 127 pins there). The last one
was a Metal4 spacing fault where a scan enable net meets a pin of ``u_engine1``.
The route ECO stage takes the nets that the router's report names, destroys their
wires and routes them again, with another seed each round; the second seed closed
it.

======================================  ==========  ===========  ===========
run                                     violations  WNS, ns      hold, ns
======================================  ==========  ===========  ===========
unbloated abstract                      9           0.373        0.050
pins clear of the channel's straps      1           0.661        0.071
route ECO, second seed                  0           0.661        0.071
======================================  ==========  ===========  ===========

Hold is at the fast corner. The partitions' clock pins are reached at 0.61 ns at
the slow corner, and the top's registers at 1.90 to 2.03 ns. With the partition's
own 1.26 to 1.40 ns that puts every register of the block between 1.87 and 2.03 ns,
a flat skew of about 0.16 ns and an insertion of about 2.0 ns. This sum is an
estimate from the two levels' own reports, not a flat timing run. Not checked here:
the TopMetal2 spacing rule in the GDS, which the straps keep by construction (4 um
lines, 5 um apart).

The top's first full sign-off (on the layout with the unblocked abstract) passed
routing, antennas, grid, IR drop (0.11%), LVS, slack (setup 0.537 ns, hold
0.056 ns), clocks (latency 2.05 ns, skew 0.13 ns) and macros. Besides the M5.e
marker above, electrical failed on the slew at the reorder SRAM's clock pin
(0.937 ns at the slow corner, limit 0.595), whose buffer stood beside its tap and
drove a 1.3 mm wire. The SRAM clock sizing now refuses a size that leaves a pin over
0.45 ns. The top's lead is aimed at 0.73 ns, since its long branches came out up to
0.05 ns shorter after routing and one lead reached 0.807 ns. The other failures of
that run are outside the layout: structure (nine unread inputs), crossings (10,268
unlisted crossings), bench, gatesim and mutants (``test=short_events`` fails an
assertion in the peak finder), coverage, levels (the partition's run says FAIL) and
record.

Sign-off DRC on the clipped, blocked abstract
---------------------------------------------

The layout checks of the top were run again on the layout with the clipped
abstract (``--only drc,electrical,routing,slack,clocks``). Routing, slack and clocks
passed, DRC failed with 88 markers, all on the partitions' pin edges:

::

   fail rule/M1.b: 62 of 'Min. Metal1 space or notch: 0.18um' at (2433.60, 1175.31) in rrf_top ...
   fail rule/M1.e: 20 of 'Min. space of Metal1 lines if ... wider than 0.15 um ...'
   fail rule/M2.b: 2 at (2446.56, 1175.37)
   fail rule/M4.b: 4 at (1072.76, 839.37), (921.37, 1175.37) ...
   fail fanout: clkbuf_3_0_0_clk/X 9 (at most 8)
   fail port_buffers: paddr[7]

The 0.63 um that the blocked abstract reaches past the partition's edge is real
metal: the partition's edge rail on Metal1 and the landing pads of its grid's via
stacks on Metal2 to Metal4 lie across its boundary. With the blockage clipped, the
top's router, which may use Metal1, wires up to the edge and meets them. The
fanout and port buffer faults were mended in the flow (no SRAM branch on a tree
buffer at the fanout limit, and no buffer removal in the top's setup repair) and
passed the electrical check on the rebuilt layout (19 of 19). The pin-edge markers are open. A fix has to keep the
partition's own metal inside its boundary at the pin edge (edge rail and via stacks
pulled in by a row), or keep the top's Metal1 and the first Metal2 to Metal4 track
clear of the edge, and then hold the abstract's blockage to the real edge.
