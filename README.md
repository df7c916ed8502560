# Nsanjor-RRF

Nsanjor-RRF is the ring fitter of an aerogel RICH detector: events of hits and their
track seeds enter on AXI4-Stream, four identical fitting engines find Cherenkov rings
by a Hough vote and refit them with a weighted algebraic circle fit, and the top
returns one identified result an event, in event order. It is implemented in IHP
SG13G2 at 160 MHz as two levels: the partition `rrf_engine`, hardened once and placed
four times, under the top `rrf_top`, with 26 SRAMs of 256x32 in all. A kit-update ECO
then brings both levels onto the updated standard-cell kit (no x1 inverter, buffer,
NAND2 or NOR2, no delay cell, Metal1 to Metal5 capacitance raised 12%), with spare
cells for later metal-only fixes and metal and active fill that meets the kit's
density rules. A metal-only ECO of the top on those spare cells adds two pairing
status bits (revision 2). A low-power derivative, `rrf_engine_lp` under `rrf_top_lp`,
carries revision 2 with the enable registers' clocks gated, built afresh on the
updated kit as a drop-in for release 1.2 (same pins, outline and macro places).

![rrf_top, frozen design, merged GDS from make signoff of commit fd05485, signal metals](doc/layout.png)

![rrf_top_lp, low-power derivative, filled GDS from make signoff of commit 64eaf06, signal metals](doc/layout_lp.png)

