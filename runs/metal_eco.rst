Metal-only ECO of the top
=========================

The pairing bits of revision 2 go into the kit-update ECO's final database of the
top as a metal-only patch on 22 spare gates (doc/specification.rst, Metal-only ECO
of the top). The stage is ``flow/metal_eco.tcl``, the patch
``eco/pairing_status_gates.tcl``.

Runs
----

Start: the release 1.1 build of ``d78f136``, copied. Command: ``make metal-eco``,
about 2 minutes for the stage (reading the database, the patch, the incremental
routes, the extraction and the reports) and 6.5 minutes for the top's fill.

First run (``a7d575e``). Each response register's new D came from a MUX2, and every
group took the capture enable from its root, the AND2 that drives it:

=========================  ==========  ==========
response register D        setup (ns)  hold (ns)
=========================  ==========  ==========
read data bit 0            +0.734      +0.380
read data bit 1            -0.091      +0.460
read data bit 2            +0.352      +0.488
=========================  ==========  ==========

The miss is bit 1's capture path, which already was the top's longest into these
registers: from ``request_address[6]`` through the address decode and the capture
enable (``u_config_cdc._0848_``, 0.523 ns at 0.145 pF) and the old D mux
(``_1074_``, arriving at 5.583 ns), after which the MUX2 took 0.414 ns::

     1    0.030    0.491    0.413    5.583 ^ u_config_cdc._1074_/Y (sg13g2_o21ai_1)
     1    0.028    0.122    0.414    5.996 ^ spare_28_mux2_2_1/X (sg13g2_mux2_2)
                                    -0.091   slack (VIOLATED)

Two causes, both mended in the next run (``238d81e``): bit 1's D became an inverter
and a NAND2 (``D | set``, the same function), and each group takes the capture
enable from the buffered copy that already runs beside it (``net6913``, ``net4474``,
``net4472``), so the root AND2 takes no new load.

==========================  ===========  ==========  ==========
response register D         first run    second run  hold, second
==========================  ===========  ==========  ==========
read data bit 0 (setup)     +0.734       +0.791      +0.378
read data bit 1 (setup)     -0.091       +0.332      +0.410
read data bit 2 (setup)     +0.352       +0.933      +0.486
==========================  ===========  ==========  ==========

Routing and changes
-------------------

The stage routes only the 49 touched nets: the 22 new ones, the tie nets that the
used spares left and the existing nets that gained an input. The detailed router
reported no violation and check_antennas none, so no net needed a second route.
Compared with the start's DEF, 70 existing nets have new wiring, 27 of them touched
by the patch and 43 neighbours that the router moved to make room; no clock net is
among them (``reports/metal_eco_nets.txt``). The stage's pin check listed exactly the
three D pins as moved, and the 22 spares' 62 pins as wired. The change list (spares
used, pins moved, nets, masks) is runs/metal_eco_changes.txt, written by ``make
metal-eco-changes`` on a build whose metal-only DEF equals the release run's.

The patch that also moves bit 3's D pin (``make metal-eco-case``) stops the stage
before routing::

    PASS case metal_eco_one_pin_more: u_config_cdc.response_read_data[3]$_DFFE_PP_/D
    changed its net from u_config_cdc._0295_ to pairing_bit2_d, and it is neither a
    used spare's pin nor a pin that the change takes over

Sign-off and own checks
-----------------------

On the second run, ``signoff run`` of ``rrf_top_metal_eco`` passed every logic,
timing and layout check: ``equiv`` against the patched RTL's synthesis with the
master swaps (96 s), ``rtl`` against the patched RTL, ``frozen`` with base layers,
ports, pins, pin order and outline kept, ``slack``, ``antenna``, ``routing``,
``lvs``, ``ir``. The own checks at the new level passed: equivalence of the routed
netlist with the patched RTL, hold area (0.220% of the block, the top 0.966%), flat
timing (setup +0.097 ns at the slow corner, hold +0.024 ns at the fast one, both on
the partition's paths, as at the kit-update ECO), and flat timing with both levels'
fill grounded (setup +0.027 ns, hold +0.015 ns). Bit 1's new path, from
``request_address[8]`` to ``response_read_data[1]``, is the flat check's path group
entry in both runs: +0.332 ns without the fill and +0.282 ns with release 1.2's fill,
at the slow corner (``build/checks/metal_eco*/flat_timing/flat.slow.shift.log``). The release run's figures are in runs/release_signoff.rst.

Fill
----

Release 1.2 filled the patched top again from nothing with ``flow/fill.py``. Its
tile rows follow the free bands across the whole die, so wires added at a few places
moved tiles far from them. The mask comparison against release 1.1's top listed
38,599 changed Metal2 fill polygons (79,666 um2) and 33 on Metal1, although the fill
summary gave Metal1 the same shape count as release 1.1, and this record said that
Metal1's fill was as released.

From release 1.3 the level's GDS is a local refill (``flow/refill.py``, run by
``make metal-eco``). It reads the released top's filled GDS (``rrf_top_eco``) and the
patched top before fill, and stops unless both hold the same cells in the same
places and the same shapes outside the metal stack. A released fill shape is kept
unless the patched layout bars it by the full fill's own keep-outs (0.42 um from
drawn metal and pins, the clock wire clearances, SRAM obstructions, partitions and
the outline). A barred shape that lies away from every changed wire also stops the
refill, so the kept fill meets the rules that a fresh fill meets. Fill is added only
in the kit's 800 um density windows that the change reaches, where one of them falls
under its minimum. The partition and the Activ and GatPoly fill stay as released.

