Integration notes
=================

Nsanjor-RRF is delivered as one hard block, ``rrf_top``, of 3,012.00 x 2,018.52 um,
which contains four placements of the hardened partition ``rrf_engine``. It takes a
single 1.2 V supply and two clocks, and routes signals on Metal1 to TopMetal1 with its
supply straps on TopMetal2. This page gives what the chip must provide and what it
receives. Port formats are in :doc:`interface` and the physical plan in
:doc:`specification`.

Views
-----

``make handoff`` builds five sets of views. Each set is one revision of the block,
which software reads in ``ID`` (doc/interface.rst):

====================================  ==========  ==========================================
folder                                revision    contents
====================================  ==========  ==========================================
``build/handoff/frozen/LEVEL/``       1           the frozen design, releases 1.0 and 1.1
``build/handoff/eco/LEVEL/``          1           the kit-update ECO, release 1.1
``build/handoff/metal_eco/rrf_top/``  2           the metal-only ECO of the top, releases 1.2
                                                  and 1.3 (1.3 keeps more of the released fill)
``build/handoff/lp/LEVEL/``           2           the low-power derivative, release 1.3
``build/handoff/compact/LEVEL/``      2           the compact derivative, release 1.4
====================================  ==========  ==========================================

The low-power set is revision 2, a drop-in for release 1.2: ``rrf_top_lp`` has the
same ports, pin shapes, pin order and outline as ``rrf_top_metal_eco``, and its
partition ``rrf_engine_lp`` those of ``rrf_engine_eco``, so a chip built on release
1.2 takes it without a change of its own floorplan or wiring. Inside, every layer
differs, since it was laid out afresh with clock gates. Its workload power is
155.4 mW against 217.2 mW, and it is read with the updated kit like the ECO set
(``make handoff-lp``). In the release 1.3 clone, ``make handoff-lp`` after the
release run wrote both levels' views; each SPEF equals sign-off's own file apart from
the date line, and the top's GDS is the filled one that sign-off checked.

The compact set is revision 2 with the low-power derivative's gating on a smaller die,
2,844.96 x 1,897.56 um (5.398 mm²) against 3,012.00 x 2,018.52 um. It is not a drop-in:
the outline, the pin places and the SRAM and partition places change, and the chip
takes its own abstract (``make handoff-compact``). The ports are those of release 1.3,
and every pin keeps its edge, its layer and its order along the edge. Each group of
pins moves with the channel or the spine beside it: the north and south pins by
-83.52 um in x, the east and west pins by -60.48 um in y, as the table below gives.
The chip's floorplan, its wiring to the block's pins and its power connection must be
redone; the block's supply is again TopMetal2 straps over the whole outline, 4 um wide
at a 50 um pitch, and its timing, constraints and budgets at the ports are unchanged.
The compact set is not signed off: the kit's global Metal2 and Metal3 density after
fill is under 35% at both levels (doc/results.rst). In the release 1.4 clone
(``a09f79b``), ``make handoff-compact`` after the release run wrote both levels' views;
each SPEF equals sign-off's own file apart from the date line, each GDS is the filled
one that sign-off checked, and the pin places by edge equal the table below.

=====  ====  ==========================  ==========================
edge   pins  release 1.3, um             compact, um
=====  ====  ==========================  ==========================
north  35    1,497.12 to 1,513.92        1,413.60 to 1,430.40
east   67    1,078.98 to 1,162.56        1,018.50 to 1,102.08
south  127   1,486.56 to 1,525.44        1,403.04 to 1,441.92
west   75    969.36 to 1,049.16          908.88 to 988.68
=====  ====  ==========================  ==========================

The metal-only set holds only the top: its partition is the kit-update ECO's, whose
views are those in ``build/handoff/eco/rrf_engine``, and it is read with the updated
kit like the ECO set. Its GDS differs from the kit-update ECO's top in metal and via
layers only (Metal1 to Metal5, Via1 to Via4), so a chip built on release 1.1's top
changes those masks alone (``make handoff-frozen``, ``make handoff-eco`` and ``make
handoff-metal-eco`` build one set). The ECO half reads
its layouts and the updated kit from folders that can be set on make's command line.
It carries the updated kit's views. Its LEF, Liberty and parasitics, the partition's
included, are written with the updated kit's LEF, Liberty and extraction rules, so the
chip must read the ECO half with that kit (``make kit`` builds it into ``build/kit``)
and the frozen half with the kit as installed. Nothing of these is committed. The
tools that write them are named in ``tools/README.rst``.

