Release notes
=============

Release 1.4
-----------

Release 1.4 is commit ``a09f79b``. It adds a compact derivative of revision 2,
``rrf_engine_compact`` placed four times under ``rrf_top_compact``, with the
low-power derivative's gating on a die of 2,844.96 x 1,897.56 um (5.398 mm²), 11.2%
under the released 6.080 mm². One ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of the commit, with an empty build folder, rebuilt all nine levels to GDS
and gave SIGNOFF PASS at the seven released levels, whose DEFs and netlists are
release 1.3's byte for byte, with every own check passing (runs/release_signoff.rst).
**The compact levels are not signed off**: the kit's global Metal2 and Metal3 density
minimum of 35% is not met after fill at either level, and after four attempts, the die
aim included, the die goal of 5.40 mm² and that rule are not met together by this
flow (runs/area_recovery.rst, Density). Both levels end SIGNOFF FAIL under
``--release``, and every failed item stands in signoff/pending.

Changes
~~~~~~~

- Compact derivative: the area estimate from the low-power derivative's layouts
  (runs/area_estimate.txt) sets the partition's starting utilization at 69.6%, above
  the mission's 62% that the released levels keep, and the floorplan derives the
  outline from it (partition 1,402.56 x 779.94 um, channels 39.84 um, spine
  337.68 um). Pins keep their side, layer and order and move with their edges
  (doc/integration.rst).
- Synthesis leaves out the six enable groups at the top whose estimated saving is
  negative, and one that shares a register with them (runs/gating_losing.txt).
- The accumulator banks get a 160 um channel and an 80 um routing corridor between
  their columns, which took the partition's global route from 95 gcell edges over
  capacity to 3.
- Hold: the cause of the low-power top's 1.929% of hold cells, read on its paths, was
  the repair after global routing padding boundary paths whose clocks part at the
  root, after a trunk balanced to a register mean that the gated registers pull late.
  The compact top's trunk balances the partition's port registers, and that repair
  keeps no margin: hold cells are 0.688% of the top and 0.207% of the block.
- SRAM clock leads are aimed at 0.73 ns, the middle of the window less the layout
  tool's short reading: 0.712 to 0.738 ns, 0.717 to 0.755 ns with the fill.
- TopMetal2 straps of the compact top are offset so that they fall on the same places
  over all four partitions, the mirrored north row included.
