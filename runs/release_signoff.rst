Release sign-off
================

Release 1.4
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` was run in a clean clone of
commit ``a09f79b`` with an empty build folder and an empty home folder, on 15 cores. It
rebuilt all nine levels from the RTL to GDS, ran ``signoff run --release`` at eight of
them and every own check, and ended after 8,958 s (2 hours 29 minutes) with::

   make signoff: not passed: signoff-engine-compact signoff-top-compact

The seven released levels gave SIGNOFF PASS with the figures of release 1.3, and their
DEFs, synthesis netlists and routed netlists are byte for byte those of the release
1.3 run. The compact levels' DEFs and netlists equal those of the development build
of ``a09f79b``. Every own check passed, the compact levels' included. The compact
partition's sign-off failed on the two density rows of signoff/pending and nothing
else; the step runner then does not start a step whose needs did not pass, so the
compact top's sign-off was not run. It was run after the release run in the same clone,
with the same command that the step gives (``make signoff-top-compact
SIGNOFF_FLAGS=--release``), and took 2,852 s. Since ``4ed19d4`` the step runner
starts the compact top's sign-off once the partition's has ended, whatever its result.

A CI run of ``a09f79b`` on a clean clone ran beside the release run for its first 85
minutes, on the same pool of cores, and was stopped once ``make test`` had passed, to
leave the cores to the release run; it gives no CI time.
CI then passed on a clean clone of ``3e05c4f`` (the same code, with the density
record) in 3,606 s, with the compact top's sign-off above and ``make handoff-compact``
beside it.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS rrf_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rrf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rrf_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rrf_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS rrf_top_metal_eco: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS rrf_engine_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rrf_top_lp: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF FAIL rrf_engine_compact (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL rrf_top_compact (not signed off): 28 passed; failed: drc, lvs, levels; not applicable: lock, rebuilt, faults

The compact partition's ``drc`` failed on ``rule/M2.j`` and ``rule/M3.j``, each
marked open by its pending row; under ``--release`` nothing may be open, so the level
fails. Its ``frozen`` check passed against release 1.3's low-power partition with
ports and pin order kept, ``goals`` with its power aim and die area, and ``record``
within 2% of runs/signoff.csv. The compact top's ``drc`` failed on ``rule/M2.j``,
``rule/M3.j`` and ``rule/metal1_pin_Offgrid``, its ``lvs`` on ``inside/rrf_engine``
(nothing shows the partition clean while its own run fails) and its ``levels`` check
on the partition's FAIL, each marked open by its pending row. Every other check
passed: ``electrical`` with no pin over a transition limit, ``frozen`` against release
1.3's low-power top, ``goals`` (158.2 mW against 173.7 mW, 5,398,482 um² against
5,400,000 um²) and ``record``.

Steps
~~~~~

================================  ==========  ========================  ========
step                              time        step                      time
================================  ==========  ========================  ========
layout-compact-engine             635 s       layout-engine             1,306 s
layout-compact-top                1,312 s     layout-top                1,657 s
compact-fill-engine               151 s       layout-lp-engine          1,977 s
compact-fill-top                  325 s       layout-lp-top             2,809 s
signoff-engine-compact            1,566 s     signoff-engine            1,537 s
signoff-top-compact (after)       2,852 s     signoff-top               1,582 s
check-equivalence-compact-case    366 s       signoff-top-eco           1,807 s
check-floorplan-compact           60 s        signoff-top-metal-eco     1,707 s
check-fill-timing-compact         60 s        signoff-engine-lp         1,712 s
other ``check-*-compact``         10 to 30 s  signoff-top-lp            1,776 s
================================  ==========  ========================  ========

The layouts ran slower than in release 1.3's run (56 minutes in all), since the three
chains and the CI run shared the pool of cores.

Compact derivative
~~~~~~~~~~~~~~~~~~

==================================  =============================================
figure                              value
==================================  =============================================
die                                 2,844.96 x 1,897.56 um, 5.398 mm² (goal 5.40)
partition                           1,402.56 x 779.94 um, 69.6% at the start,
                                    72.6% after placement, 75.0% final
workload power                      32.746 mW (partition), 158.159 mW (block)
sign-off setup and hold             partition +0.427 and +0.047 ns, top
                                    +0.350 and +0.048 ns
flat setup and hold                 +0.244 ns, +0.018 ns
flat with the fill, grounded        +0.142 ns, +0.003 ns
clock gating, worst of both levels  setup +0.795 ns (slow), hold +0.144 ns (fast)
insertion, skew                     3.027 ns (1.776 ns in a partition), 0.366 ns;
                                    3.119 ns, 1.807 ns and 0.430 ns with the fill
SRAM clock leads                    0.712 to 0.738 ns (0.717 to 0.755 ns with fill)
hold cells                          0.207% of the block (partition 0.116%, top
                                    0.688%)
spares                              1.53% (partition), 1.52% (top) of cell area
thinnest density after fill         Metal2 30.90% (partition), 31.63% (top)
==================================  =============================================

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` was run in a clean clone of
commit ``64eaf06`` with an empty build folder, on 15 cores. It rebuilt the frozen
design, the kit-update ECO, the metal-only ECO of the top and the low-power
derivative from the RTL to GDS, ran ``signoff run --release`` at all seven levels and
every own check, and ended in 56 minutes 7 seconds with::

   make signoff: every step passed