================================  ============================================================
file                              contents
================================  ============================================================
``LEVEL.gds``                     layout; the top's has the partition merged into it
``LEVEL.lef``                     abstract: outline, pins with their antenna figures, and
                                  every layer in use blocked over the whole outline
``LEVEL_CORNER.lib``              timing model of the functional mode at each corner
``LEVEL.v``                       netlist of the final layout
``LEVEL_CORNER.spef``             parasitics at each corner
``LEVEL_func.sdc``,               constraints of each mode, with the port budgets written
``LEVEL_shift.sdc``               against a register of the layout
``pins_by_edge.rst``              the top's pins by edge (see `Pins by edge`_)
``manifest.txt``                  every file of the level with its size and SHA-256
================================  ============================================================

The target fails when any file of a level is missing or empty, and writes that level's
manifest only when all are present.

=======  ==============================  ======================================
corner   cells and SRAMs                 parasitics
=======  ==============================  ======================================
slow     1.08 V, 125 °C                  nominal capacitance times 1.12
typ      1.20 V, 25 °C                   nominal
fast     1.32 V, -40 °C (SRAM -55 °C)    nominal capacitance times 0.88
=======  ==============================  ======================================

The parasitics are extracted as sign-off extracts them, from the final DEF with the
kit's nominal rules (the updated kit's raised rules for the ECO) and the cut
resistances of the technology LEF. Like sign-off's, they hold no fill. Sign-off's
slack in the release run (``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit ``d78f136``, the source of every figure below) is +0.502 ns of setup at
the slow corner and +0.069 ns of hold at the fast one for the frozen top, +0.347 and
+0.081 ns for the frozen partition, +0.437 and +0.086 ns for the ECO's top and
+0.097 and +0.068 ns for the ECO's partition. In the release 1.3 run (commit
``64eaf06``) the derivative's top gives +0.176 and +0.050 ns and its partition +0.265
and +0.048 ns. The hand-off's SPEF of
every level and corner, written by ``make handoff`` in the same clone after the run,
equals sign-off's own file apart from the date line, and the ECO's GDS is the filled
one that sign-off checked.

The partition's LEF and Liberty are the views that the top was built and signed off
with, and the ECO's are those of the ECO partition. The timing models are written one corner a session, from the functional
constraints without port drivers, so that no arc carries the driving cell's delay.
They keep no path exception that is given with ``-to`` or ``-through``, so the top's
model times the scan outputs in functional mode too, which is only pessimistic.

Placement at the chip
---------------------

==============  ==================================================================
item            requirement
==============  ==================================================================
outline         3,012.00 x 2,018.52 um (6.08 mm²), origin at the lower left corner
routing         every layer from Metal1 to TopMetal2 is blocked over the outline,
                so chip wires must go round the block
pins            0.20 x 0.72 um on the die edge, Metal2 and Metal4 on the north
                and south edges, Metal3 on the east and west edges
==============  ==================================================================

Pins by edge
------------

The pins of each interface are gathered near the middle of one edge. Positions are
measured along the edge from the lower left corner, in x on the north and south
edges and in y on the east and west edges. The tables are generated by
``flow/pin_edges.tcl`` from the top's final DEF in the release run's hand-off, which
writes them afresh for each design. The ECO keeps
every pin where it is, and the generator gives the same tables from the ECO's DEF.

=====  ====  ========  ========
edge   pins  from um   to um
=====  ====  ========  ========
north  35    1,497.12  1,513.92
east   67    1,078.98  1,162.56
south  127   1,486.56  1,525.44
west   75    969.36    1,049.16
=====  ====  ========  ========

