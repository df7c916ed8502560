Results and status
==================

Nsanjor-RRF is signed off as four sets of levels. Each set is one revision of the
block.

==========================  ========================================  ========  =======
set                         levels                                    revision  release
==========================  ========================================  ========  =======
frozen design               ``rrf_engine``, ``rrf_top``               1         1.0
kit-update ECO              ``rrf_engine_eco``, ``rrf_top_eco``       1         1.0
metal-only ECO of the top   ``rrf_top_metal_eco``                     2         1.2
low-power derivative        ``rrf_engine_lp``, ``rrf_top_lp``         2         1.3
compact derivative          ``rrf_engine_compact``,                   2         1.4, not
                            ``rrf_top_compact``                                 signed off
==========================  ========================================  ========  =======

The kit-update ECO gained its spare cells and fill in release 1.1. What each release
changed is in doc/release_notes.rst.

Status
------

Release 1.4 is commit ``a09f79b``. One ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of that commit, with an empty build folder, rebuilt all nine levels to GDS
and gave SIGNOFF PASS at the seven released levels (``rrf_engine``, ``rrf_top``,
``rrf_engine_eco``, ``rrf_top_eco``, ``rrf_top_metal_eco``, ``rrf_engine_lp``,
``rrf_top_lp``, each a full ``signoff run --release``, the ECO and derivative levels
with the kit's density rules), whose DEFs and netlists are release 1.3's byte for byte,
with every own check passing (runs/release_signoff.rst). The compact levels end
SIGNOFF FAIL under ``--release``, each failed item in signoff/pending. Release 1.3 is
commit ``64eaf06`` and added the low-power derivative: 32.2 mW a partition and 155.4 mW
for the block, against 45.4 and 217.2 mW for the kit-update ECO and aims of 36.0 and
173.7 mW (runs/low_power.rst). Release 1.2 is commit ``694bd80``, release 1.1 commit
``d78f136`` and release 1.0 commit ``fd05485``.

The ECO starts from the databases that ``make`` rebuilds from the release commit,
which are those of release 1.0 (runs/release_signoff.rst). The RTL is frozen at
``79c7f34`` (runs/rtl_freeze.rst). The outline that 62% utilization gives from it is
the partition's 1,486.08 x 840.42 um (1.249 mm²) and the die's 3,012.00 x 2,018.52 um
(6.080 mm², 1.49:1).

The compact derivative carries revision 2 with the low-power gating on a die of
2,844.96 x 1,897.56 um (5.398 mm², 1.50:1), its partition 1,402.56 x 779.94 um,
starting at 69.6% of the partition's area and 64.1% of the top's own, above the
mission's 62% that the released levels keep (runs/area_recovery.rst). It is not
signed off. In the release run the partition fails only the kit's global Metal2 and
Metal3 density after fill (30.90% and 34.17% against 35%); the top fails the same rules (31.63% and 34.37%) and, following
the partition, its LVS of the partition, its levels check and 10,240 Metal1 pin
markers inside the kit's SRAMs, which it checks while the partition's own run fails;
its transition, timing and goals pass (setup and hold +0.350 and +0.048 ns). Each
stands in signoff/pending. Four attempts on the density, the die aim at 64.9%
included, left Metal2 at 33.90% at best (runs/area_recovery.rst, Density). The
frozen checks of both levels pass against release 1.3's low-power layouts. Workload
power is 32.7 mW a partition and 158.2 mW for the block. The own checks
pass at both levels in the release run: flat timing +0.244 / +0.018 ns, +0.142 /
+0.003 ns with the fill grounded, SRAM leads 0.712 to 0.738 ns (0.717 to 0.755 ns with
the fill), hold cells 0.207% of the block, clock gating +0.795 / +0.144 ns.

CI builds three chains side by side on a pool of the machine's 15 cores, in which each
tool run holds the threads that it declares: the released levels at 8 threads (the
count that built them), the low-power derivative at 8 and the compact derivative at 7.
Each derivative's routed subsets and own checks start as soon as their inputs exist,
the compact ones once both derivative chains have ended and the low-power ones once
the ECO chain has, beside the released levels' last checks (``8ed4219``). CI of
``8ed4219`` passed on a clean clone in 3,150 s. On the same machine, CI of ``549adc2``,
which ran the two derivative groups last, passed in 3,301 s. The steps after the
released levels' routing took 1,276 s against 1,456 s. The group of the test and the
released layouts, which neither change touched, ended at 1,845 s and 1,874 s in those
runs, and at 2,096 s in a third run, so a gain of this size lies near the spread between
runs. That third run also started the ECO chain as soon as the released levels were
routed, beside the early and floorplan checks, and gained nothing, because its 8-thread
stages then waited behind the sign-off subsets (1,270 s after routing). It was not kept.
CI of ``d0eb538`` (documents only after ``8ed4219``) passed on a clean clone in 3,407 s,
its first group ending at 2,062 s and the steps after routing taking 1,345 s.

A sampler outside the repository recorded, every 10 s, the pool's holders with the
processor time of each holder's processes and of those it had waited for. In the run
of ``549adc2`` the reservations averaged 9.6 of 15 threads and the load 5.6. The test's
three sign-off runs (12 threads) and the compact chain held the pool for the first 14
minutes, so the released and low-power partitions' floorplans, which ask 8 threads
each, waited until 877 s after their synthesis had ended at 17 s and 11 s. The two then
ran in turn, since two 8-thread stages do not fit in 15 threads, and the same holds for
the ECO chain's layout stages. The three chains' 8-thread stages therefore run one after
another, which bounds CI while each level keeps its pinned count. The test's top-level
sign-off run at 2 threads took 1,220 s beside the end of a CI run, against 857 s at 4
threads in CI, so the test keeps 4 threads.

On the machines of earlier runs the same steps took 4,841 s on ``49db625``, 4,101 s on
``b5d4f40`` and 2,974 s on ``a330367`` (release 1.4's records). In release 1.3, with the
low-power chain only, CI passed in 1,571 s on a clean clone of ``f8d2bea``.

Targets and measured results
----------------------------

All figures are from the ``make signoff SIGNOFF_FLAGS=--release`` run of a clean clone
of commit ``64eaf06`` (runs/release_signoff.rst). The sign-off figures come from its
``signoff run --release`` at each level, and the others from the own checks of the
same run. Setup and clocks are at the slow corner, hold at the fast one. The ECO is
timed on the updated kit, with the raised capacitance, and without its fill, as
sign-off extracts it. The fill's bound is a row of its own. The derivative is timed
the same way.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 17 17

   * - target
     - limit
     - frozen design
     - kit-update ECO
     - metal-only ECO of the top (revision 2)
     - low-power derivative (revision 2)
   * - core clock, partition
     - 160 MHz (6.25 ns)
     - setup +0.347 ns, hold +0.081 ns
     - setup +0.097 ns, hold +0.068 ns
     - the ECO's partition
     - setup +0.265 ns, hold +0.048 ns
   * - core clock, top
     - 160 MHz (6.25 ns)
     - setup +0.502 ns, hold +0.069 ns
     - setup +0.437 ns, hold +0.086 ns (shift mode)
     - setup +0.331 ns, hold +0.086 ns (shift mode)
     - setup +0.176 ns, hold +0.050 ns
   * - flat timing, whole block
     - no negative slack
     - setup +0.371 ns, hold +0.056 ns
     - setup +0.097 ns, hold +0.024 ns
     - setup +0.097 ns, hold +0.024 ns
     - setup +0.181 ns, hold +0.039 ns
   * - flat timing with the fill, grounded
     - no negative slack
     - —
     - setup +0.027 ns, hold +0.015 ns
     - setup +0.027 ns, hold +0.015 ns
     - setup +0.046 ns, hold +0.032 ns
   * - transition on data nets
     - 0.625 ns
     - no pin over, every corner and mode
     - no pin over, every corner and mode
     - no pin over, every corner and mode
     - no pin over, every corner and mode
   * - workload throughput
     - at most 400 cycles a 40-hit event
     - 369 (bench)
     - same RTL
     - 369 (bench, patched RTL)
     - 369 (bench, patched RTL)
   * - die
     - 3:2, at most 7 mm²
     - 3,012.00 x 2,018.52 um, 6.080 mm², 1.49:1
     - unchanged
     - unchanged
     - unchanged
   * - outline goal
     - partition ≤ 1,249,000 um², die ≤ 6,080,000 um²
     - 1,248,931 and 6,079,782 um²
     - unchanged
     - unchanged
     - unchanged
   * - starting utilization
     - 62% at both levels
     - 61.7% (partition), 61.5% (top) at floorplan
     - —
     - —
     - the released outline; 65.6% (partition), 67.6% (top) after placement
   * - channels between partitions
     - at most 40 um
     - 39.84 um
     - unchanged
     - unchanged
     - unchanged
   * - partition cells
     - estimate 26,500, ceiling 53,000
     - 29,541 (synthesis)
     - same netlist, swapped
     - the ECO's partition
     - 24,818 (synthesis), 287 inferred clock gates
   * - top cells
     - estimate 22,000, ceiling 44,000
     - 17,126 (synthesis)
     - same netlist, swapped
     - 17,053 in the patched RTL's synthesis; the layout's cells are the ECO's
     - 13,591 (synthesis), 317 inferred clock gates
   * - insertion delay
     - 5.1 ns from the clock pin, 3.0 ns in a partition
     - 2.755 ns, 1.526 ns
     - 2.900 ns, 1.624 ns
     - 2.901 ns, 1.624 ns
     - 2.752 ns, 1.722 ns
   * - register skew, whole block
     - 0.7 ns
     - 0.277 ns
     - 0.386 ns
     - 0.386 ns
     - 0.265 ns
   * - SRAM clock lead
     - 0.7 to 0.8 ns
     - 0.710 to 0.787 ns, all 26 SRAMs
     - 0.704 to 0.766 ns, all 26 SRAMs (0.717 to 0.782 ns with the fill)
     - as after the ECO
     - 0.748 to 0.788 ns over each SRAM's own pin registers, all 26 SRAMs (0.762 to 0.798 ns with the fill)
   * - hold cells
     - under 2% of cell area
     - 0.134% of the block (partition 0.013%, top 0.769%)
     - 0.220% of the block (partition 0.082%, top 0.966%)
     - 0.220% of the block (partition 0.082%, top 0.966%)
     - 0.490% of the block (partition 0.216%, top 1.929%)
   * - static IR drop
     - 2% a rail, shared as 1% at each level
     - 0.111% (partition), 0.196% (top)
     - 0.163% (partition), 0.202% (top)
     - 0.202% (top)
     - 0.152% (partition), 0.133% (top)
   * - DRC, LVS
     - clean
     - clean at both levels
     - clean at both levels, density rules included
     - clean, density rules included
     - clean at both levels, density rules included
   * - density after fill
     - the kit's limits, every layer
     - not checked (no fill)
     - met at both levels; thinnest Metal2 35.9% (limit 35%), partition TopMetal2 26.7% (limit 25%)
     - met; thinnest Metal2 35.9%
     - met at both levels; thinnest Metal2 36.1% (top), partition TopMetal2 26.7%
   * - spare cells
     - 1 to 2% of cell area, every register and SRAM pin within reach
     - —
     - 1.51% (partition, 42 groups), 1.54% (top, 32 groups); farthest pin 185 and 238 um, reach 319 and 259 um
     - 22 of the top's 512 spare cells used, in 5 of its 32 groups
     - 1.53% (partition, 40 groups), 1.51% (top, 30 groups); farthest pin 176 and 222 um
   * - cells kept by the ECO
     - 90% of those with no banned master
     - —
     - 99.85% (partition), 99.92% (top), spares apart
     - every cell: none added, removed, moved or resized; 3 existing pins moved
     - — (laid out afresh)
   * - banned instances after the ECO
     - none
     - —
     - none at either level
     - none
     - none (updated kit from synthesis on)
   * - masks changed
     - metal and via layers only
     - —
     - —
     - Metal1 to Metal5 and Via1 to Via4 (drawn and fill); no front-end layer, TopMetal1 or TopMetal2
     - — (new layout; pins, outline and macro places as release 1.2)
   * - nets rewired
     - only the patch's and the router's
     - —
     - —
     - 92: 22 new, 27 touched by the patch, 43 moved beside them
     - —
   * - workload power (sign-off, typical corner)
     - at most 36.0 mW a partition and 173.7 mW for the block (the derivative only)
     - 44.3 mW (partition), 212.1 mW (block)
     - 45.4 mW, 217.2 mW
     - 217.2 mW (the ECO's partitions)
     - 32.2 mW, 155.4 mW
   * - clock gating checks
     - no negative slack at any corner
     - —
     - —
     - —
     - setup +0.773 ns (slow), hold +0.134 ns (fast), worst of both levels
   * - coverage
     - 90% lines and branches
     - top 99.6% and 98.9%, partition 99.4% and 98.6%
     - same RTL
     - 99.6% and 98.9% (patched RTL)
     - 99.6% and 98.9% (top), partition 99.4% and 98.6% (patched RTL)
   * - mutants
     - 85% of all, 70% of control
     - top 93.3% and 85.0%, partition 93.3% and 90.0%
     - same RTL
     - 93.3% and 85.0% (patched RTL)
     - top 93.3% and 85.0%, partition 93.3% and 90.0% (patched RTL)

The flow's own final report agrees with sign-off within 9 ps of worst setup and hold
at each level and corner (runs/flow_parasitics.rst).

Layouts
-------

The pictures show the signal metals of the top, drawn by ``make picture``.

.. figure:: layout.png
   :width: 450px

   ``rrf_top``, frozen design, merged GDS from ``make signoff`` of commit ``fd05485``

.. figure:: layout_lp.png
   :width: 450px

   ``rrf_top_lp``, low-power derivative, filled GDS from ``make signoff`` of commit
   ``64eaf06``

.. figure:: layout_compact.png
   :width: 450px

   ``rrf_top_compact``, compact derivative (not signed off), filled GDS from ``make
   signoff`` of commit ``a09f79b``

Work closed
-----------

The following is closed:

- the specification, interface and integration notes (doc/), the design review, the
  reference model and its vectors, and two Murphi models (``make model``);
- the RTL at full size (frozen), the bench (twelve runs at both levels, RTL and gate
  level), coverage and mutants;
- scan insertion and stitching, clock trees with the SRAM clock lead, routing, the
  flow's parasitics as sign-off extracts them, the transition limit, the partition's
  antenna figures, and GDS of both levels with the partition merged;
- the kit update and the ECO at both levels with spare cells (runs/spares.rst) and
  fill (runs/fill.rst), and the kit's density rules at both ECO levels;
- the metal-only ECO of the top with its pairing-status RTL and bench cases as
  patches in ``eco/``, its mask comparison with release 1.1's top and its local
  refill (runs/metal_eco.rst);
- the low-power derivative with its gating estimate and power record
  (runs/low_power.rst), inferred clock gates on ``scan_en`` in shift, the clock gating
  path group at every corner, and SRAM leads aimed at each SRAM's own pin registers;
- hand-off views of all four sets (``make handoff``) and full sign-off of all seven
  levels;
- the project's own checks, each seen to fail on its bad input: equivalence of the
  routed levels with the RTL, four-state, scan flush, hold area, flat timing and
  clock figures, flat timing with the fill, floorplan, the abstract's antenna
  figures, the kit update's, the ECO measure's, the filled extraction's, the
  hand-off manifest's, the spare stage's supply and reach checks', the metal-only
  stage's pin check and the mask comparison's bad inputs.

The own checks also run at the metal-only level (equivalence of its routed netlist
with the patched RTL, flat timing with and without the fill, hold area, scan flush
and four-state simulation) and at both derivative levels (equivalence with the
synthesis hints, four-state, scan flush, hold area, flat timing with and without the
fill, clock figures and the gating checks, the floorplan against release 1.2's
outline and macro places, and the spare checks). The stricter antenna deck found no
marker on the 1.1 layouts of either ECO level (runs/partition_antennas.rst).

CI routes both levels, runs the ECO with its spare cells on them and runs the routed
sign-off subset at all four levels and the own checks. It also runs the metal-only
stage, its case and its routed subset with ``frozen``, and both derivatives' chains,
partition then top, with their routed subsets, ``frozen`` and their own checks. CI does
not fill.

Open items
----------

The compact derivative's items are missed targets, each in ``signoff/pending``; none
of the others is.

- The compact levels' global Metal2 and Metal3 density after fill is under the kit's
  35%: 30.90% and 34.17% in the partition, 31.63% and 34.37% at the top. Four attempts
  (the fill's densest plan, a halved clock keep-out, the die aim at 64.9% utilization,
  more of Metal2 and Metal3 for routing) left Metal2 at 33.90% at best, on a die over
  the goal (runs/area_recovery.rst, Density).
- At the compact top, the LVS of the partition, the levels check and 10,240 Metal1
  pin markers inside the kit's SRAMs follow the partition's failing sign-off: the top
  checks a partition's GDS inside until the partition's own run passes.
- The compact top's global route keeps 22 gcell edges over capacity at the channel
  mouths, as release 1.3's top did; the detailed router clears them. The compact
  partition's detailed route started with 3 edges one track over, beside the bank
  corridor.
- The derivative's top gates 2,251 of its registers. Synthesis left 894 more ungated
  as late or untimed, among them the configuration registers, whose enable decodes a
  write flag and an address held in the APB clock domain (about 7.5 mW by the power
  record, not tried). It gated the dispatch and result slices, whose enables are on
  in 99% of cycles, for a loss of 1.2 mW. The block still meets its aim by 18.3 mW
  (runs/low_power.rst).
- The derivative's top has 1.929% of its own cell area in hold cells, near the 2%
  limit, which the block meets at 0.490%. With the fill grounded, the seed buffer
  SRAM's lead is 0.798 ns of the 0.8 ns window.
- The clock gating report of each level alone reads the check's own extraction and
  the functional mode. Flat timing judges the gating group in both modes.
- The top's synthesis times ``test_mode`` for the derivative alone, without which it
  gates no register behind the reset synchronizers (tools/README.rst).
- Sign-off times the ECO without its fill. The project's own measure takes the fill
  as grounded metal, an upper bound of its load, and does not model coupling through
  floating fill (runs/fill_timing.rst). The frozen design's GDS has no fill.
- The pairing bits show only the net difference at a stop, so two slips that cancel
  are not seen and the track numbers remain the check (doc/interface.rst). The
  bench's reads around a dispatch land each ``clk`` offset one to three times in its
  seed, so a one-cycle glitch may rest on a single read. Mispaired results are
  checked by sequence number, hit count, track and momentum only. No drawn mutant
  fell in the new logic.
- At the metal-only level the bench's overflow and short-event cases share one run,
  because sign-off takes at most twelve runs and the pairing cases needed one.
- The fill's effect on hold is measured on grounded shares of the fill (none, a
  quarter, a half, all), where the worst paths move one way. A path within about
  0.003 ns of its limit could still miss at a load between (runs/fill_timing.rst).
- The lower SRAM lead aim that keeps the leads inside their window with the fill
  costs the partition hold at its SRAM inputs: +0.068 ns at the fast corner, against
  +0.093 ns in release 1.0.
- Nine surviving mutants (five at the top, four in the partition's own draw) are
  argued unobservable at the ports in doc/verification.rst, from the RTL and in part
  from a monitor's counts outside the bench, and have no killing test.
- Sign-off's ``rtl`` comparison of the partition rests 99 of its 14,532 compare points
  (refit squares) on 20,000 random cycles rather than a proof, as its note says.
- The 16-row bench figure reads 446 cycles an event against the specification's
  estimate of 453 (runs/bench_rate_window.rst), not investigated further.
- The layout tool's own estimates before routing read signal nets 10 to 14% light at
  the slow corner, because its forecast from the kit's rules has no corner scaling
  (runs/flow_parasitics.rst). Every repair after routing works on sign-off's
  parasitics.
- The changed-instance lists of the ECO are written by ``make eco-changes`` to
  ``build/flow/eco_changes/`` and are not committed (about 1 MB). runs/eco.rst has
  their summaries by kind and unit.
- The ``scan_in`` crossing into the partitions in functional mode is listed as
  "other" and is not verified by sign-off. ``penable`` is unread by the APB bridge
  (listed with its reason).

Make targets
------------

``make help`` lists the main targets. The others are below.

==================================================  ====================================================
target                                              does
==================================================  ====================================================
``make ci-route``                                   both levels through detailed routing
``make gds-top``                                    both levels through to the top's merged GDS
``make early``, ``make check-floorplan``            checks of the placed levels
``make check-*``                                    the project's own checks (``CHECK_STAGE=routed`` on
                                                    the routed layouts)
``make check-*-eco``                                the own checks on the ECO's layouts
``make kit``                                        the updated kit, written to ``build/kit``
``make eco``                                        the ECO on the routed frozen levels, with its GDS
                                                    filled
``make eco-fill-engine eco-fill-top``               the fill alone
``make check-fill-timing CHECK_STAGE=routed``       the fill's timing
``make metal-eco``                                  the ECO's top patched in metal
``make metal-eco-masks``                            its GDS compared with release 1.1's
``make check-*-metal``                              the own checks at the metal-only level
``make low-power``                                  the low-power derivative
``make check-*-lp``                                 the own checks at the derivative's levels
``make low-power-estimate low-power-record``         the power record, estimate and measure
``make handoff``                                    every set's views, written to ``build/handoff``
``make signoff``                                    every level rebuilt to GDS, ``signoff run`` at all
                                                    seven levels and every own check (about an hour on
                                                    15 cores, ``SIGNOFF_FLAGS=--release`` for a
                                                    release)
``make model``                                      the protocol models (needs the ``rumur`` package)
``make vectors``                                    the bench's vectors, regenerated from the reference
                                                    model
``make picture``                                    the pictures of the frozen top and the derivative's
                                                    top, from their GDS
==================================================  ====================================================

Repository
----------

================  ==============================================================
folder            contents
================  ==============================================================
``rtl/``          SystemVerilog, one module a file
``tb/``           the top-level testbench and its vectors
``model/``        the reference model, the vector generator and the Murphi models
``constraints/``  SDC by level and mode
``flow/``         layout stages, the ECO and the hand-off in OpenROAD Tcl
``eco/``          the kit update, the pairing-status RTL and bench patches with
                  the metal-only patch's gates, the released floorplans that the
                  derivative keeps, and the low-power make include
``tools/``        everything that names a tool: synthesis script, make includes,
                  versions
``checks/``       the project's own checks and ``make signoff``'s step runner
``signoff/``      sign-off configurations, locked limits and the pending list
``doc/``          specification, interface, integration notes, design review,
                  verification, results, release notes
``runs/``         the runs table and a record of each run that decided something
``tests/cases/``  bad inputs on which the project's own checks are seen to fail
================  ==============================================================