**Status: release 1.3 at commit `64eaf06`.** One `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit, with an empty build
folder, rebuilt every level to GDS and gave `SIGNOFF PASS` at all seven levels
(`rrf_engine`, `rrf_top`, `rrf_engine_eco`, `rrf_top_eco`, `rrf_top_metal_eco`,
`rrf_engine_lp`, `rrf_top_lp`, each a full `signoff run --release`, the ECO and
derivative levels with the kit's density rules), with every own check passing
(runs/release_signoff.rst, doc/release_notes.rst). Release 1.3 adds the low-power
derivative: its workload power is 32.2 mW a partition and 155.4 mW for the block,
against 45.4 and 217.2 mW for the kit-update ECO and aims of 36.0 and 173.7 mW
(runs/low_power.rst). The metal-only level's GDS now keeps release 1.1's fill where
the new wiring allows it (runs/metal_eco.rst). Release 1.2 is commit `694bd80`,
release 1.1 commit `d78f136`, release 1.0 commit `fd05485`.

**Frozen design**: the ECO starts from the databases that `make` rebuilds from the
release commit, which are those of release 1.0 (runs/release_signoff.rst). The RTL is
frozen at `79c7f34` (runs/rtl_freeze.rst); the outline that 62% utilization gives
from it is the partition's 1,486.08 x 840.42 um (1.249 mm²) and the die's 3,012.00 x
2,018.52 um (6.080 mm², 1.49:1).

## Targets and measured results

All figures are from the `make signoff SIGNOFF_FLAGS=--release` run of a clean clone
of commit `64eaf06` (runs/release_signoff.rst): sign-off figures from its
`signoff run --release` at each level, the others from the own checks of the same
run. Setup and clocks are at the slow corner, hold at the fast one. The ECO is timed
on the updated kit, with the raised capacitance, and, as sign-off extracts it,
without its fill; the fill's bound is a row of its own. The derivative is timed the
same way.

| target | limit | frozen design | after the ECO | metal-only ECO of the top (revision 2) | low-power derivative (revision 2) |
|---|---|---|---|---|---|
| core clock, partition | 160 MHz (6.25 ns) | setup +0.347 ns, hold +0.081 ns | setup +0.097 ns, hold +0.068 ns | the ECO's partition | setup +0.265 ns, hold +0.048 ns |
| core clock, top | 160 MHz (6.25 ns) | setup +0.502 ns, hold +0.069 ns | setup +0.437 ns, hold +0.086 ns (shift mode) | setup +0.331 ns, hold +0.086 ns (shift mode) | setup +0.176 ns, hold +0.050 ns |
| flat timing, whole block | no negative slack | setup +0.371 ns, hold +0.056 ns | setup +0.097 ns, hold +0.024 ns | setup +0.097 ns, hold +0.024 ns | setup +0.181 ns, hold +0.039 ns |
| flat timing with the fill, grounded | no negative slack | — | setup +0.027 ns, hold +0.015 ns | setup +0.027 ns, hold +0.015 ns | setup +0.046 ns, hold +0.032 ns |
| transition on data nets | 0.625 ns | no pin over, every corner and mode | no pin over, every corner and mode | no pin over, every corner and mode | no pin over, every corner and mode |
| workload throughput | at most 400 cycles a 40-hit event | 369 (bench) | same RTL | 369 (bench, patched RTL) | 369 (bench, patched RTL) |
| die | 3:2, at most 7 mm² | 3,012.00 x 2,018.52 um, 6.080 mm², 1.49:1 | unchanged | unchanged | unchanged |
| outline goal | partition ≤ 1,249,000 um², die ≤ 6,080,000 um² | 1,248,931 and 6,079,782 um² | unchanged | unchanged | unchanged |
| starting utilization | 62% at both levels | 61.7% (partition), 61.5% (top) at floorplan | — | — | the released outline; 65.6% (partition), 67.6% (top) after placement |
| channels between partitions | at most 40 um | 39.84 um | unchanged | unchanged | unchanged |
| partition cells | estimate 26,500, ceiling 53,000 | 29,541 (synthesis) | same netlist, swapped | the ECO's partition | 24,818 (synthesis), 287 inferred clock gates |
| top cells | estimate 22,000, ceiling 44,000 | 17,126 (synthesis) | same netlist, swapped | 17,053 in the patched RTL's synthesis; the layout's cells are the ECO's | 13,591 (synthesis), 317 inferred clock gates |
| insertion delay | 5.1 ns from the clock pin, 3.0 ns in a partition | 2.755 ns, 1.526 ns | 2.900 ns, 1.624 ns | 2.901 ns, 1.624 ns | 2.752 ns, 1.722 ns |
| register skew, whole block | 0.7 ns | 0.277 ns | 0.386 ns | 0.386 ns | 0.265 ns |
| SRAM clock lead | 0.7 to 0.8 ns | 0.710 to 0.787 ns, all 26 SRAMs | 0.704 to 0.766 ns, all 26 SRAMs (0.717 to 0.782 ns with the fill) | as after the ECO | 0.748 to 0.788 ns over each SRAM's own pin registers, all 26 SRAMs (0.762 to 0.798 ns with the fill) |
| hold cells | under 2% of cell area | 0.134% of the block (partition 0.013%, top 0.769%) | 0.220% of the block (partition 0.082%, top 0.966%) | 0.220% of the block (partition 0.082%, top 0.966%) | 0.490% of the block (partition 0.216%, top 1.929%) |
| static IR drop | 2% a rail, shared as 1% at each level | 0.111% (partition), 0.196% (top) | 0.163% (partition), 0.202% (top) | 0.202% (top) | 0.152% (partition), 0.133% (top) |
| DRC, LVS | clean | clean at both levels | clean at both levels, density rules included | clean, density rules included | clean at both levels, density rules included |
| density after fill | the kit's limits, every layer | not checked (no fill) | met at both levels; thinnest Metal2 35.9% (limit 35%), partition TopMetal2 26.7% (limit 25%) | met; thinnest Metal2 35.9% | met at both levels; thinnest Metal2 36.1% (top), partition TopMetal2 26.7% |
| spare cells | 1 to 2% of cell area, every register and SRAM pin within reach | — | 1.51% (partition, 42 groups), 1.54% (top, 32 groups); farthest pin 185 and 238 um, reach 319 and 259 um | 22 of the top's 512 spare cells used, in 5 of its 32 groups | 1.53% (partition, 40 groups), 1.51% (top, 30 groups); farthest pin 176 and 222 um |
| cells kept by the ECO | 90% of those with no banned master | — | 99.85% (partition), 99.92% (top), spares apart | every cell: none added, removed, moved or resized; 3 existing pins moved | — (laid out afresh) |
| banned instances after the ECO | none | — | none at either level | none | none (updated kit from synthesis on) |
| masks changed | metal and via layers only | — | — | Metal1 to Metal5 and Via1 to Via4 (drawn and fill); no front-end layer, TopMetal1 or TopMetal2 | — (new layout; pins, outline and macro places as release 1.2) |
| nets rewired | only the patch's and the router's | — | — | 92: 22 new, 27 touched by the patch, 43 moved beside them | — |
| workload power (sign-off, typical corner) | at most 36.0 mW a partition and 173.7 mW for the block (the derivative only) | 44.3 mW (partition), 212.1 mW (block) | 45.4 mW, 217.2 mW | 217.2 mW (the ECO's partitions) | 32.2 mW, 155.4 mW |
| clock gating checks | no negative slack at any corner | — | — | — | setup +0.773 ns (slow), hold +0.134 ns (fast), worst of both levels |
| coverage | 90% lines and branches | top 99.6% and 98.9%, partition 99.4% and 98.6% | same RTL | 99.6% and 98.9% (patched RTL) | 99.6% and 98.9% (top), partition 99.4% and 98.6% (patched RTL) |
| mutants | 85% of all, 70% of control | top 93.3% and 85.0%, partition 93.3% and 90.0% | same RTL | 93.3% and 85.0% (patched RTL) | top 93.3% and 85.0%, partition 93.3% and 90.0% (patched RTL) |

The flow's own final report agrees with sign-off within 9 ps of worst setup and
hold at each level and corner (runs/flow_parasitics.rst).

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the design review,
the reference model and its vectors, two Murphi models (`make model`), the RTL at full
size (frozen), the bench (twelve runs at both levels, RTL and gate level), coverage
and mutants, scan insertion and stitching, clock trees with the SRAM clock lead,
routing, the flow's parasitics as sign-off extracts them, the transition limit, the
partition's antenna figures, GDS of both levels with the partition merged, the kit
update and the ECO at both levels with spare cells (runs/spares.rst) and fill
(runs/fill.rst), the kit's density rules at both ECO levels, the metal-only ECO of
the top with its pairing-status RTL and bench cases as patches in `eco/`, its mask
comparison with release 1.1's top and its local refill (runs/metal_eco.rst), the
low-power derivative with its gating estimate and power record (runs/low_power.rst),
inferred clock gates on `scan_en` in shift, the clock gating path group at every
corner and SRAM leads aimed at each SRAM's own pin registers, hand-off views of all
four sets (`make handoff`), full sign-off of all seven levels, and the project's own
checks (equivalence of the routed levels with the RTL, four-state, scan flush, hold
area, flat timing and clock figures, flat timing with the fill, floorplan, the
abstract's antenna figures, the kit update's, the ECO measure's, the filled
extraction's, the hand-off manifest's, the spare stage's supply and reach checks',
the metal-only stage's pin check and the mask comparison's bad inputs), each seen to
fail on its bad input. The own checks also run at the metal-only level: equivalence
of its routed netlist with the patched RTL, flat timing with and without the fill,
hold area, scan flush and four-state simulation, and at both derivative levels:
equivalence with the synthesis hints, four-state, scan flush, hold area, flat timing
with and without the fill, clock figures and the gating checks, the floorplan against
release 1.2's outline and macro places, and the spare checks. The stricter antenna deck found no marker on the 1.1 layouts of either ECO
level (runs/partition_antennas.rst). CI routes both levels, runs the ECO with its
spare cells on them and runs the routed sign-off subset at all four levels and the
own checks, the metal-only stage, its case and its routed subset with `frozen`, and
the derivative's chain, partition then top, beside the frozen chain on six threads of
its own, with its routed subsets, `frozen` and its own checks; it does not fill. CI
passed in 1,571 s (26 minutes) on a clean clone of `f8d2bea` (release 1.3's record
after `64eaf06`, docs only) with nothing beside it, and in 2,808 s on `14a8c13` with
a release run beside it.

Open or not checked:

- the derivative's top gates 2,251 of its registers; synthesis left 894 more ungated
  as late or untimed, among them the configuration registers, whose enable decodes a
  write flag and an address held in the APB clock domain (about 7.5 mW by the power
  record, not tried), and it gated the dispatch and result slices, whose enables are
  on in 99% of cycles, for a loss of 1.2 mW; the block still meets its aim by
  18.3 mW (runs/low_power.rst);
- the derivative's top has 1.929% of its own cell area in hold cells, near the 2%
  limit, which the block meets at 0.490%; with the fill grounded, the seed buffer
  SRAM's lead is 0.798 ns of the 0.8 ns window;
- the clock gating report of each level alone reads the check's own extraction and
  the functional mode; flat timing judges the gating group in both modes;
- the top's synthesis times `test_mode` for the derivative alone, without which it
  gates no register behind the reset synchronizers (tools/README.rst);

- sign-off times the ECO without its fill; the project's own measure takes the fill
  as grounded metal, an upper bound of its load, and does not model coupling
  through floating fill (runs/fill_timing.rst); the frozen design's GDS has no fill;
- the pairing bits show only the net difference at a stop, so two slips that cancel
  are not seen and the track numbers remain the check (doc/interface.rst); the
  bench's reads around a dispatch land each clk offset one to three times in its
  seed, so a one-cycle glitch may rest on a single read; mispaired results are
  checked by sequence number, hit count, track and momentum only; no drawn mutant
  fell in the new logic;
- at the metal-only level the bench's overflow and short-event cases share one run,
  because sign-off takes at most twelve runs and the pairing cases needed one;
- the fill's effect on hold is measured on grounded shares of the fill (none, a
  quarter, a half, all), where the worst paths move one way; a path within about
  0.003 ns of its limit could still miss at a load between (runs/fill_timing.rst);
- the lower SRAM lead aim that keeps the leads inside their window with the fill
  costs the partition hold at its SRAM inputs: +0.068 ns at the fast corner, against
  +0.093 ns in release 1.0;
- nine surviving mutants (five at the top, four in the partition's own draw) are
  argued unobservable at the ports in doc/verification.rst, from the RTL and in part
  from a monitor's counts outside the bench, and have no killing test;
- sign-off's `rtl` comparison of the partition rests 99 of its 14,532 compare points
  (refit squares) on 20,000 random cycles rather than a proof, as its note says;
- the 16-row bench figure reads 446 cycles an event against the specification's
  estimate of 453 (runs/bench_rate_window.rst), not investigated further;
- the layout tool's own estimates before routing read signal nets 10 to 14% light at
  the slow corner, because its forecast from the kit's rules has no corner scaling
  (runs/flow_parasitics.rst); every repair after routing works on sign-off's
  parasitics;
- the changed-instance lists of the ECO are written by `make eco-changes` to
  `build/flow/eco_changes/` and are not committed (about 1 MB); runs/eco.rst has
  their summaries by kind and unit;
- the scan_in crossing into the partitions in functional mode is listed as "other"
  and is not verified by sign-off; `penable` is unread by the APB bridge (listed
  with its reason).

## Building and testing

The test command, which CI runs first:

    make test

It needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), Verilator, Yosys, OpenROAD, KLayout, Python 3, Tcl and the tools listed in
`tools/README.rst` (synthesis, the placer and router, the simulator and the
equivalence checker); `make check-tools` lists any that are missing. `make help`
lists the other targets: `make ci-route` takes both levels through detailed routing,
`make gds-top` to the merged GDS, `make early` and `make check-floorplan` check the
placed levels, the `check-*` targets run the project's own checks (with
`CHECK_STAGE=routed` on the routed layouts, and `check-*-eco` on the ECO's), `make
kit` writes the updated kit to `build/kit`, `make eco` runs the ECO on the routed
frozen levels and fills its GDS (`make eco-fill-engine eco-fill-top` for the fill
alone, `make check-fill-timing CHECK_STAGE=routed` for its timing), `make metal-eco`
patches the ECO's top in metal (`make metal-eco-masks` compares its GDS with release
1.1's, `check-*-metal` run the own checks there), `make handoff` writes every set's
views to `build/handoff`, `make low-power` builds the derivative (`check-*-lp` run
the own checks there, `make low-power-estimate` and `make low-power-record` write the
power record), and `make signoff` rebuilds every level to GDS and runs `signoff run`
at all seven levels and every own check (about an hour on 15 cores;
`SIGNOFF_FLAGS=--release` for a release). `make model` runs the protocol models (needs the `rumur` package),
`make vectors` regenerates the bench's vectors from the reference model, and `make
picture` draws the pictures above from the frozen and the derivative's top GDS.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its vectors |
| `model/` | the reference model, the vector generator and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, the ECO and the hand-off in OpenROAD Tcl |
| `eco/` | the kit update, the pairing-status RTL and bench patches with the metal-only patch's gates, the released floorplans that the derivative keeps, and the low-power make include |
| `tools/` | everything that names a tool: synthesis script, make includes, versions |
| `checks/` | the project's own checks and make signoff's step runner |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, release notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
