Spare cells
===========

The kit-update ECO ends with a stage of its own, ``flow/eco_spares.tcl``, which
places the spare groups of the specification (Spare cells) in the whitespace of the
repaired layout, ties their inputs, routes the tie nets and writes the ECO's
``final.odb``, DEF, netlist and GDS with the last checks and reports.
``flow/eco.tcl`` now writes its result as ``repaired.odb``. Everything after it reads
``final.odb`` as before, the partition's views included, so the top places the
partition with its groups in all four slots.

Run
---

Frozen layouts and kit: the release build of fd05485, copied. Command: ``make
eco-engine eco-views eco-top``, 6 min 57 s for both levels, their views and the
kit. The spare stage alone takes about 30 s a level. A second run gave the same
DEF, netlist and GDS at both levels, byte for byte.

=============================================  ====================  ====================
item                                           partition             top
=============================================  ====================  ====================
groups                                         42                    32
cells, ties included                           672                   512
area                                           9,068.4 um²           6,909.2 um²
share of the standard-cell area                1.51% of 601,778 um²  1.54% of 447,585 um²
spare supply pins, each on VDD or VSS          1,344                 1,024
farthest cell from its group's target          70.9 um               115.3 um
register and SRAM pins measured                28,290                25,506
farthest pin from its nearest group            207.0 um              237.6 um
reach                                          319 um                259 um
moves by the legalizer                         0                     0
existing nets whose wires changed              64                    99
router violations, antenna violations          0, 0                  0, 0
=============================================  ====================  ====================

The spacing figure is the Manhattan distance from a pin to the farthest cell of its
nearest group. The farthest pins are SRAM pins in both levels:

::

   spares: 28290 register and SRAM pins, the farthest g_bank\[2\].u_bank.u_memory.u_macro/A_BM[19] at 207.0 um from group 16 (reach 319 um)
   spares: 25506 register and SRAM pins, the farthest u_hit_buffer.g_pair\[0\].g_half\[0\].u_sram.u_macro/A_DIN[0] at 237.6 um from group 30 (reach 259 um)

Bank 2's lower pins face the channel of the bank pipelines, which has no room for a
group, and the nearest free rows lie above the bank. At the top, the hit SRAM's pins
at the die's west edge are served from the channel between the two hit SRAM pairs.

Timing, setup at the slow corner and hold at the fast one:

=====================  ==============  ==============  ==============  ==============
figure                 stage, before   stage, after    sign-off,       sign-off,
                       the spares      the spares      release 1.0     with spares
=====================  ==============  ==============  ==============  ==============
partition setup        +0.099 ns       +0.098 ns       +0.099 ns       +0.098 ns
partition hold         +0.090 ns       +0.090 ns       +0.093 ns       +0.093 ns
top setup              +0.444 ns       +0.437 ns       +0.444 ns       +0.437 ns
top hold               +0.132 ns       +0.132 ns       +0.084 ns       +0.086 ns
=====================  ==============  ==============  ==============  ==============

The stage times the functional mode only, and the top's worst hold at sign-off is in
shift mode. The top's setup path (``u_mass_id.bit_count[1]`` to
``u_mass_id.upper[27]``) is the release's, 7 ps slower, by 1 to 3 ps at several of
its gates and 1 ps in its launch clock. Clock latency, skew and clock slew at
sign-off are within 1 ps of the release at both levels, and port skew within 2 ps.

The release layouts differ from this run, since the ECO's SRAM lead aim was then
lowered to 0.76 ns (runs/fill_timing.rst), which changes a few clock buffers before
the spare stage runs. With the same groups and counts, the stage's report on them
gives::

   spares: 42 groups of 16 cells, 672 cells, 9068.4 um2, 1.51% of 601743.9 um2 of standard cells
   spares: 1344 supply pins, each on VDD or VSS
   spares: every cell within 42.1 um of its group's target
   spares: 28290 register and SRAM pins, the farthest u_refit.candidate_center_x\[3\]\[1\]$_DFFE_PP_/SCE at 184.6 um from group 34 (reach 319 um)
   spares: 32 groups of 16 cells, 512 cells, 6909.2 um2, 1.54% of 447668.7 um2 of standard cells
   spares: 1024 supply pins, each on VDD or VSS
   spares: 25506 register and SRAM pins, the farthest u_hit_buffer.g_pair\[0\].g_half\[0\].u_sram.u_macro/A_DIN[0] at 237.6 um from group 30 (reach 259 um)

Sign-off counted 726 cells added at the partition and 642 at the top in its frozen
comparison, the spares included.

Placement
---------

The first version packed each group at its target and let the legalizer find the
sites. The frozen design spreads its whitespace evenly, so few gaps take the
13.9 um flop, and the legalizer moved flops up to 90 um from their group. The stage
now takes a target only where the rows around it hold a whole group and one gap for
the flop, and it puts the cells into the nearest gaps itself, the widest first. The
legalizer then moves nothing.