=====  ====================  ====  =========  =============  ========  ========
edge   group                 pins  direction  layers         from um   to um
=====  ====================  ====  =========  =============  ========  ========
north  s_seed_tvalid         1     input      Metal4         1,497.12  1,497.12
north  s_seed_tlast          1     input      Metal4         1,497.60  1,497.60
north  s_seed_tready         1     output     Metal2         1,497.60  1,497.60
north  s_seed_tdata[31:0]    32    input      Metal2 Metal4  1,498.08  1,513.92
east   m_result_tlast        1     output     Metal3         1,078.98  1,078.98
east   m_result_tready       1     input      Metal3         1,079.82  1,079.82
east   m_result_tdata[63:0]  64    output     Metal3         1,080.66  1,162.56
east   m_result_tvalid       1     output     Metal3         1,081.50  1,081.50
south  pwdata[31:0]          32    input      Metal2 Metal4  1,486.56  1,525.44
south  scan_in[19:0]         20    input      Metal2 Metal4  1,488.48  1,522.56
south  scan_out[19:0]        20    output     Metal2 Metal4  1,490.40  1,522.08
south  paddr[11:0]           12    input      Metal2 Metal4  1,492.32  1,520.64
south  penable               1     input      Metal2         1,493.28  1,493.28
south  prdata[31:0]          32    output     Metal2 Metal4  1,494.24  1,514.88
south  test_mode             1     input      Metal4         1,494.72  1,494.72
south  presetn               1     input      Metal4         1,495.68  1,495.68
south  scan_en               1     input      Metal2         1,513.92  1,513.92
south  pwrite                1     input      Metal2         1,514.40  1,514.40
south  clk                   1     input      Metal4         1,515.36  1,515.36
south  psel                  1     input      Metal2         1,515.36  1,515.36
south  rst_n                 1     input      Metal4         1,515.84  1,515.84
south  pready                1     output     Metal2         1,516.32  1,516.32
south  pslverr               1     output     Metal4         1,516.32  1,516.32
south  pclk                  1     input      Metal4         1,516.80  1,516.80
west   s_hit_tkeep[7:0]      8     input      Metal3         969.36    1,049.16
west   s_hit_tdata[63:0]     64    input      Metal3         985.32    1,032.78
west   s_hit_tvalid          1     input      Metal3         999.60    999.60
west   s_hit_tready          1     output     Metal3         1,001.70  1,001.70
west   s_hit_tlast           1     input      Metal3         1,007.58  1,007.58
=====  ====================  ====  =========  =============  ========  ========

Port timing
-----------

Every input is timed as driven by an ``sg13g2_buf_4`` and every output as loaded
with 10 fF. The budgets are taken against the clock at the block's registers, at
their mean arrival. An input budget is the latest time after that edge at which the
data may reach the pin, and an output budget is the time that the chip may take from
the pin to its own registers. The earliest time is 0 for every port, so the chip must
hold each input until the clock has reached the block's registers.

=================================  =====  =============  ==========
ports                              edge   clock          budget, ns
=================================  =====  =============  ==========
``s_hit_*``                        west   clk            2.5
``s_seed_*``                       north  clk            2.8
``m_result_*``                     east   clk            3.4
APB (``psel`` to ``pslverr``)      south  pclk           11.0
``scan_in``, ``scan_out`` 0 to 18  south  clk            2.5
``scan_in[19]``, ``scan_out[19]``  south  pclk           2.5
``scan_en``, ``test_mode``         south  clk and pclk   2.5
=================================  =====  =============  ==========

Both modes use the same budgets. In functional mode the scan pins are not timed, and
``scan_en`` and ``test_mode`` are held at 0.

The resets are not timed against a clock. Each is bounded to 6.25 ns from its pin to
the registers that it reaches.

Clocks
------

=======  ==========  ======================================================
clock    frequency   notes
=======  ==========  ======================================================
clk      160 MHz     core clock; 25 MHz scan clock in shift mode
pclk     40 MHz      APB clock, asynchronous to clk; 25 MHz in shift mode
=======  ==========  ======================================================

``clk`` must reach the block's clock pin balanced with the readout and trigger
neighbours, since they exchange data with the block unretimed. The chip's tree should
take the block's clock pin as a sink whose registers lie the mean register arrival
below it. ``pclk`` has no such relation to ``clk`` and needs only its own period. It
may be stopped between APB accesses. The core does not need it, but the minimum reset
lengths do.

The figures below are from the flat timing check (``make check-flat-timing``) of the
release run on the frozen layouts, with the partition's netlist in all four places
and parasitics extracted as sign-off extracts them. Arrivals are taken from the clock pin, midway between early and late for the
mean, and late for the latest.

