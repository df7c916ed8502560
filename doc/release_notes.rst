Release notes
=============

Release 1.1
-----------

Release 1.1 is commit ``d78f136``. It adds spare cells and fill to the
kit-update ECO at both levels and signs off the kit's density rules there. The
frozen design, its flow, its GDS and its figures are those of release 1.0. One
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the commit, with an
empty build folder, rebuilt every level to GDS and gave SIGNOFF PASS at all four
levels with every own check passing (runs/release_signoff.rst).

Changes
~~~~~~~

- Spare cells: 42 groups of 16 cells in the partition, so 168 in the block's four
  partitions, and 32 at the top, 1.5% of each level's cell area. Every register and
  SRAM pin lies within 185 um (partition) and 238 um (top) of a group, inside the
  reach of 319 and 259 um that the specification derives from the transition limit.
  All are named ``spare_*`` (doc/specification.rst, Spare cells; runs/spares.rst).
- Fill: Activ, GatPoly, Metal1 to Metal5 and both top metals, by the kit's fill
  rules, in each level's top cell. Both ECO levels pass the density rules, the
  thinnest layer being Metal2 at 35.9% against 35% (runs/fill.rst).
- The fill's load, bounded by grounded fill, took flat setup from +0.097 to
  +0.027 ns and flat hold from +0.024 to +0.015 ns once two causes were mended: fill
  keeps clear of clock wires, and the ECO's SRAM lead aim tops out at 0.76 ns instead
  of 0.78 ns (runs/fill_timing.rst).
- The review findings of release 1.0: the pin table, the layer fit, the ECO's
  change measure and the scan tracer are Tcl (KLayout's scripts stay in Python, as
  tools/README.rst says); doc/integration.rst takes every figure from the release
  run; the stricter antenna deck found no marker on the 1.1 layouts of either ECO
  level (runs/partition_antennas.rst); the hand-off manifest's bad input is a case;
  the partition's rebuffer path and reset chain keep their margins with fill.

Signed off
~~~~~~~~~~

==================  =====================================  ================================
level               contents                               verdict
==================  =====================================  ================================
``rrf_engine``      the fitting-engine partition           SIGNOFF PASS, release run
``rrf_top``         the top with four partitions           SIGNOFF PASS, release run
``rrf_engine_eco``  the partition on the updated kit,      SIGNOFF PASS, release run,
                    with spares and fill                   density included
``rrf_top_eco``     the top on the updated kit, with       SIGNOFF PASS, release run,
                    spares, fill and the ECO partition     density included
                    in all four places
==================  =====================================  ================================

Not signed off or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The fill's timing is measured by the project with the fill grounded, an upper
  bound; sign-off times the layouts without fill. Floating fill's coupling between
  signal nets is not modelled.
- The frozen design's GDS carries no fill; the density rules are signed off at the
  ECO levels only.
- The spare stage's supply and reach checks were seen to fail on altered copies of
  the stage, with no case under ``tests/cases``.
- The items of release 1.0 below stand, but for the density item.

Release 1.0
-----------

Release 1.0 is commit ``fd05485``. It holds the frozen design of the ring fitter
(RTL frozen at ``79c7f34``) and the kit-update ECO of both levels. One ``make
signoff`` from a clean clone of that commit, with an empty build folder, rebuilt
every level to GDS and ran ``signoff run --release`` at each, in 34 minutes on
15 cores (runs/release_signoff.rst). A second such run from another clean clone
of the commit passed again with the same figures.

Signed off
~~~~~~~~~~

==================  =====================================  ================================
level               contents                               verdict
==================  =====================================  ================================
``rrf_engine``      the fitting-engine partition           SIGNOFF PASS, release run
``rrf_top``         the top with four partitions           SIGNOFF PASS, release run
``rrf_engine_eco``  the partition on the updated kit       SIGNOFF PASS, release run
``rrf_top_eco``     the top on the updated kit, with       SIGNOFF PASS, release run
                    the ECO partition in all four places
==================  =====================================  ================================

The project's own checks passed in the same run on the frozen and the ECO layouts:
flat timing of the whole block at every corner and mode with the clock figures and
SRAM leads, hold-cell area with the floorplan check, equivalence of the routed
netlists with the RTL, the scan flush of all 20 chains, the four-state simulation,
and the changed-instance measure of the ECO. Each own check, the kit update and the
ECO measure was also run on its bad input in ``tests/cases`` and failed as it must.

The hand-off views of both designs (GDS, LEF, Liberty and SPEF at every corner, the
netlist and the SDC of each mode) are built by ``make handoff``, and
doc/integration.rst describes what chip integration needs. The ECO's views carry the
updated kit and must be read with it.

Not signed off or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Density is not checked by the DRC runs, and the block carries no metal or active
  fill. Integration adds fill over the whole outline and checks density there.
- Nine surviving mutants, five at the top and four in the partition's draw, are
  argued unobservable at the ports rather than killed by a test
  (doc/verification.rst).
- Sign-off's RTL comparison of the partition rests 99 of its compare points on
  random simulation rather than a proof.
- The functional-mode crossing of ``scan_in`` into the partitions is listed as
  "other" and is not verified by sign-off.
- Timing covers the functional and shift modes. No capture-mode constraints are
  written.

Open items
~~~~~~~~~~

The README lists the open items. None of them is a missed target, and
``signoff/pending`` is empty.
