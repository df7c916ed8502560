Kit-update ECO
==============

The ECO brings the frozen routed layouts onto the updated kit. It runs on each
level's frozen ``final.odb``, the partition first and then the top, which places the
ECO partition's abstract and timing views in all four slots. ``make eco`` runs both
levels, the partition's views and ``eco-check``.

Stage
-----

``flow/eco.tcl`` does the following at each level:

1. Every instance of a banned master takes the next size of its family in place
   (``sg13g2_buf_2`` for a delay cell). The frozen synthesized netlist is written
   again with the same swaps, as ``synth.v`` of the ECO folder.
2. Fill is removed. Only the swapped cells are legalized, with every other cell
   locked. Each net on a swapped cell loses its wires, and the router routes it
   again.
3. The layout is extracted as sign-off extracts it (``flow/eco_extract.tcl``).
   OpenROAD extracts it with the updated kit's rules, and the slow and fast corners
   scale the nominal capacitance by 1.12 and 0.88. The same session lists the pins
   over their transition limit at the slow corner.
4. Up to three rounds of repair follow, each on fresh parasitics. repair_design
   mends slew and load. repair_timing mends setup to a margin of 0.1 ns and hold to
   the flow's margin, with every banned master barred, so that hold cells are
   ``sg13g2_buf_2`` or larger. The driver of each net on the slew list gets its next
   size, or a buffer where it has none. The changed and new cells are legalized with
   all others locked, and their nets and every net left without wires are routed
   again. A round that changes nothing ends the loop.
5. Filler cells and supply connections are restored, and the SRAM clock leads are
   trimmed. The layout is written as ``repaired.odb``.
6. Since release 1.1, ``flow/eco_spares.tcl`` places the spare groups in the
   whitespace with every other cell locked, routes their tie nets and runs the last
   checks. The router's own check must find nothing. ``final.odb``, ``final.def``,
   ``final.v`` and the GDS are then written with the updated kit's cell layouts
   (runs/spares.rst). ``flow/fill.py`` adds the metal and active fill to the GDS of
   each level (runs/fill.rst).

The floorplan, pins, macros and clock tree are not touched. At the top, the database
keeps the frozen partition abstract that it holds, so the ECO partition's LEF is read
as a library of its own and every partition instance takes it. The log confirms
``eco partition abstract in 4 places``. ``flow/eco_views.tcl`` writes the partition's
LEF and Liberty views on the updated kit, one corner a session, on the same
parasitics. ``flow/eco_frozen.tcl`` writes the frozen DEF as an OpenROAD database of
the installed kit, which sign-off's ``[frozen]`` check starts from.

The layout tool's timer gives no slew to a net that tie cells hold constant, however
long its wire. Sign-off's timer does. The first ECO partition failed sign-off's
electrical check on 18 such pins, up to 1.00 ns against the 0.625 ns limit::

   fail slew/func/slow_1p08V_125C: 18 pins over; worst rebuffer706/A 0.9997 ns (at most 0.625)

These are the tie-high nets that reach the reset pins of registers without a reset,
through ``rebuffer`` inverters with up to 0.29 pF of wire. The slew list from
OpenROAD in step 3 mends them, and sign-off's electrical check then passed.

Run
---

Frozen layouts: ``build/flow`` as built from 5662eca, copied to ``build/e/flow``.
Kit: ``build/kit``. Constraints: the working tree's, with the maximum transition of
0.625 ns. Command: ``make eco FLOW_BUILD=build/e/flow LAYOUT_THREADS=4``, in 5 min 36 s on the shared machine
(partition 2 min 9 s, views 1 min 28 s, top 1 min 52 s). The ECO layouts are in
``build/e/flow/rrf_engine_eco`` and ``build/e/flow/rrf_top_eco``.

=====================================  ==============  ==============
item                                   partition       top
=====================================  ==============  ==============
banned instances swapped               13,327          9,724
legalization after the swap, max move  37.1 um         46.9 um
nets routed again after the swap       20,622          16,099
repair rounds, cells added or changed  723, 19, 0      486, 9, 159
nets mended for sign-off's slew        600, 4, 0       312, 5, 0
router violations at the end           0               0
banned instances left                  0               0
=====================================  ==============  ==============