=======  ===========  ===========  ========  ========  ==================
corner   clk mean     clk latest   clk skew  pclk      partition clock
         register     register               mean      pins
=======  ===========  ===========  ========  ========  ==================
slow     2.496 ns     2.755 ns     0.277 ns  0.609 ns  1.200 to 1.229 ns
typ      1.561 ns     1.723 ns     0.182 ns  0.384 ns  0.730 to 0.751 ns
fast     1.033 ns     1.143 ns     0.114 ns  0.261 ns  0.465 to 0.480 ns
=======  ===========  ===========  ========  ========  ==================

The limits are 5.1 ns of insertion delay from the block's clock pin, 3.0 ns inside a
partition (1.526 ns measured at the slow corner) and 0.7 ns of skew over the 22,218
``clk`` registers. ``pclk`` clocks 87 registers with 0.018 ns of skew at the slow corner.
The layout flow's own clock report of the top reads the top's registers at a mean of
2.400 ns and the partition clock pins at 1.142 to 1.170 ns at the slow corner, with
the layout tool's extraction. The flat check's figures are the ones to balance
against. The SRAM clock leads (0.710 to 0.787 ns at the slow corner) lie inside the
block and ask nothing of the chip.

The ECO's tree is slower, because the raised capacitance slows its wires. In the
same run's flat check of the ECO, its ``clk`` registers lie at a mean of 2.603 ns at
the slow corner, 1.630 ns at the typical one and 1.075 ns at the fast one, with
0.386 ns of skew at the slow corner, and a chip that takes the ECO half balances
against these. The ECO's SRAM clock leads are 0.704 to 0.766 ns. With the fill taken
as grounded metal (``make check-fill-timing``) the slow corner's mean is 2.665 ns
and the leads 0.717 to 0.782 ns.

Resets
------

Both resets are active low, assert asynchronously and are released inside the block
through ``rrf_reset_synchronizer``, so the chip may release them at any time. The
minimum lengths hold with both clocks running, and the resets may be asserted
together, in any order and overlap. Their derivation is in :doc:`specification`.

=========  ======================  ===================================================
reset      minimum length          clears
=========  ======================  ===================================================
rst_n      8 pclk periods, 200 ns  the core, the engines and the ``clk`` side of the
           (32 clk cycles)         configuration, with the core-reset flag's crossing
                                   to ``pclk`` and back
presetn    4 pclk periods, 100 ns  the APB bridge and its half of the configuration
                                   handshake
=========  ======================  ===================================================

After ``rst_n`` each engine clears its accumulator banks for 256 cycles before it
accepts an event, and the block discards stream traffic until software has set
``CONTROL.run`` again.

Scan
----

The block has 20 mux-D scan chains, all between its own ``scan_in`` and ``scan_out``
pins. Chains 4e to 4e+3 run through engine ``u_engine<e>``, chains 16 to 18 through
the top's ``clk`` registers and chain 19 through its ``pclk`` registers. No chain mixes
the two clocks. Counts are from the scan stitch of the release run, the same at
both designs, since the ECO changes no register.

=========  ======  ===========  =====================  ==========================
chains     clock   flops each   ports                  registers
=========  ======  ===========  =====================  ==========================
0 to 15    clk     1,140        ``scan_in[15:0]``,     the four engines, four
                                ``scan_out[15:0]``     chains each
16 to 18   clk     1,326        ``scan_in[18:16]``,    the top's ``clk`` registers
                                ``scan_out[18:16]``
19         pclk    87           ``scan_in[19]``,       the APB bridge, its reset
                                ``scan_out[19]``       synchronizer and the
                                                       configuration crossing's
                                                       ``pclk`` flops
=========  ======  ===========  =====================  ==========================

=====  =======  =========  =================================================
mode   scan_en  test_mode  clocks
=====  =======  =========  =================================================
func   0        0          clk 160 MHz, pclk 40 MHz; ``scan_out`` undefined
shift  1        1          both at the 25 MHz scan clock
=====  =======  =========  =================================================

