Area recovery: the compact derivative
=====================================

The compact derivative (``rrf_engine_compact`` placed four times under ``rrf_top_compact``)
carries the low-power derivative's function and clock gating on a die of at most 5.40 mm²,
against the released 6.080 mm². The released levels keep the mission's starting utilization
of 62%; the compact levels start above it, at the utilization chosen below. Every locked
limit holds unchanged.

Estimate
--------

The estimate was made before any compact layout, from the low-power derivative's databases
and reports of the release 1.3 run (``make signoff SIGNOFF_FLAGS=--release`` of a clean clone
of 64eaf06). ``make area-estimate`` lists the cells of each stage's database
(flow/cell_list.tcl) and flow/area_estimate.tcl compares them with the cells after the scan
swap, reads the global route's congestion reports and derives the outline from the compact
settings (flow/compact_outline.tcl, which the floorplan stage also uses). The summary is
runs/area_estimate.txt.

Cell growth from the floorplan (after the scan swap) to the final layout with spares:

============  ==================  ==================
cause         partition (um²)     top (um²)
============  ==================  ==================
clock tree    13,517 (2.63%)      12,764 (3.56%)
repair        42,579 (8.29%)      55,110 (15.38%)
hold cells    1,234 (0.24%)       8,399 (2.34%)
spares        8,637 (1.68%)       6,477 (1.81%)
SRAM ties     3,992 (0.78%)       4,790 (1.34%)
resized       -301                678
removed       -11,701             -11,226
total         57,956 (11.29%)     76,994 (21.48%)
============  ==================  ==================

The partition's utilization went from 60.9% at the floorplan to 63.5% after placement and
65.6% with spares; the top's own area from 60.5% to 64.7% and 67.6%.

Congestion. The partition's first global route had 49 gcell edges over capacity, 130
tracks in all, in one hot spot: the 20 um gap between the upper accumulator banks
(x 418 to 439 um, y 216 to 338 um), on the vertical layers. The banks block Metal1 to
Metal4, so every net from the channel between the bank rows to the logic north of them
crosses that gap or goes round the group's east end. The repairs left 48 edges there and
single edges at the pin edge and in the logic. The cause is the bank spacing, so the compact
partition opens the gap between the bank columns to 40 um, which gives the gap about 5
gcell columns of Metal2 and Metal4 instead of 3. No padding or keep-out is added.

The top's first global route had 26 edges over capacity, 107 tracks in all, every one at a
mouth of the channel between the partitions, where the channel's nets turn into the spine.
The channel and the spine keep their released sizes, so the compact top is expected to
behave the same; the detailed router cleared these in release 1.3.

Spine and channel. The spine holds the two stacked rows of hit buffer SRAMs with a halo on
both sides of each row and the hit logic between them: 2 x (118.78 + 2 x 10) + 60 = 337.56
um, 337.68 um on the row grid, the released height. A single row of four hit buffer SRAMs
would reach 1,747.2 um from the west edge, over the partitions' pins, which start at 893.6
um, so the stack is kept. The channel stays at 83 sites, 39.84 um.

Choice. The partition starts at 69.6%, which the growth above takes to about 74.9% in the
final layout, and the top's own area at 64.1% (about 71.6%). The partition's utilization,
the aspect of 3:2 and the die goal of 5,400,000 um² are the floorplan's settings; the
floorplan rounds the partition's height to its row grid and its width down to the site grid,
and the die is then two partitions and the channel across and two partitions and the spine up:

=====================  ===========================  =========================
                       released                     compact (predicted)
=====================  ===========================  =========================
die                    3,012.00 x 2,018.52 um       2,844.96 x 1,897.56 um
die area               6.080 mm²                    5.398 mm² (aspect 1.4993)
partition              1,486.08 x 840.42 um         1,402.56 x 779.94 um
partition area         1,248,931 um²                1,093,913 um²
spine, channel         337.68 um, 39.84 um          337.68 um, 39.84 um
starting utilization   62% both levels              69.6% partition, 64.1% top
=====================  ===========================  =========================

The partition's configuration takes its area, 1,093,913 um², as its ``die_area_um2`` goal.