- The route ECO buffers an input whose net breaks a transition limit beside its pin
  (the compact top's ``scan_in[7]`` and ``scan_in[5]``); the released levels' ECO
  rounds are unchanged.
- Each layout runs at one pinned thread count in CI and ``make signoff`` alike, eight
  for the released levels and seven for the compact ones, and every tool run waits for
  its threads in a pool of the machine's cores (flow/cores.sh).
- ``make handoff-compact`` writes the compact set.

Signed off
~~~~~~~~~~

=======================  ========================================  ================================
level                    contents                                  verdict
=======================  ========================================  ================================
``rrf_engine``           the fitting-engine partition              SIGNOFF PASS, release run
``rrf_top``              the top with four partitions              SIGNOFF PASS, release run
``rrf_engine_eco``       the partition on the updated kit,         SIGNOFF PASS, release run,
                         with spares and fill                      density included
``rrf_top_eco``          the top on the updated kit, with          SIGNOFF PASS, release run,
                         spares, fill and the ECO partition        density included
``rrf_top_metal_eco``    revision 2: the top of ``rrf_top_eco``    SIGNOFF PASS, release run,
                         with the metal-only patch                 density included
``rrf_engine_lp``        the low-power partition, with spares      SIGNOFF PASS, release run,
                         and fill                                  density included
``rrf_top_lp``           revision 2 with gated clocks, with        SIGNOFF PASS, release run,
                         spares, fill and the low-power partition  density included
``rrf_engine_compact``   the compact partition, with spares and    SIGNOFF FAIL, release run: drc
                         fill                                      (Metal2 and Metal3 density)
``rrf_top_compact``      revision 2 with gated clocks on the       SIGNOFF FAIL, run after the
                         compact die, with spares and fill         release run: drc (density, SRAM
                                                                   pin grid), lvs and levels
                                                                   follow the partition
=======================  ========================================  ================================

Not signed off or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The compact partition's global Metal2 and Metal3 density after fill: 30.90% and
  34.17% against 35% (31.63% and 34.37% at the top). Best figures: 33.90% and 36.78%
  with the partition at 64.9% (a die of about 5.75 mm², over the goal), 32.57% and
  35.43% with the fill's clock keep-out halved, which the fill's clock load rules out.
- At the compact top, the LVS of the partition, the levels check and 10,240 Metal1
  pin markers inside the kit's SRAMs follow the partition's failing sign-off
  (runs/area_recovery.rst).
- The other open items are listed in doc/results.rst (Open items).

Release 1.3
-----------

Release 1.3 is commit ``64eaf06``. It adds a low-power derivative of revision 2,
``rrf_engine_lp`` placed four times under ``rrf_top_lp``, with the enable registers'
clocks gated, as a drop-in for release 1.2. One ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of the commit, with an empty build
folder, rebuilt every level to GDS and gave SIGNOFF PASS at all seven levels with
every own check passing (runs/release_signoff.rst). The frozen design and the
kit-update ECO rebuild as released.

Changes
~~~~~~~

- Low-power derivative: synthesized afresh on the updated kit with 287 inferred
  ``sg13g2_slgcp_1`` gates in the partition and 317 at the top, at most eight
  registers behind each, and laid out with release 1.2's pins, outline and macro
  places. Workload power 32.2 mW a partition and 155.4 mW for the block, against
  45.4 and 217.2 mW for the kit-update ECO and aims of 36.0 and 173.7 mW; the
  gating estimate before layout gave 33.2 and 151.1 mW (runs/low_power.rst).
  Sign-off setup and hold +0.265 and +0.048 ns for the partition, +0.176 and
  +0.050 ns for the top; flat +0.181 and +0.039 ns, +0.046 and +0.032 ns with the
  fill grounded. Every inferred gate's test enable is on ``scan_en``, the scan flush
  passes at both levels, and the clock gating checks form a path group of their own
  with no negative slack at any corner.
- SRAM clock leads of the derivative are aimed and tuned against the mean clock of
  each SRAM's own pin registers, the flat check's reference: 0.748 to 0.788 ns over
  all 26 SRAMs.
- CI builds the derivative's chain beside the frozen one and runs its routed subsets
  and own checks.
- The GDS of ``rrf_top_metal_eco`` changes by its fill alone. Release 1.2 filled the
  patched top again from nothing, which moved fill tiles across the die. The level
  now keeps release 1.1's fill and removes only the 571 tiles that the new wiring
  bars, adding none. Its drawn shapes and its DEF are those of release 1.2. Against
  release 1.1's top the mask comparison lists the same drawn and via changes, and
  fill changes of 6 polygons on Metal1, 51 on Metal2, 139 on Metal3, 264 on Metal4
  and 111 on Metal5, where release 1.2 had 33, 38,599, 222, 499 and 244
  (runs/metal_eco.rst). Activ, GatPoly and both top metals keep their fill, and no
  front-end layer differs. Later metal-only changes start from their released GDS in
  the same way.
- The change list of the metal-only ECO gives the fill shapes kept, removed and
  added on each layer beside the drawn changes, and names the kit's layer table by
  its place in the kit.

Signed off
~~~~~~~~~~

=====================  ========================================  ================================
level                  contents                                  verdict
=====================  ========================================  ================================
``rrf_engine``         the fitting-engine partition              SIGNOFF PASS, release run
``rrf_top``            the top with four partitions              SIGNOFF PASS, release run
``rrf_engine_eco``     the partition on the updated kit,         SIGNOFF PASS, release run,
                       with spares and fill                      density included
``rrf_top_eco``        the top on the updated kit, with          SIGNOFF PASS, release run,
                       spares, fill and the ECO partition        density included
``rrf_top_metal_eco``  revision 2: the top of ``rrf_top_eco``    SIGNOFF PASS, release run,
                       with the metal-only patch                 density included
``rrf_engine_lp``      the low-power partition, with spares      SIGNOFF PASS, release run,
                       and fill                                  density included
``rrf_top_lp``         revision 2 with gated clocks, with        SIGNOFF PASS, release run,
                       spares, fill and the low-power partition  density included
=====================  ========================================  ================================

Not signed off or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of the release are listed in doc/results.rst (Open items), with the
targets against the release run's figures. None of them is a missed target, and
``signoff/pending`` is empty.

Release 1.2
-----------

Release 1.2 is commit ``694bd80``. It adds revision 2 of the top
(``ID`` 0x52524602), whose ``STATUS`` bits 1 and 2 let software check the pairing of
events and seeds at a stop (doc/interface.rst, Pairing check), as a metal-only ECO
of release 1.1's top on its spare cells: the new level ``rrf_top_metal_eco``. The
four released levels, their builds and their figures are those of release 1.1. One
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the commit, with an
empty build folder, rebuilt every level to GDS and gave SIGNOFF PASS at all five
levels with every own check passing (runs/release_signoff.rst).

Changes
~~~~~~~

- Function: ``STATUS`` bit 1 ``seed_stored`` and bit 2 ``event_waiting``, both 0
  after ``rst_n`` and kept through ``presetn``; the stop that uses them holds both
  sources at one event boundary with ``run`` set, and only then clears ``run``.
  The RTL and the bench's new cases are patches in ``eco/`` on copies of the
  frozen RTL and testbench (test=pairing; overflow and short events now share one
  run, because sign-off takes at most twelve).
- Metal-only patch: 22 spare gates of five of the top's 32 groups, three existing
  pins moved (the D pins of the read-response registers of read data bits 0 to 2),
  no cell added, removed, moved or resized. 92 nets have new wiring: 22 new ones,
  27 that the patch touched and 43 that the router moved beside them
  (runs/metal_eco.rst).
- Masks: Metal1 to Metal5 and Via1 to Via4 change, drawn and fill. No front-end
  layer, and neither TopMetal layer nor their vias, differs from release 1.1's top
  (``make metal-eco-masks``).
- Timing: sign-off at the new level gives setup +0.331 ns and hold +0.086 ns; the
  new paths into the three registers have +0.332 ns or more of setup and +0.378 ns
  or more of hold, and bit 1's, the worst, keeps +0.282 ns with the fill grounded.
  Flat timing with the ECO partitions is unchanged from release 1.1, with and
  without the fill.
- The review findings of release 1.1: the spare stage's supply and reach checks
  each have a bad input (``make spare-checks-case``); the what-if record's two
  banned totals are both right, for two different layout sets, and its table now
  says which (runs/kit_update_whatif.rst); hold on the worst paths moves one way as
  the fill's load grows from none through a quarter and a half to all of it, as
  measured on those layouts (runs/fill_timing.rst).

Signed off
~~~~~~~~~~

=====================  ========================================  ================================
level                  contents                                  verdict
=====================  ========================================  ================================
``rrf_engine``         the fitting-engine partition              SIGNOFF PASS, release run
``rrf_top``            the top with four partitions              SIGNOFF PASS, release run
``rrf_engine_eco``     the partition on the updated kit,         SIGNOFF PASS, release run,
                       with spares and fill                      density included
``rrf_top_eco``        the top on the updated kit, with          SIGNOFF PASS, release run,
                       spares, fill and the ECO partition        density included
``rrf_top_metal_eco``  revision 2: the top of ``rrf_top_eco``    SIGNOFF PASS, release run,
                       with the metal-only patch                 density included
=====================  ========================================  ================================

Not signed off or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bits show only the net difference at a stop; two slips that cancel are not
  seen, and the track numbers remain the check for mispaired events.
- The bench's sweep of reads around a dispatch lands each clk offset one to three
  times in its seed, so a one-cycle glitch of a bit may be caught by a single read.
  A mispaired result is checked by its sequence number, hit count, track and
  momentum only.
- No drawn mutant fell in the new logic, so the mutant score says nothing of it.
- The fill's timing is still measured by the project with the fill grounded;
  sign-off times the layouts without fill.
- The items of release 1.1 stand, but for the three findings above.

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
