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
status bits (revision 2).

![rrf_top, frozen design, merged GDS from make signoff of commit fd05485, signal metals](doc/layout.png)

**Status: release 1.2 at commit `694bd80`.** One `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit, with an empty build
folder, rebuilt the frozen design, the kit-update ECO and the metal-only ECO of the
top to GDS and gave `SIGNOFF PASS` at all five levels (`rrf_engine`, `rrf_top`,
`rrf_engine_eco`, `rrf_top_eco`, `rrf_top_metal_eco`, each a full `signoff run
--release`, the ECO levels with the kit's density rules), with every own check
passing (runs/release_signoff.rst, doc/release_notes.rst). Release 1.2 adds revision 2
of the top, whose `STATUS` bits let software check the pairing of events and seeds
at a stop (doc/interface.rst, Pairing check), made in the metal layers alone on
release 1.1's top with 22 of its spare cells. Release 1.1 is commit `d78f136`,
release 1.0 commit `fd05485`.

**Frozen design**: the ECO starts from the databases that `make` rebuilds from the
release commit, which are those of release 1.0 (runs/release_signoff.rst). The RTL is
frozen at `79c7f34` (runs/rtl_freeze.rst); the outline that 62% utilization gives
from it is the partition's 1,486.08 x 840.42 um (1.249 mm²) and the die's 3,012.00 x
2,018.52 um (6.080 mm², 1.49:1).

## Targets and measured results

All figures are from the `make signoff SIGNOFF_FLAGS=--release` run of a clean clone
of commit `694bd80` (runs/release_signoff.rst): sign-off figures from its
`signoff run --release` at each level, the others from the own checks of the same
run. Setup and clocks are at the slow corner, hold at the fast one. The ECO is timed
on the updated kit, with the raised capacitance, and, as sign-off extracts it,
without its fill; the fill's bound is a row of its own.

| target | limit | frozen design | after the ECO | metal-only ECO of the top (revision 2) |
|---|---|---|---|---|
| core clock, partition | 160 MHz (6.25 ns) | setup +0.347 ns, hold +0.081 ns | setup +0.097 ns, hold +0.068 ns | the ECO's partition |
| core clock, top | 160 MHz (6.25 ns) | setup +0.502 ns, hold +0.069 ns | setup +0.437 ns, hold +0.086 ns (shift mode) | setup +0.331 ns, hold +0.086 ns (shift mode) |
| flat timing, whole block | no negative slack | setup +0.371 ns, hold +0.056 ns | setup +0.097 ns, hold +0.024 ns | setup +0.097 ns, hold +0.024 ns |
| flat timing with the fill, grounded | no negative slack | — | setup +0.027 ns, hold +0.015 ns | setup +0.027 ns, hold +0.015 ns |
| transition on data nets | 0.625 ns | no pin over, every corner and mode | no pin over, every corner and mode | no pin over, every corner and mode |
| workload throughput | at most 400 cycles a 40-hit event | 369 (bench) | same RTL | 369 (bench, patched RTL) |
| die | 3:2, at most 7 mm² | 3,012.00 x 2,018.52 um, 6.080 mm², 1.49:1 | unchanged | unchanged |
| outline goal | partition ≤ 1,249,000 um², die ≤ 6,080,000 um² | 1,248,931 and 6,079,782 um² | unchanged | unchanged |
| starting utilization | 62% at both levels | 61.7% (partition), 61.5% (top) at floorplan | — | — |
| channels between partitions | at most 40 um | 39.84 um | unchanged | unchanged |
| partition cells | estimate 26,500, ceiling 53,000 | 29,541 (synthesis) | same netlist, swapped | the ECO's partition |
| top cells | estimate 22,000, ceiling 44,000 | 17,126 (synthesis) | same netlist, swapped | 17,053 in the patched RTL's synthesis; the layout's cells are the ECO's |
| insertion delay | 5.1 ns from the clock pin, 3.0 ns in a partition | 2.755 ns, 1.526 ns | 2.900 ns, 1.624 ns | 2.901 ns, 1.624 ns |
| register skew, whole block | 0.7 ns | 0.277 ns | 0.386 ns | 0.386 ns |
| SRAM clock lead | 0.7 to 0.8 ns | 0.710 to 0.787 ns, all 26 SRAMs | 0.704 to 0.766 ns, all 26 SRAMs (0.717 to 0.782 ns with the fill) | as after the ECO |
| hold cells | under 2% of cell area | 0.134% of the block (partition 0.013%, top 0.769%) | 0.220% of the block (partition 0.082%, top 0.966%) | 0.220% of the block (partition 0.082%, top 0.966%) |
| static IR drop | 2% a rail, shared as 1% at each level | 0.111% (partition), 0.196% (top) | 0.163% (partition), 0.202% (top) | 0.202% (top) |
| DRC, LVS | clean | clean at both levels | clean at both levels, density rules included | clean, density rules included |
| density after fill | the kit's limits, every layer | not checked (no fill) | met at both levels; thinnest Metal2 35.9% (limit 35%), partition TopMetal2 26.7% (limit 25%) | met; thinnest Metal2 35.9% |
| spare cells | 1 to 2% of cell area, every register and SRAM pin within reach | — | 1.51% (partition, 42 groups), 1.54% (top, 32 groups); farthest pin 185 and 238 um, reach 319 and 259 um | 22 of the top's 512 spare cells used, in 5 of its 32 groups |
| cells kept by the ECO | 90% of those with no banned master | — | 99.85% (partition), 99.92% (top), spares apart | every cell: none added, removed, moved or resized; 3 existing pins moved |
| banned instances after the ECO | none | — | none at either level | none |
| masks changed | metal and via layers only | — | — | Metal1 to Metal5 and Via1 to Via4 (drawn and fill); no front-end layer, TopMetal1 or TopMetal2 |
| nets rewired | only the patch's and the router's | — | — | 92: 22 new, 27 touched by the patch, 43 moved beside them |
| coverage | 90% lines and branches | top 99.6% and 98.9%, partition 99.4% and 98.6% | same RTL | 99.6% and 98.9% (patched RTL) |
| mutants | 85% of all, 70% of control | top 93.3% and 85.0%, partition 93.3% and 90.0% | same RTL | 93.3% and 85.0% (patched RTL) |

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
comparison with release 1.1's top (runs/metal_eco.rst), hand-off views of all three
sets (`make handoff`), full sign-off of all five levels, and the project's own
checks (equivalence of the routed levels with the RTL, four-state, scan flush, hold
area, flat timing and clock figures, flat timing with the fill, floorplan, the
abstract's antenna figures, the kit update's, the ECO measure's, the filled
extraction's, the hand-off manifest's, the spare stage's supply and reach checks',
the metal-only stage's pin check and the mask comparison's bad inputs), each seen to
fail on its bad input. The own checks also run at the metal-only level: equivalence
of its routed netlist with the patched RTL, flat timing with and without the fill,
hold area, scan flush and four-state simulation. The stricter antenna deck found no marker on the 1.1 layouts of either ECO
level (runs/partition_antennas.rst). CI routes both levels, runs the ECO with its
spare cells on them and runs the routed sign-off subset at all four levels and the
own checks, and the metal-only stage, its case and its routed subset with
`frozen`; it does not fill.

Open or not checked:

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
views to `build/handoff`, and `make signoff` rebuilds every level to GDS and runs
`signoff run` at all five levels and every own check (about an hour on 15 cores;
`SIGNOFF_FLAGS=--release` for a release). `make model` runs the protocol models (needs the `rumur` package),
`make vectors` regenerates the bench's vectors from the reference model, and `make
picture` draws the picture above from the frozen top's GDS.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its vectors |
| `model/` | the reference model, the vector generator and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, the ECO and the hand-off in OpenROAD Tcl |
| `eco/` | the kit update, and the pairing-status RTL and bench patches with the metal-only patch's gates |
| `tools/` | everything that names a tool: synthesis script, make includes, versions |
| `checks/` | the project's own checks and make signoff's step runner |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, release notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