Gating. The gating estimate of release 1.3 (runs/low_power_estimate.txt) has six enable
groups of eight or more registers at the top whose saving is negative, the dispatch and
result slices with their enables on in 99% of cycles, and none in the partition.
flow/gating_losing.tcl writes their registers to runs/gating_losing.txt, and the compact
synthesis leaves them ungated. One more group shares a register with them and loses its
gate too, so the gate count check expects at least 106 groups at the top and 56 in the
partition.

Partition attempts
------------------

Each attempt was judged at global route (``make compact-global-route-engine``, seven
threads). The overflow is the count of gcell edges over capacity and the tracks over
in all, first at the stage's first global route and then after its repairs.

=======  ==============================================  ===============  ===============  ===============
attempt  banks                                           overflow, first  after repairs    setup / hold ns
=======  ==============================================  ===============  ===============  ===============
1        channel 100 um, 40 um between the columns       95 edges, 284    113 edges, 297   +0.516 / +0.059
2        channel 160 um, 80 um, no cell between the      3 edges, 3       3 edges, 3       +0.469 / +0.065
         upper banks
3        as 2, with 100 um between the columns           —                3 edges, 3       +0.368 / +0.063
=======  ==============================================  ===============  ===============  ===============

Attempt 1 opened the gap between the bank columns to 40 um, as the estimate proposed,
and made the overflow worse: every edge over capacity lay in the gap between the upper
banks (x 418 to 454 um, y 209 to 338 um), 148 nets crossed it, and the placer had put
the peak finder north of the upper banks (y 359 to 499 um for 80% of its cells) and
the vote generator north of it. Of the crossing nets, 30 were the peak finder's, 30
the banks', 17 clock nets and 57 nets of repair buffers. The wider gap drew more of
these nets without giving them room, because the gap also held cells. Attempt 2 made
the channel between the bank rows 160 um tall, so that more of the bank and peak
logic sits beside the banks, and the gap 80 um wide with a placement blockage between
the upper banks, so that it is a routing corridor. It left three edges over capacity
by one track each, at the corridor's two ends beside the upper left bank. Attempt 3
widened the corridor to 100 um: three edges again, now near the pin edge, with 0.1 ns
less setup slack, and it was not taken.

Detailed routing was started on attempt 2 with those three edges over by one track;
the router finished with no violation. Partition after detailed routing (flow's own
report, slow and fast corner): setup +0.458 ns, hold +0.030 ns; 74% utilization
after global route.

Hold cells at the top
---------------------

Release 1.3's low-power top had 912 hold cells, 1.929% of its own cell area, against
469 (0.966%) at the kit-update ECO top. ``flow/hold_cells.tcl`` takes the worst fast
hold path through every hold cell of a top and classes it by launch and capture
(release 1.3 final layouts with the flow's parasitics):

=================  =====================  ==========  =========  ===========  ==========
launch             capture                lp cells    lp um²     ECO cells    ECO um²
=================  =====================  ==========  =========  ===========  ==========
partition output   top register, gated    490         4,548.7    0            0.0
partition output   top register, free     72          664.1      13           123.4
input port         top register, gated    253         2,300.7    0            0.0
input port         top register, free     1           9.1        169          1,560.4
top register       output port            49          444.5      0            0.0
top register       top register           47          431.9      245          2,326.1
top register       SRAM pin               0           0.0        42           381.0
all                                       912         8,398.9    469          4,390.8
=================  =====================  ==========  =========  ===========  ==========

The paths from the partitions' outputs make the difference: 562 cells against 13,
all inserted at global route on 202 endpoints (the result slices' data registers,
the returned read data and the idle flags). The global route stage of the low-power
top, run again from its released clock-tree database, inserted the same 663 cells,
although before the repair only 42 endpoints were under the 0.08 ns margin, none of
them a partition path. The hold repair also pads endpoints that meet the margin
narrowly where the launch and capture clocks part early, as its message says
("endpoints meet hold too narrowly for coupling and variation ... padded"); the
partition paths' clocks part at the tree's root. The same path at the frozen and the
low-power top (``config_read_data[5]`` to ``returned_read_data[5]``, global route,
fast corner) shows the slack that the boundary lost:

=====================================  ==========  ==========
ns                                     frozen top  lp top
=====================================  ==========  ==========
partition clock pin                    0.489       0.396
partition arc to the output pin        0.979       0.965
capture register's clock               1.094       1.185
hold slack                             0.451       0.244
=====================================  ==========  ==========

The trunk aims the partitions' register mean at the top's at the slow corner. The
low-power partition's mean sits later in its own tree (1.569 ns against 1.378 ns),
because its gated registers are deeper, while the registers at its ports did not
move, so the trunk clocked the partitions 0.26 ns earlier at the slow corner and the
boundary paths came under the repair's padding level. A trunk aimed 0.08 ns later on
the low-power top's placed database moved the top's mean with it and left the
boundary's slack as it was (688 cells), so the cause is the reference, not the aim
alone.

The compact top's first layout (attempt 1, the low-power tree on the compact outline,
with the result and dispatch slices of runs/gating_losing.txt ungated) had 1,073 hold
cells at global route, 9,832 um² or 2.28% of its cells, over the limit. By class
(global route estimates, fast corner): partition output to top register 684 cells
(166 free, 518 gated, slack 0.13 ns before padding), input port to gated top register
341 cells, the rest 48. The gated and the free capture registers were clocked alike
(1.359 against 1.365 ns), so gating the capture registers is not the cause there. The
partitions' port registers came 0.12 ns ahead of the top's registers at the fast
corner while the trunk held them level at the slow corner: the top's register tree
starts behind a chain of nine buffers, whose delay shrinks less at the fast corner
than the partitions' trunk and tree.

