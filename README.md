# Nsanjor-RRF

Nsanjor-RRF is the ring fitter of an aerogel RICH detector: events of hits and their track seeds
enter on AXI4-Stream, four identical fitting engines find Cherenkov rings by a Hough vote and
refit them with a weighted algebraic circle fit, and the top returns one identified result an
event, in event order. It is implemented in IHP SG13G2 at 160 MHz as two levels: the partition
`rrf_engine`, hardened once and placed four times, under the top `rrf_top`, with 26 SRAMs of
256x32 in all. A kit-update ECO then brings both levels onto the updated standard-cell kit (no
x1 inverter, buffer, NAND2 or NOR2, no delay cell, Metal1 to Metal5 capacitance raised 12%),
with spare cells for later metal-only fixes and metal and active fill that meets the kit's
density rules. A metal-only ECO of the top on those spare cells adds two pairing status bits
(revision 2). A low-power derivative, `rrf_engine_lp` under `rrf_top_lp`, carries revision 2
with the enable registers' clocks gated, built afresh on the updated kit as a drop-in for
release 1.2 (same pins, outline and macro places). A compact derivative, `rrf_engine_compact`
under `rrf_top_compact`, carries the same function and gating on a 5.398 mm² die, 11.2% under
the released one; it starts above the mission's 62% utilization, at 69.6% in the partition.

<img src="doc/layout.png" width="450" alt="rrf_top, frozen design, merged GDS from make signoff of commit fd05485, signal metals">

*`rrf_top`, frozen design, merged GDS from `make signoff` of commit `fd05485`, signal metals*

