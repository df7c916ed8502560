Timing ECO on the routed partition
==================================

The routed partition missed setup at the slow corner in sign-off on two endpoints,
``u_registers.config_read_data[11]`` by 0.031 ns and the multiply-accumulate's
``a_chunk[0]`` by 0.0003 ns. On both paths gates of the smallest drive
(``sg13g2_nand4_1``, ``sg13g2_o21ai_1``, ``sg13g2_a221oi_1``) drive 27 to 36 fF of
wire at slews of 0.53 to 0.72 ns. The layout tool's own extraction, which the flow's
repairs and reports use, read the configuration path with 0.19 ns to spare. Its
timer reads the path within 0.012 ns of sign-off once it is given sign-off's SPEF,
so the gap lies in the extraction. Two things make it up. ``setRC.tcl`` sets the cut
resistance to 2 ohms for the estimates, where the technology LEF and sign-off take
20 ohms, and sign-off scales the kit's nominal rules' capacitance by 1.12 for the
slow corner and 0.88 for the fast one. On the path the scale is worth about 0.24 ns
and the cut resistance about 0.03 ns. Neither the library's NAND4 nor its O21AI has
a larger size, so repair_timing, which kept the logic, found no move worth its area
and left the path as it was.

The reroute stage (``flow/route_eco.tcl``) now ends with rounds of timing edits on
parasitics extracted as sign-off extracts them. It takes the cut resistances from
the technology LEF, extracts with the kit's rules, scales the capacitance for each
corner and reads the result back into the timer. On every path under 0.1 ns, each
output slower than 0.4 ns then gets the next size of its cell or, where the library
has none, an ``sg13g2_buf_4`` beside it. Only the new and resized cells are legalized,
their nets lose their wires, and the router routes them again. The round is then
extracted afresh. Three rounds were allowed and the partition needed two, with 23
buffers and 6 larger cells. The stage took 8 s. At the top no path came under the
margin, so nothing was changed there.

The stage's extraction reads 0.04 to 0.05 ns more pessimistically than sign-off's,
so its margin of 0.1 ns stands for about 0.14 ns at sign-off.

=============================================  ===========  ===========
figure, slow corner unless marked              before       after
=============================================  ===========  ===========
sign-off setup slack (worst endpoint)          -0.031 ns    +0.144 ns
sign-off endpoints under 0                     2 of 9,334   0
sign-off ``config_read_data[11]``              -0.031 ns    +0.341 ns
sign-off ``a_chunk[0]``                        -0.0003 ns   +0.490 ns
sign-off hold slack, fast                      +0.051 ns    +0.051 ns
stage extraction, worst setup                  -0.079 ns    +0.102 ns
stage extraction, endpoints under 0.1 ns       11           0
layout tool extraction, worst setup            +0.184 ns    +0.240 ns
router violations                              0            0
=============================================  ===========  ===========

The stage's rounds (``reports/timing_eco.rpt``):

::

   round 1: setup -0.079 ns, hold 0.054 ns, 11 endpoints under 0.100 ns
   round 1: 6 cells resized, 54 nets changed
   round 2: setup 0.046 ns, hold 0.054 ns, 2 endpoints under 0.100 ns
   round 2: 0 cells resized, 8 nets changed
   round 3: setup 0.102 ns, hold 0.054 ns, 0 endpoints under 0.100 ns

The confirming run (``signoff run signoff/rrf_engine.toml --only
slack,routing,electrical,equiv``, 2 min) passed equiv, electrical and routing. Its
slack check failed only on the pending row of the old miss, which nothing fails
under any more:

::

   FAIL  slack        42 of 43 items passed, 53 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rrf_engine:slack:setup/func/slow_1p08V_125C: remove the row
   figures: wire_length_um=1.7068e+06 period_ns=6.25 setup_slack_ns=0.14439 hold_slack_ns=0.051266