The frozen and kit-update levels came out as in release 1.2, and the derivative's
DEF and netlists are byte for byte those of the development build from which the
sign-off record (runs/signoff.csv) was written. The metal-only level's DEF is release
1.2's; its GDS changes by the local refill alone (runs/metal_eco.rst).

A first release run, of ``f50c6cc``, passed every step but the derivative top's
sign-off: the step runner started it before the metal-only ECO's DEF, which its
frozen check starts from, had been built, and ``frozen`` failed on the missing file.
Each derivative level's sign-off now waits for its released start (``64eaf06``). CI
passed on a clean clone of ``14a8c13`` in 2,808 s with that first release run beside
it, and alone on ``f8d2bea`` (the release commit with this record) in 1,571 s, of
which the derivative's chain took 1,415 s beside the frozen one.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS rrf_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rrf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rrf_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rrf_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS rrf_top_metal_eco: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS rrf_engine_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rrf_top_lp: 31 passed; not applicable: lock, rebuilt, faults

Both derivative levels passed ``frozen`` against release 1.2's final DEFs with ports,
pins, pin order and outline kept, ``goals`` with their power aims, and ``drc`` with
the kit's density rules on the filled GDS. ``equiv`` and ``rtl`` proved the inferred
gates as enables.

Steps
~~~~~

==========================  ========  ==========================  ========
step                        time      step                        time
==========================  ========  ==========================  ========
layout-lp-engine            211 s     layout-engine               211 s
layout-lp-top               175 s     layout-top                  345 s
lp-fill-engine              125 s     eco-engine                  180 s
lp-fill-top                 461 s     eco-top                     311 s
signoff-engine-lp           802 s     metal-eco                   365 s
signoff-top-lp              1,217 s   signoff-top-eco             1,312 s
``check-*-lp`` and cases    235 s     signoff-top-metal-eco       1,312 s
check-fill-timing-lp        60 s      signoff-engine-eco          776 s
low-power-record            85 s      signoff-top                 857 s
==========================  ========  ==========================  ========

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

==================================  =============================================
figure                              value
==================================  =============================================
workload power                      32.154 mW (partition), 155.383 mW (block)
sign-off setup and hold             partition +0.265 and +0.048 ns, top +0.176
                                    and +0.050 ns
flat setup and hold                 +0.181 ns, +0.039 ns
flat with the fill, grounded        +0.046 ns, +0.032 ns
clock gating, worst of both levels  setup +0.773 ns (slow), hold +0.134 ns (fast)
insertion, skew                     2.752 ns (1.722 ns in a partition), 0.265 ns
SRAM clock leads                    0.748 to 0.788 ns (0.762 to 0.798 ns with fill)
hold cells                          0.490% of the block (top alone 1.929%)
IR drop                             0.152% (partition), 0.133% (top)
inferred gates                      287 (partition), 317 (top); 23 and 14 clones
==================================  =============================================

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--release`` was run in a clean clone of commit
``694bd80`` with an empty build folder, on 15 cores, with CI running on another clone
for its first quarter. It rebuilt the frozen design, the kit-update ECO and the
metal-only ECO of the top from the RTL to GDS, ran ``signoff run --release`` at all
five levels and every own check, and ended in 55 minutes 55 seconds with::

   make signoff: every step passed