Top attempts
------------

Each attempt is judged at global route (seven threads); the hold cells are counted in the
database after the stage, and their share is of the top's cells there.

=======  ===============================================  =========  =========  ===============  ========
attempt  tree and repair                                  hold, CTS  hold, GR   all              setup ns
=======  ===============================================  =========  =========  ===============  ========
1        the low-power tree: the trunk balances the       511        562        1,073 (2.28%)    +0.233
         partitions' mean of all registers
2        the trunk balances the mean of the partitions'   441        155        596 (1.29%)      +0.281
         port registers, aimed 0.06 ns after the top's
3        as 2, with rows kept free in the channels        286        762        1,048            +0.083
4        as 3, the trunk balanced over both corners       441        630        1,071            -0.098
=======  ===============================================  =========  =========  ===============  ========

Attempt 2 put the trunk where the partitions' port registers, not their gated mean,
meet the top's registers: their mean is 1.482 ns from the partition's clock pin at the
slow corner against 1.530 ns for all registers (1,314 port registers). It cut the hold
cells to 596, but the spare cells could not be placed: the placer had filled the south
channel solid with the APB bridge, whose registers then lay 769 um from any whitespace,
against a reach of 259 um. Attempt 3 kept bands of four rows free in both channels,
every 200 um, for the spare groups, and its hold cells came back to 1,048 although its
tree settings were those of attempt 2. Attempt 4 balanced the trunk over the mean of
the slow and fast offsets and got 1,071.

The classes of attempt 4 at global route (fast corner) show that the padding, not a
miss, makes the count: the partition outputs' paths were padded by 0.155 to 0.172 ns
to a slack of 0.38 to 0.40 ns, where attempt 2 had padded the same paths by 0.075 to
0.106 ns to 0.23 ns. The repair's padding of narrow endpoints follows the placement
from one layout to the next, and on paths whose clocks part at the tree's root it went
far past the margin. Run again on the clock-tree databases of attempts 3 and 4 with the
repair's margin just under zero, which its message names as the way to leave the
padding out, the global route stage inserted no hold cell and found no miss (hold
+0.048 and +0.051 ns).

The compact top therefore keeps the two tree changes of attempt 2 and the channel rows
of attempt 3, and the repair after global routing keeps no margin; the clock tree
stage's repair keeps the 0.08 ns margin that flat timing needs at the output ports.

The later attempts of the top, each from synthesis to the final layout:

