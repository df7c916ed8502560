Sign-off of both routed levels
==============================

Both levels were rebuilt from synthesis on the RTL of commit 79c7f34, with the pin
edge margin (``pin_edge_margin.rst``), the partition clock trunk
(``partition_clock_trunk.rst``) and timing repairs that keep the synthesized logic.
The full sign-off ran once at each level with ``--record``: the partition on the tree
of commit 0f9d048 with the flow's changes uncommitted, the top on commit ef273ca
(bench changes only) with the same changes. ``make ci-route`` from a clean build
folder gave the same layouts, figure for figure, in 6 min 15 s.

The partition fails on slack alone. Two endpoints miss setup at the slow corner, by
0.031 ns, on the configuration read path from ``config_address`` through the read
multiplexer of ``u_registers``. An ``sg13g2_nand4_1`` and an ``sg13g2_o21ai_1`` drive
27 and 36 fF there at slews of 0.53 and 0.62 ns. The layout tool's own extraction
reads the same path with 0.47 ns to spare, so its repairs never touched it. Every
other check passes, DRC and LVS included. The top passes every check but levels,
which fails because the partition's run says FAIL. Its DRC, which had 88 markers at
the partitions' pin edges, is clean.

=========================  ==============  ==============
figure                     rrf_engine      rrf_top
=========================  ==============  ==============
verdict                    FAIL (slack)    FAIL (levels)
setup slack, slow          -0.031 ns       +0.258 ns
hold slack, fast           +0.051 ns       +0.060 ns
clock latency (mean)       1.461 ns        2.371 ns
clock skew                 0.104 ns        0.098 ns
clock slew, typical        66 ps           65 ps
router violations          0               0
DRC markers                0               0 (was 88)
IR drop                    0.085%          0.224%
cell area                  556,845 um²     429,561 um²
power (workload)           44.1 mW         211.5 mW
wall time                  14 min 21 s     17 min 1 s
=========================  ==============  ==============

The top's clock figures count only its own registers. The routed netlists of both
levels are proved equal to the RTL by the project's equivalence check
(``make check-equivalence CHECK_STAGE=routed``, EQUIVALENT in 9 s and 3 s). Before
the repairs were held to the synthesized logic, the partition's check gave no answer
after 557 s. Flat timing across the levels gives setup -0.000 ns at the slow corner
inside the refit solver, hold +0.027 ns at the fast corner, insertion 2.655 ns,
register skew 0.217 ns and SRAM leads of 0.695 to 0.766 ns, where the reorder SRAM
is 5 ps under the window.

Still open: the partition's setup miss, which a sizing ECO on the routed partition
with the sign-off extraction's parasitics should close, and with it the top's levels
check. The partition's views would then change, so the top's trunk must be tuned
again and flat timing rerun. The report lines are in ``routed_signoff_reports.txt``.
The timing ECO of ``routed_timing_eco.rst`` has since closed the setup miss, and the
top's trunk and SRAM leads were measured again there.
Density was not checked by the DRC runs.