Those spares still sat under the Metal1 wires of routed nets. The router moved 246
existing nets in the partition and 229 at the top, and the top lost 0.039 ns of
setup on its worst path, where a Metal1 segment of ``u_mass_id._2858_``'s output net
went up to Metal3. Gaps under a routed Metal1 wire or a Via1 are now taken as
occupied. The router then moves 64 and 99 nets, by at most 2.9 um of wire in the
partition and 17 um at the top. Three of the partition's nets are clock leaves, one
of them 1 um longer.

Reach
-----

The first reach took the 90th percentile of the register output loads, 0.05 pF,
which gives 200 um in the partition and 162 um at the top. Neither level could meet
it within 2% of its cell area, whatever the count. Bank 2's lower pins lie 174 um
from the nearest place with room for a group, and the seed buffer's registers in
the mouth of the north channel 189 um. A copy of the stage with those reaches
stopped at both levels::

   targets: 55 groups, the farthest site 174.3 um from its nearest target
   Error: p90.tcl, 314 spares: a reach of 200.0 um needs over 2.0% of the cell area

The specification now takes the median load, 0.025 pF, and states the shorter reach
of a more heavily loaded register.

Sign-off
--------

The first partition run failed the structure check::

   FAIL  structure    6 of 7 items passed, 20 s
           fail undriven: 42 undriven nets and pins not listed under [[allow]] what = "undriven": spare_01_dfrbp_1_1.CLK, spare_02_dfrbp_1_1.CLK, ...

The stage tied only inputs of the signal kind, and the database gives the flop's
clock pin the clock kind once the Liberty is read, so the clock pins were left open.
Every input but the supplies is now tied. With that, ``--only logic,layout,timing``
and ``--only lvs`` passed at both levels (``build/signoff-try``)::

   rrf_engine_eco  PASS size, placement, structure, grid, crossings, equiv, macros, antenna,
                   parasitics, electrical, slack 42 of 42, corners, frozen, constrained,
                   exceptions, clocks 10 of 10, sdc, routing, rtl, power, ir; lvs 10 of 10
                   setup_slack_ns=0.097928 hold_slack_ns=0.093375
   rrf_top_eco     PASS the same checks, slack 45 of 45, clocks 16 of 16; lvs 11 of 11
                   setup_slack_ns=0.43668 hold_slack_ns=0.085665

No ``[[allow]]`` entry was needed. The flops' clocks, held low off the tree, pass
the clocks and constrained checks, and equiv and rtl pass with the spares absent
from the synthesized netlist, so the ECO's copy of it is unchanged. The frozen
comparison keeps ports, pins, pin order and outline, which the spares leave alone.

The top's lvs looks inside the partition only where a run passed drc and lvs on the
same partition GDS. With the density rules the partition's drc cannot pass before
fill, so the partition was run with ``--only drc,lvs`` on the limits of release 1.0,
without density, and passed (drc 3 of 3 in 848 s, "density was not checked"). The
top's lvs then passed on it. The top's run of the other checks found no sign-off of
the new partition, so its power counts the partitions by their Liberty alone
(35.4 mW against the release's 217.2 mW).

The stage's two failures were each seen once on a copy of the stage changed to
provoke it, a supply pin taken off VDD and the reach check held to 150 um::

   Error: bad_supply.tcl, 464 spares: spare_05_nand2_2_1/VDD is not on VDD
   Error: bad_reach.tcl, 517 spares: g_bank\[2\].u_bank.u_memory.u_macro/A_BM[19] lies 207.0 um from its nearest group, past the reach of 319.0 um

The second message names the configured reach, not the lowered one.

Own checks
----------

Two of the project's checks met the spare flops and needed them by name. The flat
timing check stopped on their clock pins, which carry no clock, and the floorplan
check, which the hold-area check runs, counted them as flops that the scan swap
missed::

   Error: flat_timing.tcl, 301 STA-2204
   rrf_engine floorplan: FAIL scan_swap: 4560 mux-d flops, 42 plain flops left

Both now leave out instances named ``spare_``. Every own check on the ECO layouts
then passed, and ``make check-cases CHECK_STAGE=routed`` still saw each check fail
on its bad input:

=========================  ==================================================
check                      result
=========================  ==================================================
flat timing                0 misses; setup +0.098 ns, hold +0.020 ns; SRAM
                           leads 0.725 to 0.795 ns at the slow corner
hold area                  0.082% (partition), 0.966% (top), 0.220% (block)
scan flush                 4 and 20 chains flushed
four-state                 no unknown control output at either level
equivalence with the RTL   both levels
changed instances          99.86% and 99.92% of the other frozen cells kept,
                           672 and 512 added spare
=========================  ==================================================

The partition's bank 1 lead is 0.795 ns, 1 ps longer than in the release and 5 ps
under the window's end.

Not checked
-----------

- DRC with the density rules, which waits for fill, and the checks of the project
  group (levels among them).
- The record check, whose cell area moves by 1.5% at each level.