Timing on the raised capacitance, by the stage's own extraction. Setup is at the slow
corner and hold at the fast one. Slew counts the pins over 0.625 ns at the slow corner.

=====================  =============  ===============  =============
figure                 frozen layout  after the swap   after the ECO
=====================  =============  ===============  =============
partition setup        -0.140 ns      -0.349 ns        +0.115 ns
partition hold         +0.062 ns      +0.058 ns        +0.094 ns
partition slew         1,446          1,158            0
top setup              +0.180 ns      +0.183 ns        +0.247 ns
top hold               +0.047 ns      +0.046 ns        +0.112 ns
top slew               2,070          740              0
=====================  =============  ===============  =============

The frozen column is from ``runs/kit_update_whatif.rst``. After the swap, legalizing
and rerouting 20,622 nets cost the partition 0.35 ns of setup on the same
``u_link_tx`` path. The first repair round won it back. The top's timing uses the
ECO partition's views.

Sign-off, ``--only slack,electrical,routing,frozen,equiv,parasitics,antenna`` on
build copies of ``signoff/rrf_engine_eco.toml`` and ``signoff/rrf_top_eco.toml``
pointed at ``build/e/flow`` (``build/e/signoff``)::

   rrf_engine_eco  PASS slack 42 of 42, electrical 19 of 19, routing 6 of 6, antenna,
                   parasitics, equiv, frozen 4 of 4
                   setup_slack_ns=0.11608 hold_slack_ns=0.093616
   rrf_top_eco     PASS slack 45 of 45, electrical 19 of 19, routing 6 of 6, antenna,
                   parasitics, equiv, frozen 4 of 4
                   setup_slack_ns=0.24749 hold_slack_ns=0.092055

Sign-off's figures in functional mode are within 0.001 ns of the stage's own at both
levels. The stage times the functional mode only. The top's worst hold at sign-off,
+0.092 ns, is in shift mode at the fast corner, against +0.111 ns in functional mode.

Changed instances
-----------------

``make eco-changes`` runs ``checks/eco_changes.tcl`` at each level. It compares the
frozen and ECO DEFs by instance name, leaves fill out, and writes a CSV of every
changed instance and a summary. The measure fails when fewer than 90% of the frozen
standard cells that use no banned master keep their master and place, when a banned
master is left, or when a macro changes. ``make eco-changes-case`` runs it on a DEF
pair in ``tests/cases`` with a banned inverter left and a quarter of the other cells
changed, where it must fail::

   PASS case eco_changes: FAIL eco_changes case: 75.00% of the other standard cells kept, under 90%
   PASS case eco_changes: FAIL eco_changes case: 1 banned instances left, such as u_count._10_ (sg13g2_inv_1)

=====================================  ==============  ==============
kind                                   partition       top
=====================================  ==============  ==============
other standard cells in the frozen     20,737          14,365
kept with master and place             20,552 (99.1%)  14,244 (99.2%)
swapped in place                       3,571           3,122
swapped and moved                      9,756           6,602
other cells resized in place           85              58
other cells resized and moved          91              56
other cells moved                      9               7
added (repair and hold buffers)        540             400
removed                                0               0
=====================================  ==============  ==============

By unit, the swaps follow the logic's size. At the partition, the refit's
``u_products`` has 1,599 and its multiply-accumulate 1,420, and the repair cells
outside any module 4,259. The top's repair cells account for 4,899 and
``u_config_registers`` for 1,000. Every resized or moved cell that is not a repair
cell lies in a unit with fewer than 25 of them. The full tables are in
``build/e/flow/eco_changes/LEVEL.txt`` and the lists in ``LEVEL.csv`` (14,052 and
10,245 rows).

Open
----

- The hold repair pads endpoints that already meet the margin, so each round
  changes a few cells and leaves some nets without wires (41 at the partition in
  the last round). The stage routes them, but the top's third round still added 159
  cells for 0.007 ns of hold.
- The frozen layouts predate the 0.625 ns transition limit. A frozen layout
  repaired against it leaves the ECO far fewer slew repairs.
