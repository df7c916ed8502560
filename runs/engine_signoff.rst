Partition sign-off after the first route
========================================

The partition was taken through clock tree, global and detailed route, fill, GDS
and its three timing views, and ``signoff run signoff/rrf_engine.toml`` ran in full
on it (18 minutes on 8 cores). The verdict was FAIL. Every layout check passed:
routing (no router violation), antennas, grid, IR drop (0.11%), placement, macros,
DRC and LVS, parasitics, slack at every corner and electrical limits.

::

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]]: test_mode
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 180.4 ps (at most 150),
                      g_bank[2].u_bank.u_memory.read_data[30]$_DFF_P_/CLK; 8 of 4560 pins over
   FAIL  gatesim      0 of 20 items passed: BENCH FAIL: core reset: s_hit_tready 1,
                      s_seed_tready 1, m_result_tvalid 1 (from a random start, synthesized and final netlists alike)
   ERROR record       runs/signoff.csv has no row for rrf_engine

=========================  ==========
figure                     value
=========================  ==========
setup slack, slow          0.184 ns
hold slack, fast           0.051 ns
register latency, slow     1.236 ns
clock skew                 0.206 ns
cell area                  554,722 um²
utilization                64.3%
wire length                1.58 m
power (workload)           43.8 mW
=========================  ==========

The clock slew fault lies in the tree: the leaf of the bank 2 read registers drove
its sinks at 180 ps at the typical corner. The tree is now built with a sink slew
bound of 0.15 ns at the slow corner. The other three faults are outside the layout:
``test_mode`` has no reader in the partition's RTL, the gate-level runs fail the
testbench's reset check in the first cycles at the top level, and the record needs
a run with ``--record``.

Before this run, the first detailed route left 21 shorts between Metal2 and Metal4
pins and the grid at the partition's north edge. The via stacks from the TopMetal1
straps down to the edge rail have landing pads on Metal2 to Metal4, and the pin
placer had put pins under them. The pin stage now keeps 2 um clear of every strap
pair, and the route closes with no violation.

Second run
----------

The layout was rebuilt with the slew bound, the pins moved east of the top's hit
buffer SRAMs and the hit store 100 um below the pin edge, and the full sign-off ran
again (21 minutes). The clock check now passes, at 67 ps of clock slew, and every
layout check still passes. The verdict stays FAIL on structure, gatesim and record,
as before.

=========================  ===========  ===========
figure                     first run    second run
=========================  ===========  ===========
setup slack, slow          0.184 ns     0.223 ns
hold slack, fast           0.051 ns     0.062 ns
register latency, slow     1.236 ns     1.379 ns
clock skew                 0.206 ns     0.169 ns
clock slew, typical        180 ps       67 ps
cell area                  554,722 um²  555,992 um²
IR drop                    0.110%       0.106%
router and DRC markers     0            0
=========================  ===========  ===========

The gate-level failure comes from one random start state (``seed3``), in which the
top's stream outputs read 1 at 3.125 ns while the core reset is held, with the
synthesized and the routed partition alike. The layout does not enter into it.
