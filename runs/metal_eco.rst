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
entry in both runs: +0.332 ns without the fill and +0.282 ns with it, at the slow
corner (``build/checks/metal_eco*/flat_timing/flat.slow.shift.log``). The release run's figures are in runs/release_signoff.rst.

The fill redone around the new wires changes Metal2 to Metal5 only: Activ, GatPoly
and Metal1 have the same shape counts and densities as release 1.1's, and the drawn
Metal5 rises from 8.53% to 8.54% where the router moved neighbours.