- Not run on the ECO layouts: the full sign-off at either level (DRC, LVS, levels
  and the rest), flat timing with the ECO partition in all four places, insertion
  delay, skew and SRAM lead, the hold-cell area, scan flush and four-state
  simulation. The partition's mean register latency in the ECO view is 1.541 ns at
  the slow corner, against 1.331 ns in the frozen view. The frozen view was written
  on nominal capacitance without the corner scale, and the frozen layout reads
  1.523 ns on the ECO's parasitics, so the ECO itself adds 0.017 ns. The top's tree
  was balanced to the frozen figure, and only flat timing can show the boundary.

SRAM clock leads
----------------

The first ``make signoff`` of the closure (clean clone of b53623c) passed sign-off at
all four levels, but the flat check of the ECO layouts failed on eleven SRAM leads:

::

   FAIL sram_lead/u_engine0/g_bank[2].u_bank.u_memory.u_macro/slow/func: 0.817 ns over the 75 registers at its pins, window 0.7 to 0.8
   FAIL sram_lead/u_hit_buffer.g_pair[1].g_half[1].u_sram.u_macro/slow/func: 0.821 ns over the 75 registers at its pins, window 0.7 to 0.8

The raised capacitance slows the registers' clock, which passes more wire, more than
an SRAM's own short branch, so every lead grew by 0.03 to 0.07 ns. The ECO stage now
measures each SRAM's lead as the flat check does, over the registers at its pins, and
where one is over 0.78 ns it sizes the SRAM's own clock buffer for the lead nearest
0.75 ns. Where even the smallest size leaves it long, a ``sg13g2_buf_2`` is added at
the pin and both buffers are sized in turn. The aim keeps 0.02 ns from each end of
the specification's window for the reroute that follows. Release 1.1 lowers the top
of the aim to 0.76 ns, so that the metal fill's load on the registers' clock wires
fits the window (runs/fill_timing.rst).

A first version aimed at the flow's lead of 0.72 ns at the top and sized only the
added buffer, which put four top SRAMs at 0.66 to 0.69 ns (flat check of the clean
clone of ee0904f). With both buffers sized, the top stage on the same frozen layout
gave:

=============================================  ======  =============  ========
SRAM                                           before  after sizing   routed
=============================================  ======  =============  ========
``u_hit_buffer.g_pair[0].g_half[0]``           0.810   0.769          0.783
``u_hit_buffer.g_pair[0].g_half[1]``           0.781   0.720          0.729
``u_hit_buffer.g_pair[1].g_half[0]``           0.817   0.776          0.784
``u_hit_buffer.g_pair[1].g_half[1]``           0.829   0.725          0.725
``u_reorder``                                  0.775   unchanged      0.776
``u_seed_buffer``                              0.737   unchanged      0.737
=============================================  ======  =============  ========

The partition's banks 0 and 2 went from 0.812 and 0.817 ns to 0.771 and 0.775 ns,
and bank 3 and the hit store from 0.782 and 0.784 ns to 0.746 and 0.750 ns, by
sizing alone. The leads of the release run are in runs/release_signoff.rst.

Release run
-----------

In the release run (``make signoff`` of a clean clone of fd05485,
runs/release_signoff.rst) the ECO ran on the closure's frozen layouts:

=====================================  ===============  ===============
item                                   partition        top
=====================================  ===============  ===============
banned instances swapped               13,633           8,461
other standard cells kept              21,287 of        14,577 of
                                       21,317 (99.86%)  14,588 (99.92%)
cells added (sign-off's frozen check)  52               127
sign-off setup, slow                   +0.099 ns        +0.444 ns
sign-off hold, fast                    +0.093 ns        +0.084 ns
SRAM clock leads (flat check)          0.746 to 0.794   0.725 to 0.784
router violations, banned left         0, 0             0, 0
=====================================  ===============  ===============

``make eco-changes`` writes the changed-instance lists to
``build/flow/eco_changes/LEVEL.csv`` with their summaries beside them. They are about
1 MB, so they are not committed. In the partition, 9,886 of the swapped cells moved
and 3,747 stayed in place, at the top 6,017 and 2,444, and swaps are spread over every unit in proportion to its
logic (the refit lanes hold the most, 1,050 in the first lane's datapath).
