# Nsanjor-RRF

Nsanjor-RRF is the ring fitter of an aerogel RICH detector: events of hits and their
track seeds enter on AXI4-Stream, four identical fitting engines find Cherenkov rings
by a Hough vote and refit them with a weighted algebraic circle fit, and the top
returns one identified result an event, in event order. It is implemented in IHP
SG13G2 at 160 MHz as two levels: the partition `rrf_engine`, hardened once and placed
four times, under the top `rrf_top`, with 26 SRAMs of 256x32 in all.

![rrf_top placed](doc/layout.png)

**Status: not signed off.** The RTL, the testbench and both levels through placement
are complete at full size; clock trees, routing and the full sign-off run are open.

## Targets and measured results

Figures from commit `5e0e032` (RTL and flow as landed with it), runs named in the last column.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 160 MHz (6.25 ns) | placed WNS +0.148 ns (rrf_engine), +0.210 ns (rrf_top), ideal clocks, slow corner | `make ci-flow`, runs/runs.csv |
| workload throughput | at most 400 cycles a 40-hit event | 362 (one fit lane) | bench `test=workload`, runs/fit_lanes.rst |
| die | 3:2, at most 7 mm² | 3,012.0 x 2,007.2 um, 6.05 mm² | `make ci-flow` |
| starting utilization | 62% at both levels | 61.8% and 61.8% at floorplan | `make check-floorplan` |
| channels between partitions | at most 40 um | 39.84 um | `make check-floorplan` |
| partition cells | estimate 26,500 | 29,303 (synthesis, one fit lane) | `make synth-engine` |
| top cells | estimate 22,000 | 17,060 (synthesis) | `make synth-top` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 93.3%, 80.0% | `signoff --only mutants` |
| insertion delay, skew, SRAM lead | 5.1 ns, 3.0 ns, 0.7 ns, 0.7 to 0.8 ns | not yet measured (no clock tree) | |
| hold buffers | under 2% of cell area | not yet measured | |
| static IR drop | 1% a level | not yet measured | |

## What is closed and what is open

Closed: specification and interface (doc/), the design review table, the reference
model and its vectors, two Murphi models (`make model`), the RTL at full size, the
bench (ten runs, all passing in the sign-off runner), coverage and mutants at the
top, synthesis and placement of both levels on the designed floorplan within the
issue's 5% of the period.

Open: clock trees, routing, GDS, the full sign-off run at both levels, the project's
own clock, hold-area, flat-timing, scan-shift and four-state checks, equivalence in
CI, and the kit-update ECO. A first routed partition exists outside the landed flow
(slow-corner WNS +0.58 ns, hold +0.20 ns slow and +0.07 ns fast, register skew
0.09 ns, one SRAM clock lead at 0.696 ns against 0.70 to 0.80 ns); its stages are not
landed yet. The locked cell limits are twice the statement of work's estimates; this
is listed in `signoff/pending`. A known RTL fault, found by a bench case that has not landed yet: with a one-row pattern and events of one to three hits sent back to back, an engine can finish voting a new event before its peak scan of the previous event has cleared the banks, so later results carry stale counts and the block then stops returning results (peak finder assertion `scan_idle_at_votes_done`). The landed runs do not reach it. The bench's 16-row figure reads about 10% short
because its window ends on a group of four results (runs/fit_lanes.rst).

## Building and testing

The test command, which CI runs first:

    make test

It needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), Verilator, Yosys, OpenROAD, Python 3 and the tools listed in `tools/README.rst`
(synthesis, the placer and router, the simulator and the equivalence checker).
`make help` lists the other targets: `make ci-flow` synthesizes and places both
levels, `make early` runs the constraint checks on the placed levels,
`make check-floorplan` holds them to the floorplan and scan targets, `make model`
runs the protocol models (needs the `rumur` package), and `make vectors`
regenerates the bench's vectors from the reference model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its vectors |
| `model/` | the reference model, the vector generator and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages in OpenROAD Tcl |
| `tools/` | everything that names a tool: synthesis script, make include, versions |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
