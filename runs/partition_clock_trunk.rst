Partition clock trunk
=====================

Flat timing across both levels (the project's flat timing check, which reads the
routed netlists with parasitics extracted at maximum RC for the slow corner) put the
SRAM clock leads of the first routed build of the current RTL at 0.632 to 1.034 ns
against the specification's 0.70 to 0.80 ns. The top's tree had taken the four
partition clock pins as sinks among its registers, balanced against the latency of
the partition's view, and delivered them 121 ps apart (0.674 to 0.795 ns). The
latest pin, on ``u_engine2``, was driven over a long wire at a slew of 0.239 ns,
which slowed that partition's own tree by another 0.03 ns.

The partitions' clock pins now leave the top's tree while it is built and get a
trunk of their own: a root buffer midway between the two columns of pins (engines 0
and 1 at x = 1,179.8 um, engines 2 and 3 at x = 2,705.8 um), a buffer midway between
the two pins of each column, and an ``sg13g2_buf_4`` beside every pin, the cell that
the partition's own constraints drive its clock port with. The partition writes, with
its views, the mean latency of its registers from its clock pin under that driver
(``rrf_engine_clock.txt``, 1.331 ns at the slow corner). The trunk reaches the pins
after about 1.0 ns even from the tree's root, while the top's registers came at
1.40 ns, so the top's register tree now starts behind a chain of buffers beside the
root (eight or nine), which grows until the partitions' registers are no later than
the top's; the sizes of the chain's first two buffers, the trunk's tap and its root
and column sizes then bring the two means together. The repairs after the tree move
the top's registers, so the trunk is tuned again after them.

A partition's SRAM leads inside it were also too far apart (0.757 to 0.959 ns in
flat timing, 0.717 to 0.786 ns in the layout tool's figures). The hit store and
bank 2 hung on taps a millimetre away, and the sign-off extraction reads such long
clock branches up to 0.17 ns slower than the layout tool does, against 0.04 ns for
short ones. The tap search now charges 0.05 ns a millimetre of branch, tries up to
three buffers in a row and sizes each of them, and aims at 0.73 ns in the layout
tool's figures (0.62 ns at the top, whose leads grow after routing and read longer
again in flat timing).

Runs, flat timing at the slow corner unless marked (WHS is at the fast corner):

=====================================  ============  ============  =======  =======  =========
build                                  partition     SRAM leads,   WNS, ns  WHS, ns  insertion
                                       pins, ns      ns                              ns
=====================================  ============  ============  =======  =======  =========
top tree with partition pins as sinks  0.674-0.795   0.632-1.034   0.376    0.006    2.481
trunk, register delay chain            1.167-1.173   0.680-0.833   -0.009   0.027    2.752
trunk with repeaters every 300 um      1.897-1.941   0.630-1.036   0.215    -0.011   3.520
partitions aimed 0.15 ns early         1.231-1.242   0.673-0.778   -0.139   -0.055   2.942
no aim, top SRAMs at 0.69 ns           1.196-1.209   0.695-0.854   -0.000   0.023    2.777
partitions aimed 0.05 ns early         1.077-1.088   0.570-0.771   -0.103   -0.022   2.742
no aim, top SRAMs at 0.62 ns (last)    1.083-1.087   0.695-0.766   -0.000   0.027    2.655
=====================================  ============  ============  =======  =======  =========

In the last build the four partition pins arrive within 4 ps, each partition's leads
against its own registers are 0.719 to 0.749 ns, and the flat leads are 0.702 to
0.738 ns in the partitions and 0.695 to 0.766 ns at the top. The reorder SRAM's
0.695 ns is 5 ps under the window. Register skew over the whole block is 0.217 ns
and the insertion from the block's clock pin 2.655 ns.

Repeaters on the trunk's long wires did not help: the layout tool read them as
slower, so the delay chain grew to 13 buffers, insertion reached 3.5 ns and the
pins spread by 45 ps once legalized. An aim of the partitions ahead of the top's
mean, meant to cover the difference between the two extractions, moved the flat
result by more than it should in both directions, because the chain's length and
the repairs' shift of the top's registers change with it. The flow therefore aims
at no offset in its own figures. The figures after routing still follow the
extraction gap, which is the main weakness of this scheme: the aims are held in
the layout tool's figures, and the flat check is the only judge of the window.
