Low-power derivative
====================

Estimate
--------

The saving from gating the enable registers was estimated before any layout. The
inputs come from the release 1.2 build at commit 694bd80: the final netlists of the
kit-update ECO levels (``rrf_engine_eco`` and ``rrf_top_eco``), and sign-off's
workload activity, typical-corner instance power and extracted parasitics for the
same levels. ``make low-power-estimate`` runs the estimate. The release build's
paths are make variables (``RELEASE_FLOW``, ``RELEASE_SIGNOFF`` and ``RELEASE_KIT``),
and by default they point to this checkout's own build. The run takes under a minute
on one thread, and its summary is committed as ``runs/low_power_estimate.txt``.

``flow/gating_registers.py`` reads the netlist and the cells' Liberty functions. It
follows each register's D input back through up to three logic levels, passing
through buffers and inverters. It then looks for a net, or an OR of up to three nets,
whose off state makes D equal to Q. Registers that hold on the same net with the same
polarity form one group, even where the group is wider than the fanout limit. A
register whose clock passes through a clock gate is counted as gated. A register on
neither clock is a spare, and it is left out. The enable duty is the share of time
that the enable is on in the activity. For an OR of several nets, the nets are taken
as independent.

``flow/gating_estimate.tcl`` runs in OpenSTA with the same netlist, parasitics and
activity that sign-off used. To find each register's clock-pin internal power, the
script stops that register's clock in the activity and subtracts the result from its
power with the clock running. It then places one probe ``sg13g2_slgcp_1`` in the
netlist for every group. The probe is clocked every cycle, and it passes the clock
at the group's duty. Where the group has more than eight registers, one
``sg13g2_buf_2`` (the tree's usual leaf buffer) is placed behind the gate for every
eight of them. The load on each probe net is the mean leaf load per sink, which is
4.7 fF in the partition and 4.6 fF at the top. A group's saving is made up as
follows:

- its registers' clock-pin power times (1 - duty);
- the free-running tree's leaf cost per sink (1.24 uW in the partition and 1.71 uW at
  the top) for each register that leaves the tree, less one for the gate;
- the power of the feedback cells, which the gate removes;
- less the gate's own power and that of the buffers behind it.

Registers by class at the ECO levels:

==========  =====================  ==================  ==================
level       class                  registers           power, mW
==========  =====================  ==================  ==================
partition   behind the own gates   1,417               0.57
partition   enable, ungated        2,274               14.04
partition   no enable              869                 6.14
top         enable, ungated        3,598               21.76
top         no enable              467                 2.93
==========  =====================  ==================  ==================

These counts differ a little from the plan's figures, which were taken at the frozen
level. In the partition, 2,261 of the 2,262 registers that synthesis mapped as enable
registers are found, together with 13 counter and in-flight bits whose D returns Q
when their carry is off. The one that is not found (``u_divider.busy``) has no hold within
the three logic levels searched. The plan counts 883 registers with no enable, and the
netlist's names give 881. The partition's clock tree (every cell on the clock network,
the three own gates included) takes 8.22 mW at the ECO level. The frozen level's
7.9 mW is the same tree before the kit update.

Groups by width (partition, then top):

=======  ======  =========  ============  ===================  ======  =========  ============  ===================
width    groups  registers  now, mW       saving, mW           groups  registers  now, mW       saving, mW
=======  ======  =========  ============  ===================  ======  =========  ============  ===================
1        182     182        1.17          0.32                 149     149        0.93          0.39
2-3      14      32         0.22          0.13                 27      58         0.38          0.35
4-7      14      73         0.50          0.26                 16      83         0.51          0.49
8-15     9       82         0.51          0.41                 25      246        1.59          1.89
16-31    15      339        2.04          1.96                 40      708        4.70          5.16
32-63    25      1,000      5.96          6.41                 28      1,055      6.18          6.45
64+      7       566        3.64          3.42                 20      1,299      7.46          3.79
=======  ======  =========  ============  ===================  ======  =========  ============  ===================

