Fill and density of the ECO layouts
===================================

Release 1.1 signs off the kit's density rules at both ECO levels
(``[decks] density = true`` in their locked limits). The layouts had no fill beyond
filler cells, and the kit's density deck, run on the release 1.0 ECO GDS, found
Metal1 to Metal5 under the global minimum of 35%, Metal2 to Metal5 under the local
minimum of 25% in 6 windows of the partition and 35 of the top, and TopMetal1 and
TopMetal2 under 25%. Activ (36.3% and 35.9%) and GatPoly (21.1% and 20.7%) met their
limits.

The fill
--------

``flow/fill.py`` adds fill to a level's GDS as plain shapes in its top cell, on the
kit's filler datatype 22 of each layer. It reads the level's GDS and DEF and the
SRAM's LEF, and takes every value from the kit's rule files. For each layer it
forms the free area and fills it in rows of tiles, trying the kit's recommended
tile plan first and denser ones (longer tiles, then the kit's smallest tile space)
until the layer reaches its global minimum with 1% to spare. The summary
(``fill_summary.txt`` beside the GDS) gives each layer's density before and after,
measured as the kit's deck measures it, over the layout's extent and in the deck's
800 um windows.

===========================  ==================================================
layer                        free area
===========================  ==================================================
Activ, GatPoly               outside every cell and macro outline and 1.1 um
                             inside the level's outline, clear of the device
                             layers by 1.1 um; the kit's filler pair (a 3.4 um
                             Activ square crossed by a 5.0 x 1.4 um GatPoly bar)
Metal1 to Metal5             0.42 um from drawn metal and pins, 2.0 um inside the
                             outline, not over an SRAM on Metal1 to Metal4 (its
                             LEF's obstructions), not over a partition at the top
TopMetal1, TopMetal2         3 um from drawn metal (5 um beside TopMetal2 wider than
                             5 um, rule TM2.bR), 1.5 um inside the outline; tiles
                             of 5 x 10 um, widened up to 10 um where needed
===========================  ==================================================

Every metal layer also keeps 1.2 um clear of a clock wire on the same layer and
0.8 um clear of one on the layer above or below, for the timing reason in
runs/fill_timing.rst.

The partition carries no TopMetal2 of its own, and the top runs its TopMetal2
straps (4 um, pitch 50 um, VSS at 10 um and VDD at 19 um in each pitch) over all
four placements, two of them turned. The partition's TopMetal2 fill must keep 3 um
from those straps in every placement, so the script reads the frozen top's DEF
and keeps out of the union of the straps' images in partition coordinates. That
leaves one band of about 20.5 um in each 50 um. The recommended tiles reached
21.62%, under the limit of 25%, and tiles up to 10 um wide, still within rule
TM2Fil.a1, reach 26.67%. The top's DEF of the ECO has the same straps, since the ECO
leaves the grid alone.

The top's GDS takes the filled partition as its ``rrf_engine`` cell and adds its own
fill around the four placements. Its density counts the partition's fill at each
placement.

Densities
---------

From ``fill_summary.txt`` of each level, in %, after the spare groups (``make
eco-fill-engine eco-fill-top``):

===========  ==========  ==========  ============  ==========  ==========  ============  =============
layer        partition   partition   partition     top         top         top           limits
             before      after       window min    before      after       window min
===========  ==========  ==========  ============  ==========  ==========  ============  =============
Activ        36.43       37.38       37.16         35.99       37.22       36.79         35 to 55, 25
GatPoly      20.90       21.48       —             20.51       21.25       —             over 15
Metal1       32.03       40.32       39.55         31.96       40.22       39.47         35 to 60, 25
Metal2       15.27       35.91       33.20         15.71       35.94       33.06         35 to 60, 25
Metal3       19.78       37.25       33.83         20.47       36.41       30.45         35 to 60, 25
Metal4       14.09       41.41       37.43         14.95       41.86       35.13         35 to 60, 25
Metal5       7.65        43.15       40.83         8.53        42.70       37.91         35 to 60, 25
TopMetal1    5.91        35.09       —             6.40        34.64       —             25 to 70
TopMetal2    0.00        26.67       —             16.04       42.90       —             25 to 70
===========  ==========  ==========  ============  ==========  ==========  ============  =============

The local limits (the second figure of the last column) apply in every 800 um
window, and the highest window lies under the local maximum of 65% (Activ) or 75%
(metal) at both levels. Metal2 is the thinnest layer, 0.9 points over its limit,
and TopMetal2 in the partition 1.7 points.

The clock keep-out was chosen by the partition's Metal2, the layer that it costs
most. With no keep-out the densest plan gave 38.98%:

========================================  ============================
keep-out, same layer / layers beside      partition Metal2, densest plan
========================================  ============================
none                                      38.98%
2.0 / 2.0 um                              33.50%
2.0 / 1.0 um                              34.34%
2.0 / 0.5 um                              34.74%
1.5 / 1.0 um                              35.18%
1.2 / 0.8 um (taken)                      35.91%
========================================  ============================

In the release run the fill took 198 s for the partition and 524 s for the top, in
one thread each.

Sign-off
--------

Sign-off's DRC holds the GDS to the database and then runs the kit's main deck and
its density rules, and LVS extracts the filled GDS. The results at both ECO levels
are in runs/release_signoff.rst. An earlier fill of the partition without the clock
keep-out, on the release 1.0 ECO layout, passed DRC with density and LVS.

Not checked
-----------

The kit's slit rule (Slt.i) applies to metal plates over 35 x 35 um, and the layouts
have none. The fill's effect on timing is measured with the fill grounded, an upper
bound (runs/fill_timing.rst). The density of a chip around the block is the chip's
(doc/integration.rst).