The four released levels came out as in release 1.1: the DEF, the netlist and the
partition's timing views of the frozen and kit-update levels are byte for byte those
of the release 1.1 build, and their GDS equal release 1.1's on every layer (the
mask comparison lists no changed layer), the files differing only in their date
records. The metal-only level's DEF equals that of the working run in
runs/metal_eco.rst.

A first release run, of ``d7fb642``, gave SIGNOFF PASS at all five levels too, but
its four-state check at the metal-only level failed: the check's top bench expected
``ID`` revision 1. The bench now takes the expected identifier as a plusarg, which the
metal-only level's checks set to revision 2 (``694bd80``). CI failed on that commit's
predecessor because the ECO step's log name had outgrown the file system's limit; it
passed on ``95578e5`` in 2,043 s with a release run beside it, and alone on
``7ec1221`` (the release commit with this record) in 1,390 s.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS rrf_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rrf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rrf_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rrf_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS rrf_top_metal_eco: 31 passed; not applicable: lock, rebuilt, faults

At the metal-only level the drc check ran the kit's deck with its density rules on
the refilled GDS (``ran 590 KLayout rules, density``) and found nothing, and
``frozen`` kept ports, base layers, pins, pin order and outline against the
kit-update ECO's final DEF, with no cell added, removed, resized or moved and 92
nets rerouted. The record check compared the level's figures with the rows of
runs/signoff.csv that ``--record`` runs on the same layout wrote, and passed.

Steps
~~~~~

==========================  ========  ==========================  ========
step                        time      step                        time
==========================  ========  ==========================  ========
layout-engine               281 s     eco-engine                  355 s
layout-top                  626 s     eco-views                   126 s
signoff-engine              716 s     eco-top                     170 s
signoff-top                 676 s     eco-fill-engine             165 s
metal-eco                   366 s     eco-fill-top                431 s
signoff-top-metal-eco       1,191 s   signoff-engine-eco          621 s
``check-*-metal`` (six)     155 s     signoff-top-eco             1,221 s
check-fill-timing-metal     40 s      ``check-*-eco`` (six)       110 s
metal-eco-masks             15 s      check-fill-timing           70 s
metal-eco-case and          35 s      own checks of the frozen    235 s
mask-compare-case                     design, with their cases
==========================  ========  ==========================  ========

Metal-only level
~~~~~~~~~~~~~~~~