In shift mode the clock gates pass the clock and the reset synchronizers hold their
outputs inactive. A full load of the longest chain takes 1,326 cycles, 53 us at
25 MHz. The project constrains these two modes only, so a capture mode with
``test_mode`` at 1 and ``scan_en`` at 0 is not timed.

Supply
------

The block has one supply, VDD and VSS at 1.2 V, and no power switch or second domain.
Its supply pins are the TopMetal2 straps that run the whole width of the block, with
their ends on the east and west edges. Inside, the straps meet the top's TopMetal1
straps and the partitions' TopMetal1 supply pins through vias.

======  =========  ======  ========  ========  ============================
net     layer      straps  width     pitch     strap centres in y
======  =========  ======  ========  ========  ============================
VDD     TopMetal2  40      4 um      50 um     19.00 to 1,969.00 um
VSS     TopMetal2  41      4 um      50 um     10.00 to 2,010.00 um
======  =========  ======  ========  ========  ============================

The block's static drop budget is 2% of the supply, 1.0% inside a partition and 1.0%
at the top, since the drops of the two levels add. Sign-off measured 0.111% (1.33 mV)
in the partition and 0.196% (2.35 mV) at the top of the frozen design in the release
run, and 0.163% and 0.202% on the ECO's, with every TopMetal2 strap held at the
supply over its whole length and the frozen block drawing 212.1 mW (177 mA). The drop along the straps
themselves is therefore the chip's. A strap is 10.9 ohm from end to end (0.0145 ohm a
square over 753 squares), and carries about 4.4 mA, so fed from both ends it drops
about 6.0 mV (0.50%) at the middle of the block, and fed from one end about 24 mV
(2.0%). The chip's grid should
feed every strap at both ends.

Fill and density
----------------

The ECO's GDS is filled and meets the kit's density rules within its outline at both
levels: Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, checked by
sign-off's DRC with the density deck. The partition carries its own fill in its
cell, and its TopMetal2 fill leaves lanes for the top's straps in every placement.
The top fills its own area around the partitions. Fill keeps 2 um inside the
block's outline on the routing layers (1.1 um on Activ and GatPoly, 1.5 um on the
top metals), 1.2 um clear of clock wires on their layer and 0.8 um on the layers
beside them. Densities are in runs/fill.rst, the thinnest being Metal2 at 35.9%
against the limit of 35%. The frozen design's GDS has no fill beyond filler cells.
The metal-only set keeps the kit-update ECO top's fill and lacks only the 571 tiles
that its new wiring bars, on Metal1 to Metal5 (runs/metal_eco.rst).

The SPEF, like sign-off's extraction, holds no fill. With the fill taken as grounded
metal, an upper bound of its load, flat timing of the ECO keeps +0.027 ns of setup
and +0.015 ns of hold (runs/fill_timing.rst). A chip that fills over the block again
or changes its fill must time it again.

What integration must add
-------------------------

- Fill of the chip around the block, and the chip's own density check. The chip must
  not fill over the block's outline, which is filled and blocked on every layer, and
  its fill must keep the kit's spacing to the block's edge shapes. The frozen
  design's GDS needs fill over its whole outline.
- Supply feeds to both ends of every TopMetal2 strap, as above.
- Antenna repair for the chip's wires into the block's pins. Each pin's gate and
  diffusion areas are in the LEF.
- Seal ring, pads and the chip's own clock tree, balanced as in `Clocks`_.

Spare cells
-----------

The ECO carries groups of spare cells for a later metal-only fix, 42 in the
partition (in each of its four placements) and 32 at the top, 1.5% of each level's
cell area. Every spare instance and tie net is named ``spare_*``. Inputs are held
by tie cells of their group and outputs are open. The groups are described in
:doc:`specification` (Spare cells).

Not checked at the block
------------------------

The top's Liberty is checked only by reading it back. Its slacks are not compared
with flat timing. Floating fill's coupling between signal nets is not modelled.

Bring-up
--------

After both resets, software waits for ``STATUS.idle``, writes the pattern, the
engine words, the mass table, the hypothesis bounds and ``MIN_HITS``, holds both
sources at an event boundary, sets ``CONTROL.run`` and releases the sources. After a
core reset alone, ``BRIDGE_STATUS`` bit 0 tells software to do the same again.
Traffic sent in the meantime is discarded.
