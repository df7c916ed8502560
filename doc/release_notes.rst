Release notes
=============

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

================  ===================================  ==============================
level             contents                             verdict
================  ===================================  ==============================
``rrf_engine``    the fitting-engine partition         SIGNOFF PASS, release run
``rrf_top``       the top with four partitions         SIGNOFF PASS, release run
``rrf_engine_eco``  the partition on the updated kit   SIGNOFF PASS, release run
``rrf_top_eco``   the top on the updated kit, with     SIGNOFF PASS, release run
                  the ECO partition in all four places
================  ===================================  ==============================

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