==================================  =============================================
figure                              value
==================================  =============================================
sign-off setup, slow                +0.331 ns (bit 1's new path)
sign-off hold, fast                 +0.086 ns (shift mode)
new paths, setup and hold           bit 0 +0.791 and +0.378 ns, bit 1 +0.332 and
                                    +0.410 ns, bit 2 +0.933 and +0.486 ns
flat setup and hold                 +0.097 ns, +0.024 ns
flat with the fill, grounded        +0.027 ns, +0.015 ns; bit 1's path +0.282 ns
insertion, skew                     2.901 ns (1.624 ns in a partition), 0.386 ns
SRAM clock leads                    0.704 to 0.766 ns (0.717 to 0.782 ns with fill)
hold cells                          0.220% of the block (top 0.966%)
IR drop                             0.202%
spare cells used                    22 of 512, in groups 01, 13, 20, 28 and 32
pins moved                          3 (D of response_read_data[0], [1], [2])
nets rewired                        92: 22 new, 27 touched, 43 moved beside them
masks changed                       Metal1 to Metal5, Via1 to Via4
equivalence with the patched RTL    proved (routed netlist, by the own check)
bench, coverage, mutants            12 runs, 99.6% and 98.9%, 93.3% and 85.0%
workload                            369 cycles an event
==================================  =============================================

Each new bad input failed as it must::

   PASS case metal_eco_one_pin_more: u_config_cdc.response_read_data[3]$_DFFE_PP_/D changed its net from u_config_cdc._0295_ to pairing_bit2_d, and it is neither a used spare's pin nor a pin that the change takes over
   PASS case moved_cell: fails on Activ.drawing GatPoly.drawing Cont.drawing pSD.drawing NWell.drawing
   PASS case added_metal: passes with Metal3.drawing alone changed, 1 polygon, 0.800 um2
   PASS case unknown_layer: FAIL layer 255/0 is not in the kit's layer table
   PASS case spares_supply_other_net: spares: spare_01_inv_2_1/VDD is not on VDD
   PASS case spares_register_out_of_reach: spares: u_far_q/Q lies 369.1 um from its nearest group, past the reach of 319.0 um

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` was run in a clean clone of commit
``d78f136`` with an empty build folder, on 15 cores, with CI running on another
clone of the same commit for the first half of it. It rebuilt the frozen design and
the kit-update ECO at both levels from the RTL to GDS, the ECO with its spare cells
and fill, ran ``signoff run --release`` at all four levels and every own check, and
ended in 45 minutes 34 seconds with::

   make signoff: every step passed

CI (``.ci/run``) passed on the clean clone of the same commit in 1,710 s. The frozen
design is the database that ``make`` rebuilds from the commit, and it equals that of
release 1.0 (``fd05485``): the frozen DEF, netlist and timing views came out
byte for byte the same, and so did every frozen figure below. The RTL is that of
``79c7f34``.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS rrf_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rrf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rrf_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rrf_top_eco: 31 passed; not applicable: lock, rebuilt, faults

Each report marks the run as a release. The lock is not applicable in a clone outside
the project's folder; ``signoff lock`` in the project passes on the same files. At
both ECO levels the drc check ran the kit's deck with its density rules on the
filled GDS (``ran 590 KLayout rules, density``) and found nothing; as at any release
of over 10,000 cells, the kit's extra rules were left out. Earlier full runs of
both ECO levels without ``--release``, on the same layouts, ran the extra rules too
and passed. The record check compared every level's figures with runs/signoff.csv,
whose ECO rows those earlier runs wrote, and passed.

Steps
~~~~~

==========================  ======  ==========================  ======
step                        time    step                        time
==========================  ======  ==========================  ======
layout-engine               260 s   eco-engine                  215 s
layout-top                  461 s   eco-views                   90 s
signoff-engine              496 s   eco-top                     215 s
signoff-top                 846 s   eco-fill-engine             210 s
check-parasitics            65 s    eco-fill-top                546 s
check-floorplan             15 s    eco-check                   10 s
check-equivalence           30 s    signoff-engine-eco          741 s
check-xprop                 10 s    signoff-top-eco             1,061 s
check-scan                  20 s    ``check-*-eco`` (six)       90 s
check-hold-area             20 s    check-fill-timing           70 s
check-flat-timing           20 s    kit, cases of the kit,      5 s each
check-cases                 80 s    the ECO measure, the
                                    filled extraction and the
                                    hand-off manifest
==========================  ======  ==========================  ======

Every step passed. Up to three ran side by side.

Sign-off figures
~~~~~~~~~~~~~~~~

Func mode, in ns. The ECO levels are timed on the updated kit with the raised
capacitance, without their fill, as sign-off extracts the database.

================  ===========  ==========  ===========  ==========  ========  ========
level             setup slow   hold fast   setup fast   hold slow   IR drop   power
================  ===========  ==========  ===========  ==========  ========  ========
rrf_engine        +0.347       +0.081      +3.131       +0.267      0.111%    44.3 mW
rrf_top           +0.502       +0.069      +1.816       +0.307      0.196%    212.1 mW
rrf_engine_eco    +0.097       +0.068      +3.170       +0.219      0.163%    45.4 mW
rrf_top_eco       +0.437       +0.103      +1.795       +0.353      0.202%    217.2 mW
================  ===========  ==========  ===========  ==========  ========  ========

The top ECO's worst hold is +0.086 ns, in shift mode at the fast corner. DRC and LVS
are clean and the router reports no violation at every level. The partition has
29,541 synthesized cells (565,209 um² placed, 65.1% of its core after placement) and
the top 17,126 (429,156 um²). With the spare groups the ECO's cell area is
610,812 um² in the partition and 454,578 um² at the top. The ECO's ``frozen`` check
kept ports, pins, pin order and outline, and counted at the partition 13,660 cells
resized, 9,909 moved and 726 added (672 of them spares), at the top 8,473, 6,024 and
642 (512 spares).

The flow's own final report agrees with sign-off on the frozen levels:

==========  ======  ======  ======  ==========  ======
level       corner  check   flow    sign-off    offset
==========  ======  ======  ======  ==========  ======
rrf_engine  slow    setup   +0.347  +0.347      0.000
rrf_engine  slow    hold    +0.267  +0.267      0.000
rrf_engine  fast    setup   +3.132  +3.131      +0.001
rrf_engine  fast    hold    +0.081  +0.081      0.000
rrf_top     slow    setup   +0.504  +0.502      +0.002
rrf_top     slow    hold    +0.298  +0.307      -0.009
rrf_top     fast    setup   +1.817  +1.816      +0.001
rrf_top     fast    hold    +0.066  +0.069      -0.003
==========  ======  ======  ======  ==========  ======

Own checks
~~~~~~~~~~

=============================  =================================  =================================
check                          frozen design                      ECO
=============================  =================================  =================================
flat setup, slow               +0.371 ns                          +0.097 ns
flat hold, fast                +0.056 ns                          +0.024 ns
flat with the fill, grounded   —                                  setup +0.027 ns, hold +0.015 ns
insertion, slow                2.755 ns, 1.526 ns in a partition  2.900 ns, 1.624 ns in a partition
register skew, slow            0.277 ns                           0.386 ns
SRAM clock leads, slow         0.710 to 0.787 ns                  0.704 to 0.766 ns (0.717 to
                                                                  0.782 ns with the fill)
hold cells, share of area      0.134% (partition 0.013%,          0.220% (partition 0.082%,
                               top 0.769%)                        top 0.966%)
utilization after placement    65.1% partition, 67.0% top         unchanged placement
channels between partitions    39.84 um                           unchanged
equivalence with the RTL       both levels proved                 both levels proved
scan flush                     20 chains                          20 chains
four-state after reset         no unknown control output          no unknown control output
cells kept by the ECO          —                                  99.85% partition, 99.92% top
banned instances               —                                  none
spare cells                    —                                  1.51% partition, 1.54% top
density after fill             —                                  every layer within the kit's
                                                                  limits at both levels
=============================  =================================  =================================

Each own check also ran on its bad input and failed for the reason it names, for
example::

   PASS case flat_timing_slow_sram_clock: FAIL sram_lead/u_engine0/u_hit_store.u_memory.u_macro/slow/func: 0.469 ns over the 71 registers at its pins
   PASS case eco_changes: FAIL eco_changes case: 75.00% of the other standard cells kept, under 90%
   PASS case fill_extract_no_routing_layer: Error: fill_extract.tcl, 63 tests/cases/fill_extract_no_routing_layer.txt:2: Metal9 is no routing layer
   PASS case handoff_missing_view: hand-off view missing or empty: build/signoff/checks/handoff_case/frozen/rrf_engine/rrf_engine_typ.spef

Hand-off
~~~~~~~~

``make handoff`` ran afterwards in the same clone, in 54 s, and wrote the views of
all four levels with their manifests to ``build/handoff``. Every SPEF of the hand-off
equals sign-off's own file of the run apart from the date line, and the ECO's GDS
files are the filled ones that sign-off checked.

Not checked
~~~~~~~~~~~

The fill is in the GDS alone, so sign-off's timing has no fill. The project's
measure takes it as grounded metal (runs/fill_timing.rst). The partition's hold at
the fast corner, +0.068 ns at an SRAM input, is the thinnest sign-off figure of the
ECO, and the flat hold with the fill, +0.015 ns, the thinnest own figure.

Release 1.0
-----------

Release 1.0 was commit ``fd05485``. Two runs of ``make signoff
SIGNOFF_FLAGS=--release``, each from a clean clone of it, passed at all four levels
with the same figures, in 33 minutes 38 seconds and 28 minutes 53 seconds, and CI
passed on a clean clone of it in 1,343 s. Its frozen figures are those above. Its
ECO had no spare cells or fill and its DRC no density rules: setup +0.099 and hold
+0.093 ns at the partition, +0.444 and +0.084 ns at the top, flat hold +0.020 ns,
SRAM leads 0.725 to 0.794 ns.