=======  ================================================  ==========================================
attempt  change                                            result
=======  ================================================  ==========================================
5        attempt 3, no hold margin after global routing,   562 hold cells, all at the clock tree;
         partition SRAM leads aimed at 0.73 ns             flat hold -0.015 ns (fast) at the result
                                                           outputs, -0.025 ns with the fill
6        no aim of the partitions after the top's          the route ECO stopped on a dont_touch
                                                           clock buffer over its transition limit
7        the route ECO resizes such a buffer too; the      325 hold cells (321 at the clock tree),
         top's TopMetal2 straps aligned over every         flat +0.245 / +0.018 ns, SRAM leads
         partition                                         0.712 to 0.738 ns
=======  ================================================  ==========================================

With the repair's padding left out, the aim of attempts 2 to 5 only moved the block's
register mean later, against which flat timing holds the output ports, so it was
dropped. The partition's SRAM leads were aimed at 0.71 ns first, and the hit store
ended at 0.684 ns after routing, under the window; at 0.745 ns the tree could not
bring banks 0 and 2 past 0.684 ns; at 0.73 ns, the low-power derivative's aim, they
ended at 0.711 to 0.737 ns.

Density
-------

After fill, Metal2 and Metal3 stay under the kit's global minimum of 35% at both
compact levels (flow/fill.py's summaries of attempt 7):

==========  ==========  ==========  ==============
layer       partition   top         low-power
                                    partition
==========  ==========  ==========  ==============
Metal2      30.90%      31.63%      37.30%
Metal3      34.17%      34.37%      39.17%
TopMetal2   31.51%      47.04%      26.67%
==========  ==========  ==========  ==============

TopMetal2 first reached only 7.39% in the partition: its fill keeps out of the top's
straps in all four placements, and with the released strap offset the straps over
the mirrored north row fell between those over the south row. The compact top now
offsets its straps so that both rows see them at the same places, which gave 31.51%.

Metal2 and Metal3 are limited by the free area. The partition's SRAMs are 22.6% of
its area against 19.8% released, and its cells 74.8% of the rest after placement. On
Metal2, 29.85% of the die is free of drawn shapes, pins and keep-outs, but only 16.7%
in lanes wide enough for a 1.84 um tile, and the kit's filler rules allow no tile over
5 um, so the densest plan adds 14.1 points to the drawn 16.8%. Trials on the
partition's layout of attempt 7:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - trial
     - Metal2
     - Metal3
   * - released fill, densest plan
     - 30.90%
     - 34.17%
   * - clock keep-out halved (0.6 um same layer, 0.4 um above and below)
     - 32.57%
     - 35.43%
   * - a second pass of 1 to 5 um tiles in the leftovers (estimated on the free regions)
     - about 31.6%
     - about 34.7%
   * - rows laid out for each free patch (estimated on a 1-in-20 sample)
     - about 33.4%
     - about 35.7%

Two further attempts changed the layout itself, each laid out from the stage that it
changes to the fill in a scratch build, with the released fill method:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - attempt
     - Metal2
     - Metal3
   * - the die aim: the partition at 64.9% starting utilization (a 0.65 target; 1,448.64 x 810.81 um, a die of about 5.75 mm² against the goal of 5.40), from the floorplan
     - 33.90%
     - 36.78%
   * - more of Metal2 and Metal3 for routing (global route adjustments 0.35 and 0.30 in place of 0.65 and 0.50), from global placement, on the partition of ``f68c2c8``
     - 31.08%
     - 34.40%

A fifth attempt drew more Metal2 into the power grid, where the fill finds no lane,
each from the grid stage to placement or global route in a scratch build from the
compact partition of ``7bd9864`` (the chain of its CI run), with Metal3 straps 0.8 um
wide midway between rails every 22.68 um beside the Metal2:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Metal2 in the grid
     - result
   * - upright straps 0.8 um wide, VDD and VSS every 9.45 um, clear of the TopMetal1
       pairs, with vias down to the rails
     - detailed placement failed on 4,560 cells: the placer keeps cells whose pins the
       straps would cover off those sites
   * - the same straps without vias to the rails (joined through Metal3)
     - detailed placement failed on 3,845 cells, for the same reason
   * - Metal2 over every rail (0.44 um), joined by vias to the rails
     - placed, but global route left 283 gcell edges over their adjusted capacity by
       615 tracks (18 edges by 18 tracks without it) and setup at -1.34 ns
       (+0.43 ns), since no upright Metal2 crosses a row boundary

Upright straps take sites from the cells, and straps along the rails take the upright
Metal2 that routing needs; no layout went on to fill.

At 64.9% Metal2 still misses by 1.1 points, so the density rules would hold the
partition near the mission's 62%, where the low-power partition reached 37.30%, and the
die near the released one. Routing capacity is not what keeps Metal2 light: with the
global route offering 30 and 20 points more of their capacity, the drawn Metal2 stayed at
16.74% (16.80% before) and the drawn Metal3 20.96% (21.12%), since the detailed router
takes Metal2 for pin access and short vertical hops whatever the global route plans.

No fill method reaches 35% on Metal2 at this utilization, and a smaller clock keep-out
would give back the fill's load on the clock nets that runs/fill_timing.rst traced to
the SRAM leads and flat hold. After these attempts the die aim of 5.40 mm² and the
kit's global density minimum of 35% on Metal2 are not met together by this flow. Both
density rules stand in signoff/pending for the two compact levels with these figures,
and release 1.4 goes on from the layout at 69.6%, which meets the die aim.

Transition at the top's inputs
------------------------------

The development sign-off of the compact top on the layouts of ``047f4df`` failed one
transition: ``rebuffer2090/A`` at 0.638 ns against 0.625 ns (slow corner). Its net runs
from the ``scan_in[7]`` pin on the south edge (1,406.88, 0.36 um) up the channel to a
buffer in the spine at (1,275.84, 831.60 um), about 960 um of wire driven by the input's
driving cell. The route ECO mended a net over a transition limit only at a cell driver,
by the next size or a buffer beside it, and a port has none. It now also puts a buffer
one size above its own (``sg13g2_buf_8``) beside the pin of an input whose net breaks a
limit (flow/route_eco.tcl). On the compact top the flow's slew report named
``scan_in[7]`` and ``scan_in[5]``; after that round it names none, setup and hold stay
+0.353 and +0.050 ns in the flow, and sign-off's ``electrical`` check of the new layout
(``--only electrical,timing`` on ``a09f79b``) found no pin over, the worst at 0.620 ns
(``u_seed_buffer.u_sram.read_data[27]`` reset pin), with setup and hold +0.350 and
+0.048 ns. The released levels' route ECO reports are unchanged: run again with this
script on copies of release 1.3's routed databases of ``rrf_engine``, ``rrf_top`` and
both low-power levels, each gave a timing ECO report equal to the released one, with no
input over a limit.

SRAM Metal1 pin grid in the merged top
--------------------------------------

The same sign-off run reported 10,240 ``metal1_pin_Offgrid`` markers in the merged top.
They are 512 in each of the 20 SRAMs inside the four partitions, at the kit SRAM's own
Metal1 pin shapes: its layout has 512 pin edges off the 5 nm grid (x 1.471 um and
414.569 um in the SRAM, for two). The top takes a partition's GDS as clean only after a
sign-off run of the partition in which drc and lvs passed; the compact partition's run
fails on its density rows, so the top checks the partition's GDS inside, the kit's SRAMs
with it, where at every other place the kit's SRAMs are black boxes. Release 1.3's
low-power top, whose partition passed, checked none of it. The row follows the
partition's density rows in signoff/pending.

Thread counts
-------------

Each chain is laid out at its own pinned thread count in CI and ``make signoff``
alike: eight for the released levels, the count that built release 1.3, and seven for
the compact levels, so that one released chain and the compact chain fit the
machine's 15 cores side by side, and the tool runs wait for their threads in a pool of
the cores (flow/cores.sh). In the CI run of ``047f4df`` on a clean clone, the DEFs and
netlists of all seven released levels were byte-equal to those of the release 1.3
run, the low-power levels' included, which CI had laid out on six threads before; and
the compact levels' DEFs and netlists were byte-equal to those of the development
build whose sign-off figures the README gives. That CI run passed in 3,913 s with the
development sign-off runs of the compact levels beside it.