The change reaches 8 of the 35 windows on each of Metal1 to Metal5. With the barred
tiles removed, none of them is under the local minimum of 25% (the lowest is Metal3
at 32.78%), so no fill was added and the adding path did not run on this change.
TopMetal1 and TopMetal2 lose no tile.
Global densities are those of release 1.1 but for Metal4 and Metal5, which lose
0.01 point (41.85% and 42.69%). Metal2 keeps 35.94% against the 35% minimum.

==========  ===========================  =================  ==========================
layer       release 1.2, full fill:      local refill:      local refill: changed fill
            changed fill polygons, um2   removed, added     polygons, um2
==========  ===========================  =================  ==========================
Metal1      33, 48.005                   6, 0               6, 32.160
Metal2      38,599, 79,666.229           51, 0              51, 215.375
Metal3      222, 389.267                 139, 0             139, 516.375
Metal4      499, 841.697                 264, 0             264, 1,167.630
Metal5      244, 382.690                 111, 0             111, 607.260
others      none                         0, 0               none
==========  ===========================  =================  ==========================

A removed tile counts whole in the comparison's area, so Metal3 to Metal5 show more
area on fewer polygons than before. The drawn and via masks are the same in both
runs, from the same DEF (Metal2 drawing 359 polygons and 273.137 um2, for example).
The refill's report and the comparison are in runs/metal_eco_changes.txt.

The full fill (``flow/fill.py``) is unchanged, so the frozen and kit-update levels'
fill stamps stand. In this build, file dates older than the clone made make run the
kit-update top's full fill again, and its GDS matched the release 1.2 build's record
for record, the date records aside.

``make metal-eco`` took 5 min 37 s for the refill alone (323 s inside the script),
against about 6.5 minutes for the full fill. Both bad inputs of ``make
metal-refill-case`` stop it with their own message::

    PASS case refill_no_fill: build/flow/rrf_top_eco/final_own.gds holds no fill in
    rrf_top on Activ, GatPoly, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1,
    TopMetal2
    PASS case refill_moved_cell: build/flow/rrf_top_metal_eco/refill_case/moved_cell.gds
    differs from build/flow/rrf_top_eco/final_own.gds outside the metal stack:
    placements differ, 1 only here and 1 only as released (sg13g2_buf_2 at
    m0 *1 1510.56,1013.04 only here, sg13g2_buf_2 at m0 *1 1505.76,1013.04 only as
    released)

Refilled with nothing changed (the kit-update partition's own GDS against its
filled GDS, with ``--top-def build/flow/rrf_top/final.def``), every fill shape of
the partition is kept and the mask comparison lists no changed layer, so the refill's
keep-outs agree with the full fill's on that level too.

With both levels' fill grounded (``make check-fill-timing-metal``), flat timing
keeps +0.027 ns of setup at the slow corner and +0.015 ns of hold at the fast one,
as before. Bit 1's new path has +0.287 ns at the slow corner, against +0.282 ns with
release 1.2's fill.

Sign-off's ``drc`` and ``lvs`` passed on the refilled GDS (``signoff run
signoff/rrf_top_metal_eco.toml --only drc,lvs``, 18 minutes), and ``frozen`` in a
run of its own::

    PASS  lvs          11 of 11 items passed, 437 s
    PASS  drc          3 of 3 items passed, 1099 s
    PASS  frozen       5 of 5 items passed, 25 s

The drc check ran the kit's deck with its density rules (``ran 862 KLayout rules,
density``) and found no marker, and lvs compared 50,850 instances, 24,514 nets and
306 ports. Both take the partition as a black box on the strength of its release run.
The rest of sign-off and the own checks other than the filled flat timing were not
run again, because the refill changes neither the DEF, the netlist nor the
parasitics that they read.