**Status: release 1.4 at commit `a09f79b`.** One `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of that commit rebuilt every level to GDS, gave `SIGNOFF PASS` at the seven released
levels, whose DEFs and netlists are release 1.3's byte for byte, and ran every own check, each
passing (runs/release_signoff.rst). **The compact derivative is not signed off:** both of its
levels end `SIGNOFF FAIL` under `--release` (the top's run came after the release run, in the
same clone, since the step runner did not start it behind the failing partition; it now does),
and each failed item is in signoff/pending. The kit's global Metal2 and Metal3 density after fill stays under 35% (30.9% and 34.2% in the
partition) after five attempts, the die aim at 64.9% utilization included (Metal2 33.9% on a
die of about 5.75 mm²) and Metal2 drawn into the power grid (which took sites from the
cells or upright Metal2 from routing), so the aim of 5.40 mm² and the density rule are not met together in
this flow (runs/area_recovery.rst, Density); the top's LVS and levels checks and the SRAM pin
grid markers follow the partition. Releases 1.3, 1.2, 1.1 and 1.0 are commits `64eaf06`,
`694bd80`, `d78f136` and `fd05485`. CI, which builds three chains on a pool of the machine's
cores, passed on clean clones of `8ed4219` and `d0eb538` (documents only after it) in 3,150 s
and 3,407 s (52 and 57 minutes, under the plan's 60 and over its aim of 30); the same steps
took 4,841 s on `49db625` on an earlier machine. The
full results, open items and pictures are in doc/results.rst, each release's changes in
doc/release_notes.rst.

## Targets and measured results

All figures are from the release 1.4 run above (the compact top's sign-off run after it, in the
same clone). The first four sets' figures equal release 1.3's, and every target is met there;
the compact derivative misses the density rule. Timing is setup (slow corner) / hold (fast
corner) in ns, without the fill except in its own row.

| target | limit | frozen design | kit-update ECO | metal-only ECO (rev. 2) | low-power derivative (rev. 2) | compact derivative (rev. 2, not signed off) |
|---|---|---|---|---|---|---|
| core clock, partition | 160 MHz | +0.347 / +0.081 | +0.097 / +0.068 | the ECO's partition | +0.265 / +0.048 | +0.427 / +0.047 |
| core clock, top | 160 MHz | +0.502 / +0.069 | +0.437 / +0.086 (shift) | +0.331 / +0.086 (shift) | +0.176 / +0.050 | +0.350 / +0.048 |
| flat timing, whole block | no negative slack | +0.371 / +0.056 | +0.097 / +0.024 | +0.097 / +0.024 | +0.181 / +0.039 | +0.244 / +0.018 |
| flat timing, fill grounded | no negative slack | — | +0.027 / +0.015 | +0.027 / +0.015 | +0.046 / +0.032 | +0.142 / +0.003 |
| transition on data nets | 0.625 ns | no pin over | no pin over | no pin over | no pin over | no pin over |
| cycles a 40-hit event | at most 400 | 369 | same RTL | 369 | 369 | 369 |
| die | 3:2, at most 7 mm² | 6.080 mm², 1.49:1 | unchanged | unchanged | unchanged | 5.398 mm², 1.50:1 (goal 5.40 mm²) |
| starting utilization, partition / top | 62% | 61.7% / 61.5% | — | — | released outline, 65.6% / 67.6% after placement | 69.6% / 64.1% (its own), 72.6% / 68.8% after placement |
| cells, partition / top | ceilings 53,000 / 44,000 | 29,541 / 17,126 | same netlist, swapped | the ECO's | 24,818 / 13,591 | 24,818 / 13,881 |
| insertion delay, from the pin / in a partition | 5.1 / 3.0 ns | 2.755 / 1.526 ns | 2.900 / 1.624 ns | 2.901 / 1.624 ns | 2.752 / 1.722 ns | 3.027 / 1.776 ns (3.119 / 1.807 ns with the fill) |
| register skew | 0.7 ns | 0.277 ns | 0.386 ns | 0.386 ns | 0.265 ns | 0.366 ns (0.430 ns with the fill) |
| SRAM clock lead | 0.7 to 0.8 ns | 0.710 to 0.787 ns | 0.704 to 0.766 ns | the ECO's | 0.748 to 0.788 ns | 0.712 to 0.738 ns (0.717 to 0.755 ns with the fill) |
| hold cells, block | under 2% of cell area | 0.134% | 0.220% | 0.220% | 0.490% | 0.207% (partition 0.116%, top 0.688%) |
| static IR drop, partition / top | 1% at each level | 0.111% / 0.196% | 0.163% / 0.202% | — / 0.202% | 0.152% / 0.133% | 0.100% / 0.149% |
| DRC, LVS | clean | clean | clean, density included | clean, density included | clean, density included | open: Metal2 and Metal3 density at both levels; at the top the SRAM Metal1 pin grid, the LVS of the partition and the levels check follow the partition |
| thinnest density after fill | the kit's limits | no fill | Metal2 35.9% | Metal2 35.9% | Metal2 36.1% | Metal2 30.9%, under 35% (open) |
| spare cells, partition / top | 1 to 2% of cell area | — | 1.51% / 1.54% | 22 of 512 used | 1.53% / 1.51% | 1.53% / 1.52% |
| cells kept, partition / top | 90% | — | 99.85% / 99.92% | every cell | — | — |
| banned instances | none | — | none | none | none | none |
| masks changed | metal and via only | — | — | Metal1 to Metal5, Via1 to Via4 | — | — |
| workload power, partition / block | 36.0 / 173.7 mW (derivative) | 44.3 / 212.1 mW | 45.4 / 217.2 mW | — / 217.2 mW | 32.2 / 155.4 mW | 32.7 / 158.2 mW |
| clock gating checks | no negative slack | — | — | — | +0.773 / +0.134 | +0.795 / +0.144 |
| coverage of the top, lines / branches | 90% | 99.6% / 98.9% | same RTL | 99.6% / 98.9% | 99.6% / 98.9% | 99.6% / 98.9% |
| mutants of the top, all / control | 85% / 70% | 93.3% / 85.0% | same RTL | 93.3% / 85.0% | 93.3% / 85.0% | 93.3% / 85.0% |

## Open items

- the compact derivative's Metal2 and Metal3 density after fill is under the kit's 35% at both levels after five attempts, so its levels are not signed off
- the compact top's LVS of the partition, its levels check and 10,240 SRAM Metal1 pin markers follow the partition's failing sign-off
- CI takes 3,150 to 3,407 s on clean clones of `8ed4219` and `d0eb538`, over the plan's aim of 30 minutes, and took 4,841 s on `49db625` on an earlier machine, over its bound of 60: the three chains' 8-thread layout stages run one at a time, since two do not fit in the 15 threads, and the test's sign-off runs and the compact chain hold the pool for its first 14 minutes (doc/results.rst)
- the compact top's global route still has 22 gcell edges over capacity at the channel mouths, as release 1.3's top had; the router clears them
- the compact partition's detailed route started with 3 gcell edges one track over capacity, beside the bank corridor
- the low-power derivative's top keeps its 1.929% of hold cells; the cause and its fix are in the compact top (runs/area_recovery.rst)
- the derivative's top leaves its configuration path ungated (about 7.5 mW) and loses 1.2 mW on busy slices
- the low-power top's seed buffer SRAM lead is 0.798 ns with the fill
- the gating report of each level alone covers the functional mode only
- the top's synthesis times `test_mode` for the derivative alone
- sign-off times no fill, and the own measure bounds it as grounded metal at four shares
- the pairing bits show only the net difference at a stop, and no drawn mutant fell in their logic
- the metal-only level's bench runs the overflow and short-event cases in one run
- the ECO's lower SRAM lead aim leaves the partition +0.068 ns of hold at its SRAM inputs (+0.093 ns in 1.0)
- nine surviving mutants are argued unobservable and have no killing test
- sign-off's `rtl` comparison of the partition rests 99 of 14,532 points on random cycles
- the 16-row bench reads 446 cycles an event against the specification's 453
- the layout tool's estimates before routing read signal nets 10 to 14% light
- the ECO's changed-instance lists are written by `make eco-changes`, not committed
- the functional-mode `scan_in` crossing is not verified by sign-off, and `penable` is unread

## Building and testing

The test command, which CI runs first:

    make test

It needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Verilator, Yosys, OpenROAD, KLayout, Python 3, Tcl and the tools listed in `tools/README.rst`
(synthesis, the placer and router, the simulator and the equivalence checker), which also gives
the tool that runs each step; `make check-tools` lists any that are missing. `make signoff`
rebuilds every level to GDS and runs `signoff run` at all nine levels and every own check
(`SIGNOFF_FLAGS=--release` for a release); every layout runs at its pinned thread count, and the
tool runs wait for their threads in a pool of the machine's cores (flow/cores.sh). `make handoff` writes
every set's views to `build/handoff` (doc/integration.rst). `make help` lists the main targets,
and doc/results.rst the others and the repository's folders.