The worst path is now the ``result_ready`` input into ``u_link_tx`` (+0.144 ns), where
an ``sg13g2_nand3_1`` drives 82 fF at a slew of 1.15 ns. The stage read it above its
margin and left it. The flow's final report still times the layout with the layout
tool's own extraction, so its figures stay about 0.1 to 0.2 ns better than
sign-off's. The 0.04 ns between the stage's extraction and sign-off's was measured
on this partition only.

Top SRAM clock lead
-------------------

The flat timing check measures each SRAM's lead against the registers at its own
pins, and the clock tree stage aims each lead against the mean of all the top's
registers. With the aim at 0.62 ns the check read the top's six SRAMs at 0.626 to
0.668 ns, 0.02 to 0.04 ns more than the stage's own figures. The aim is now
0.72 ns, and the stage's figures are 0.695 to 0.724 ns.

With the new aim the top's register tree starts later behind its delay chain, and
the routed partitions' registers came 0.078 to 0.118 ns after the top's mean (0.036
to 0.041 ns before). Flat timing holds the top's output ports against the mean of
all registers, most of them in the partitions, and read hold at the fast corner
0.001 ns short at ``m_result_tdata[21]`` in both modes. The top's own sign-off,
which counts only the top's registers, did not see it. The top's hold repair now
aims at 0.08 ns instead of 0.05 ns, which cost 147 um² of cells. The partitions'
registers then came 0.057 to 0.079 ns after the top's mean.

================================  ===========  ===========  =================
flat timing                       aim 0.62 ns  aim 0.72 ns  aim 0.72 ns,
                                                            top hold 0.08 ns
================================  ===========  ===========  =================
``u_hit_buffer`` leads (4 SRAMs)  0.665-0.668  0.764-0.779  0.745-0.761
``u_reorder`` lead                0.626        0.738        0.740
``u_seed_buffer`` lead            0.649        0.731        0.731
partitions' SRAM leads (20)       0.733-0.762  0.733-0.762  0.733-0.762
setup, slow                       -0.000 ns    +0.181 ns    +0.121 ns
hold, fast                        +0.027 ns    -0.001 ns    +0.034 ns
insertion, slow                   2.655 ns     2.833 ns     2.760 ns
register skew, slow               0.217 ns     0.308 ns     0.179 ns
================================  ===========  ===========  =================

The first column is the layout before the partition's ECO, on the flat check that
measures against the registers at each SRAM's pins. Every lead is now in the
specification's window of 0.70 to 0.80 ns, and every judged item of the check
passes. The setup slack comes from the partition's ECO, which also mended the refit
solver path that flat timing had shown at -0.000 ns. The worst flat setup path now
runs from ``u_result_slice0.skid_valid`` into ``u_engine0/u_link_tx``, and the worst
flat hold is on the ``s_hit_tdata`` inputs into ``u_hit_buffer``. The check's only
failures are the two rows of ``signoff/pending`` that no longer cover a miss.

Sign-off
--------

Both levels were then signed off in full with ``--record``, the partition first.
The partition's first run failed only on the ``signoff/pending`` row of its old
setup miss. Once that row was gone it was run again and passed. The top's run came
between the two, so its levels check still read the partition's FAIL. The top was
then run again in full with ``--record`` (21:33 to 21:51) and passed. The report lines are in
``routed_signoff_reports.txt``.

=========================  ==================  ==================
figure                     rrf_engine          rrf_top
=========================  ==================  ==================
verdict                    PASS                PASS
setup slack, slow          +0.144 ns           +0.239 ns
hold slack, fast           +0.051 ns           +0.049 ns
cell area                  557,200 um²         428,930 um²
router violations          0                   0
DRC markers                0                   0
wall time                  13 min 39 s         about 18 min
=========================  ==================  ==================

The top's figures are those of its final run. Its hold at the fast
corner fell from +0.060 to +0.049 ns, on the ``s_hit_tdata`` inputs into
``u_hit_buffer``. Density was not checked by the DRC runs.
