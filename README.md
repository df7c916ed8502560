# Nsanjor-RRF

Nsanjor-RRF is the ring fitter of an aerogel RICH detector: events of hits and their
track seeds enter on AXI4-Stream, four identical fitting engines find Cherenkov rings
by a Hough vote and refit them with a weighted algebraic circle fit, and the top
returns one identified result an event, in event order. It is implemented in IHP
SG13G2 at 160 MHz as two levels: the partition `rrf_engine`, hardened once and placed
four times, under the top `rrf_top`, with 26 SRAMs of 256x32 in all.

![rrf_top routed, merged GDS of commit 5662eca, signal metals](doc/layout.png)

**Status: SIGNOFF PASS at both levels** (`rrf_engine` and `rrf_top`, full runs of
`signoff run` in both modes on the layouts of commit `5662eca`). The kit-update ECO
has not started.

**RTL freeze** at commit `79c7f34` (runs/rtl_freeze.rst). The outline that 62%
utilization gives from the frozen RTL's synthesis: partition 1,486.08 x 840.42 um
(1.249 mm²), top and die 3,012.00 x 2,018.52 um (6.080 mm², 1.49:1). Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and measured results

Sign-off figures are from the full `signoff run --record` of each level on the
layouts built from commit `5662eca` (RTL of `79c7f34`; partition run 21:15, top run
21:33 on 2026-12-24; runs/routed_timing_eco.rst, runs/signoff.csv). Figures of the
own checks (`make check-*`) are from CI's clean build of the same commit. Setup and
clocks at the slow corner, hold at the fast one.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition | 160 MHz (6.25 ns) | setup +0.144 ns, hold +0.051 ns | sign-off, `slack` |
| core clock, top | 160 MHz (6.25 ns) | setup +0.239 ns, hold +0.049 ns | sign-off, `slack` |
| flat timing, whole block | no negative slack | setup +0.121 ns, hold +0.034 ns | `make check-flat-timing` |
| workload throughput | at most 400 cycles a 40-hit event | 361 (one fit lane) | bench `test=workload` |
| die | 3:2, at most 7 mm² | 3,012.00 x 2,018.52 um, 6.08 mm², 1.49:1 | sign-off figures |
| starting utilization | 62% at both levels | 61.7% (partition), 61.5% (top) at floorplan | runs/rtl_freeze.rst |
| channels between partitions | at most 40 um | 39.84 um | `make check-hold-area` (floorplan items) |
| partition cells | estimate 26,500 | 29,550 (synthesis, one fit lane) | sign-off, `size` |
| top cells | estimate 22,000 | 17,050 (synthesis) | sign-off, `size` |
| insertion delay | 5.1 ns from the clock pin, 3.0 ns in a partition | 2.760 ns flat, 1.57 ns in a partition | `make check-flat-timing` |
| register skew, whole block | 0.7 ns | 0.179 ns flat | `make check-flat-timing` |
| SRAM clock lead | 0.7 to 0.8 ns | 0.731 to 0.762 ns, all 26 SRAMs | `make check-flat-timing` |
| hold cells | under 2% of cell area | 0.03% over the block (partition 0%, top 0.18%) | `make check-hold-area` |
| static IR drop | 1% a level | 0.085% (partition), 0.190% (top) | sign-off, `ir` |
| DRC, LVS | clean | clean at both levels | sign-off, `drc`, `lvs` |
| coverage | 90% lines and branches | top 99.6% and 98.9%, partition 99.4% and 98.6% | `make test` |
| mutants | 85% of all, 70% of control | 93.3%, 85.0% | `make test` |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the design review,
the reference model and its vectors, two Murphi models (`make model`), the RTL at full
size (frozen), the bench (twelve runs at both levels, RTL and gate level), coverage
and mutants, scan insertion and stitching, clock trees, routing, a timing ECO on the
routed partition, GDS of both levels with the partition merged into the top, full
sign-off of both levels, and the project's own checks (equivalence of both routed
levels with the RTL, four-state, scan flush, hold area, flat timing and clock
figures), each seen to fail on its bad input. CI routes both levels and runs the
routed sign-off subset and the own checks.

Open or not checked:

- the locked cell limits are twice the statement of work's estimates, listed in
  `signoff/pending` (the project holds itself to the estimates; the partition is 11%
  over its own);
- the kit-update ECO has not started;
- the layout flow's own final report times with the layout tool's extraction, which
  reads 0.1 to 0.2 ns better than sign-off's; only the ECO stage extracts as sign-off
  does;
- the DRC runs do not check density, and the stricter antenna deck for the
  partition's abstract edges has not been run;
- five surviving mutants are argued unobservable at the ports in
  doc/verification.rst, and the bench's 16-row figure reads about 10% short because
  its measuring window ends on a group of four results (runs/fit_lanes.rst).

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
`CHECK_STAGE=routed` on the routed layouts), and `make signoff` rebuilds both levels
to GDS and runs `signoff run` at both levels and every own check (about 45 minutes).
`make model` runs the protocol models (needs the `rumur` package), `make vectors`
regenerates the bench's vectors from the reference model, and `make picture` draws
the picture above from the top's GDS.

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