The chosen minimum group width is 8. The estimate gives ``groups 56 at width 8`` for
the partition and ``groups 113 at width 8`` for the top
(``build/flow/low_power_estimate/<level>/groups.txt``).

The plan's rule that a gate on fewer than about eight flip-flops costs more than it
saves is true only for groups that are enabled most of the time. The gate's clock
pin costs about 2.4 uW every cycle, and one register's clock pin costs 5.9 uW. At the
partition's mean duty of 0.13, a model group saves 2.2 uW on one register and 45.7 uW
on eight. The break-even width rises with duty, to 2 at a duty of 0.5, 3 at 0.75 and
7 at 0.9. The top's model gives 2, 3 and 5 at the same duties. The groups narrower
than eight save 0.70 mW in the partition and 1.23 mW at the top, and 63 of those 402
groups lose. Width 8 was chosen because synthesis splits every enable into gates of
about the minimum width. The trial synthesis of the partition built 436 gates for
3,134 registers at width 8 and 701 gates for 3,169 registers at width 4. A model group
saves the most per register at eight registers, the widest group that one gate still
drives directly, at the mean duty of both levels. The generator takes the width from
this criterion. The count of groups is a lower bound for synthesis, which also gates
the enable registers behind the design's own gates (149 of the 436 trial gates).

Predicted workload power:

==========  ===============  =========  ===========
level       ECO level, mW    aim, mW    estimate, mW
==========  ===============  =========  ===========
partition   45.4             36.0       33.2
block       217.2            173.7      151.1
==========  ===============  =========  ===========

The block is four partitions and the top's own cells. The top's own cells are
predicted to fall from 35.4 mW to 18.2 mW. The partition's gates and the buffers
behind them add 0.56 mW. The free-running tree keeps its upper levels (2.45 mW) and
the leaves that still feed free registers, SRAMs and gates, which is about 5.8 mW of
the present 8.2 mW. At the top, about 4.6 mW of the present 10.1 mW stays on the
free-running tree, and the new gates add 2.0 mW.

Two things limit the saving. First, the clock pins of registers with no enable stay
as they are, and so do the SRAMs (12.1 mW a partition). Second, a quarter of the top's
enable registers (the dispatch and result slices) load in 99% of cycles. Their groups
save almost nothing, and six of the top's groups of eight or more lose up to
5 uW each. The registers that stay
ungated for lack of an enable are listed by module below. The full lists, with each
register's power, are written to ``free_registers.tsv`` for each level.

=========  ==========================================================  =========  =========
level      where                                                       registers  power, mW
=========  ==========================================================  =========  =========
partition  refit unit (multiplier chunks, products, squares)           511        3.57
partition  accumulator banks, 68 each                                  272        1.96
partition  vote generator                                              44         0.32
partition  hit store                                                   37         0.25
partition  peak finder                                                 5          0.05
top        engine configuration fan-out and returned read data         200        1.35
top        hit buffer                                                  142        0.81
top        reorder buffer                                              44         0.29
top        seed buffer                                                 43         0.27
top        synchronizers, resets and single flags                      38         0.21
=========  ==========================================================  =========  =========

The estimate leaves several things out:

- The enable logic that the gates need, and its timing at the gate's earlier clock
  pin, are not counted.
- Hold buffers and the placement of the gates are not counted.
- Synthesis builds more, smaller gates than one per group. Each extra gate adds about
  2.4 uW for its clock pin.
- Gating inside the design's own gates, where 975 partition registers also have an
  enable, is not counted.
- The upper tree is taken to stay the same size.
- The activity of a newly synthesized netlist is taken to be the release netlist's.
- For an OR enable, the nets are taken as independent.
- All figures are at the typical corner, with the SRAMs' typical model, so they are
  estimates.

Sign-off's power figure at both derivative levels is the measure.

``make low-power-estimate-case`` gives the structure step an activity file that names
no clock (``tests/cases/low_power_no_clock_activity.tcl``, on a one-register netlist).
The step must stop with its own message::

   PASS case low_power_no_clock_activity: FAIL gating_registers: the activity names no clock 'clk'

With a clock line added to that activity file, the step finds the register's enable
at a duty of 0.25 and passes.
