Release sign-off
================

``make signoff SIGNOFF_FLAGS=--release`` was run in a clean clone of commit
``fd05485`` with an empty build folder, on 15 cores and with nothing else running
for most of it. It rebuilt the frozen design and the kit-update ECO at both levels
from the RTL to GDS, ran ``signoff run --release`` at all four levels and every own
check, and ended in 33 minutes 38 seconds with::

   make signoff: every step passed

A second run of the same command from another clean clone of ``fd05485`` ended the
same way in 28 minutes 53 seconds, with the same four verdicts and the same figures
at every level, and CI (``.ci/run``) passed on a clean clone of the commit in 1,343 s.

The frozen design is the database that ``make`` rebuilds from this commit, and the ECO
starts from it. The RTL is that of ``79c7f34``.

Verdicts
--------

::

   SIGNOFF PASS rrf_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rrf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rrf_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rrf_top_eco: 31 passed; not applicable: lock, rebuilt, faults

Each report marks the run as a release. The lock is not applicable in a clone outside
the project's folder; ``signoff lock`` in the project passes on the same files. The
record check compared every level's figures with runs/signoff.csv, written by the
first clean run of the closure (b53623c), and passed.

Steps
-----

==========================  ======  ==========================  ======
step                        time    step                        time
==========================  ======  ==========================  ======
layout-engine               300 s   check-cases                 110 s
layout-top                  541 s   kit, check-kit-cases        10 s
signoff-engine              591 s   eco-changes-case            5 s
signoff-top                 756 s   eco-engine                  205 s
check-parasitics            40 s    eco-views                   111 s
check-floorplan             15 s    eco-top                     195 s
check-equivalence           25 s    eco-check                   10 s
check-xprop                 10 s    signoff-engine-eco          646 s
check-scan                  15 s    signoff-top-eco             756 s
check-hold-area             26 s    check-*-eco (six)           140 s
check-flat-timing           30 s
==========================  ======  ==========================  ======

Every step passed. Up to three ran side by side.

Sign-off figures
----------------

Func mode, in ns. The ECO levels are timed on the updated kit with the raised
capacitance.

================  ===========  ==========  ===========  ==========  ========  ========
level             setup slow   hold fast   setup fast   hold slow   IR drop   power
================  ===========  ==========  ===========  ==========  ========  ========
rrf_engine        +0.347       +0.081      +3.131       +0.267      0.111%    44.3 mW
rrf_top           +0.502       +0.069      +1.816       +0.307      0.196%    212.1 mW
rrf_engine_eco    +0.099       +0.093      +3.170       +0.286      0.163%    45.5 mW
rrf_top_eco       +0.444       +0.131      +1.796       +0.414      0.196%    217.2 mW
================  ===========  ==========  ===========  ==========  ========  ========

The top ECO's worst hold is +0.084 ns, in shift mode at the fast corner. DRC and LVS
are clean and the router reports no violation at every level. The partition has
29,541 synthesized cells (565,209 um² placed, 65.2% of its core) and the top 17,126
(429,156 um²). The ECO's ``frozen`` check kept ports, pins, pin order and outline,
and counted at the partition 13,659 cells resized, 9,909 moved and 52 added, at the
top 8,472, 6,023 and 127.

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
----------

=============================  =================================  =================================
check                          frozen design                      ECO
=============================  =================================  =================================
flat setup, slow               +0.371 ns                          +0.099 ns
flat hold, fast                +0.056 ns                          +0.020 ns
insertion, slow                2.755 ns, 1.526 ns in a partition  2.902 ns, 1.626 ns in a partition
register skew, slow            0.277 ns                           0.395 ns
SRAM clock leads, slow         0.710 to 0.787 ns                  0.725 to 0.794 ns
hold cells, share of area      0.134% (partition 0.013%,          0.224% (partition 0.083%,
                               top 0.769%)                        top 0.981%)
utilization after placement    65.1% partition, 67.0% top         unchanged placement
channels between partitions    39.84 um                           unchanged
equivalence with the RTL       both levels proved                 both levels proved
scan flush                     20 chains                          20 chains
four-state after reset         no unknown control output          no unknown control output
cells kept by the ECO          —                                  99.86% partition, 99.92% top
banned instances               —                                  none
=============================  =================================  =================================

Each own check also ran on its bad input (``check-cases``, ``check-kit-cases``,
``eco-changes-case``) and failed for the reason it names, for example::

   PASS case flat_timing_slow_sram_clock: FAIL sram_lead/u_engine0/u_hit_store.u_memory.u_macro/slow/func: 0.469 ns over the 71 registers at its pins
   PASS case abstract_antennas_wrong_gate: Error: abstract_antennas.tcl, 11 abstract antenna figures: 1 differ from the layout
   PASS case eco_changes: FAIL eco_changes case: 75.00% of the other standard cells kept, under 90%

Hand-off
--------

``make handoff`` ran afterwards in the same clone, on these databases, and wrote the
views of all four levels with their manifests to ``build/handoff``.

Not checked
-----------

Density is not checked by the DRC runs. The ECO's flat hold at the fast corner is
+0.020 ns, the thinnest figure of the release. The partition's mutant run leaves four
survivors, which runs/partition_mutants.rst argues unobservable at the ports after
this run; no test kills them.
