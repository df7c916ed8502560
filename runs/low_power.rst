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

Measured
--------

Sign-off's workload power of the derivative is compared here with that of the
kit-update ECO levels (release 1.2 run), at the typical corner and on the same bench
and workload. The derivative's figures come from the full sign-off runs of
``rrf_engine_lp`` and ``rrf_top_lp`` in the release 1.3 run (``make signoff
SIGNOFF_FLAGS=--release`` of a clean clone of commit ``64eaf06``), whose layouts are
byte for byte those of the development run that the record was first written from. The top's run counts each
partition with the 32.15 mW of the partition's own run, which gives the block's
figure. ``make low-power-record`` writes the summary, which is committed as
``runs/low_power_measured.txt`` and names each run with the hash of its layout. The
four sign-off folders are make variables (``RECORD_ENGINE_ECO``, ``RECORD_TOP_ECO``,
``RECORD_ENGINE_LP`` and ``RECORD_TOP_LP``, by default ``build/signoff/<level>``), and
the run takes about 40 seconds on one thread.

``flow/power_record.py`` reads each level's instance power together with the netlist
of the same layout. It stops if the two differ in one instance name or cell, or if
the report's total is not the sum of the instances (at the top, with or without the
partitions' own runs). Registers are the sequential cells that a clock port reaches.
They are split by the clock gate nearest above them in the netlist, and the ungated
ones by whether ``flow/gating_registers.py`` finds an enable, as in the estimate. The
clock tree is every buffer, inverter and clock gate that a clock reaches. The
design's own gates, the inferred gates (``clockgate$_N``) and their clones
(``clockgate$_N_cloneM``) are given separately. SRAMs are the 256x32 macros. Other
logic is the rest, including the repair and hold buffers. A unit is the first part of
an instance name. A clock cell with a flat name goes to the unit that holds all of
its sinks, or else to the shared tree.

=================  ========  =========  ============  ============  ======
level              ECO, mW   aim, mW    estimate, mW  measured, mW  change
=================  ========  =========  ============  ============  ======
partition          45.44     36.0       33.2          32.15         -29.2%
top's own cells    35.44                18.2          26.77         -24.5%
block              217.20    173.7      151.1         155.38        -28.5%
=================  ========  =========  ============  ============  ======

Both aims are met. The block is four partitions and the top's own cells. By class:

=======================================  ==========  ==========  ==========  ==========
class, mW                                partition   partition   top's own   top's own
                                         ECO         derivative  ECO         derivative
=======================================  ==========  ==========  ==========  ==========
registers behind the design's own gates  0.57        0.56
registers behind inferred gates                      2.54                    5.06
enable registers, ungated                14.04       0.73        21.76       8.46
registers with no enable                 6.14        6.11        2.93        2.93
clock tree, free-running buffers         8.08        4.72        10.05       6.98
clock tree, buffers behind gates         0.13        0.64                    1.42
clock tree, the design's own gates       0.01        0.01
clock tree, inferred gates                           0.94                    1.15
clock tree, inferred gate clones                     0.06                    0.03
SRAMs                                    12.14       12.14       0.09        0.09
other logic                              4.33        3.72        0.61        0.64
total                                    45.44       32.15       35.44       26.77
=======================================  ==========  ==========  ==========  ==========

By unit, with the clock cells that feed one unit alone counted in that unit:

===============================  ========  ==========  ========
partition unit                   ECO, mW   derivative  change
===============================  ========  ==========  ========
``u_refit``                      16.27     9.89        -6.38
accumulator banks (four)         15.85     15.55       -0.30
``u_peak_finder``                3.65      1.07        -2.58
shared clock tree                3.46      2.41        -1.05
``u_link_rx``                    1.85      0.26        -1.59
``u_vote_generator``             1.59      0.89        -0.70
own module and repair buffers    1.33      1.09        -0.24
``u_hit_store``                  0.96      0.89        -0.07
``u_link_tx``                    0.46      0.07        -0.39
``u_registers``                  0.03      0.04        +0.01
===============================  ========  ==========  ========

===============================  ========  ==========  ========
top unit                         ECO, mW   derivative  change
===============================  ========  ==========  ========
``u_config_registers``           6.97      7.27        +0.30
shared clock tree                4.65      3.38        -1.27
``u_hit_buffer``                 4.49      1.89        -2.61
dispatch slices (four)           3.71      4.07        +0.36
result slices (four)             3.62      4.48        +0.85
``u_mass_id``                    3.02      0.57        -2.45
``u_seed_buffer``                2.04      0.83        -1.22
own module and repair buffers    2.03      2.21        +0.18
``u_descriptor_fifo``            1.43      0.22        -1.21
``u_reorder``                    1.22      0.83        -0.39
``u_result_out``                 1.07      0.11        -0.96
``u_dispatch``                   0.53      0.21        -0.32
APB bridge and crossing          0.51      0.57        +0.07
flags and reset synchronizers    0.15      0.15        0.00
===============================  ========  ==========  ========

Synthesis inferred 287 gates in the partition and 317 at the top. The gate-cloning
stage split those whose registers spread past 200 um, which gave 23 clones in the
partition and 14 at the top. No gate drives more than eight registers, and every
register keeps its name from the ECO level to the derivative. The widths below
count the registers that each gate drives directly, after cloning:

=====  ===============  ===============  ===============  ===============
width  partition gates  partition        top gates        top
       and clones       registers        and clones       registers
=====  ===============  ===============  ===============  ===============
1      1 + 4            5                1 + 2            3
2      0 + 5            10               0 + 6            12
3      8                24               5                15
4      8 + 14           88               19 + 6           100
5      2                10               19               95
6      14               84               14               84
7      90               630              130              910
8      164              1,312            129              1,032
all    287 + 23         2,163            317 + 14         2,251
=====  ===============  ===============  ===============  ===============

The gates and clones take 1.00 mW in the partition and 1.18 mW at the top. That is
about 3.2 uW a gate in the partition and 3.6 uW at the top, where the estimate took
2.4 uW for a gate's clock pin.

Registers with no enable stay ungated. They are the same registers at both levels,
and their power is unchanged:

=========  ===========================================================  =========  =========
level      unit                                                         registers  power, mW
=========  ===========================================================  =========  =========
partition  ``u_refit`` (multiplier chunks, products, squares)           511        3.54
partition  accumulator banks, 68 each                                   272        1.96
partition  ``u_vote_generator``                                         44         0.31
partition  ``u_hit_store``                                              37         0.24
partition  ``u_peak_finder``                                            5          0.05
top        own module (engine configuration fan-out, returned data)     200        1.36
top        ``u_hit_buffer``                                             142        0.81
top        ``u_reorder``                                                44         0.29
top        ``u_seed_buffer``                                            43         0.27
top        per-engine flags, reset synchronizers and single flags       39         0.21
=========  ===========================================================  =========  =========

The partition has 869 such registers (6.11 mW) and the top has 468 (2.93 mW). The
lists of every ungated register, with its power and enable duty, are written to
``build/flow/low_power_record/<level>_ungated_registers.tsv``.

Estimate and measure
~~~~~~~~~~~~~~~~~~~~

The partition comes in 1.1 mW below the estimate. Synthesis gated all 1,987
registers of the estimate's groups. It also gated 176 registers outside them, whose
own power fell by 0.81 mW. The clock tree as a whole (6.37 mW) is within 0.02 mW of
the estimate's 6.39 mW. The estimate counts the leaves that a gate frees against its
group, but the measure shows part of that saving in the shared tree (1.05 mW). The
accumulator banks saved 0.30 mW against the 0.67 mW estimated, mainly because their
own clock cells rose from 0.47 to 0.76 mW.

The top's own cells come in 8.6 mW above the estimate. The record's table of the
estimate's groups shows where:

::

   unit                             candidates  gated  ungated  ungated LP mW  ECO duty  saving, estimate  measured
   u_config_registers                      802      0      802          5.490     0.000             6.686    -0.298
   u_config_cdc                             32      0       32          0.219     0.003             0.269    -0.019
   u_apb_bridge                             75      0       75          0.128     0.007             0.194    -0.046
   u_dispatch_slice0                       130     65       65          0.369     0.989             0.011    -0.074
   u_result_slice0                         130    130        0          0.000         -            -0.008    -0.242
   all                                    3308   2146     1162          7.280                      17.290     8.672

The configuration path got no gate, and it accounts for 7.5 mW of the difference.
This path is the 802 configuration registers, 75 registers of the APB bridge and 32
of the configuration crossing. The top's synthesis log counts 894 registers that got
no gate because their enable was late or had no timing, and 144 more in sets smaller
than eight. The log gives the counts only. The configuration registers' enable
decodes the write flag and the address. ``rrf_config_cdc`` passes these through
from registers that the bridge holds on ``pclk``, so that enable starts on another
clock. Those registers still take 5.60 mW, and the clock cells that feed them alone
rose from 1.37 to 1.66 mW in the new tree.

The dispatch and result slices account for another 1.2 mW. Their registers load in
99% of cycles, and the estimate gave them 0.03 mW in all. Synthesis still gated
every result slice register of the estimate's groups and half of each dispatch
slice. The registers saved nothing, and the gates and the subtrees behind them added
1.21 mW. The other units, with the shared tree, saved 0.1 mW more than estimated.
For example, ``u_hit_buffer`` saved 2.61 mW against 2.88 mW and ``u_mass_id`` 2.45 mW
against 2.64 mW.

What limits the saving
~~~~~~~~~~~~~~~~~~~~~~

In the partition, 23.0 mW of the 32.15 mW is in parts that enable gating can't
reduce further:

- the five SRAMs (12.14 mW);
- the registers with no enable (6.11 mW);
- the free-running tree (4.72 mW), whose leaves still feed those registers, the
  SRAMs and the gates.

The gated registers still take 2.54 mW, about 1.2 uW each. The inferred gates and
clones take 1.00 mW, and the buffers behind all gates 0.64 mW (0.13 mW behind the
design's own gates at the ECO level). At the top, the largest limit is the configuration path.
Its 818 registers (5.60 mW, enable duty under 0.001) are the best candidates of the
level, and they are ungated. Next come the high-duty slices (1.21 mW lost) and the
468 registers with no enable (2.93 mW). Two changes would recover most of the top's
difference, and neither has been tried:

- The result and dispatch slices can be listed among the synthesis exceptions
  (``SYNTH_CLOCK_GATE_EXCEPT``) to recover about 1.2 mW.
- Synthesis can gate the configuration registers only if it sees their enable as
  timed to ``clk``. A constraint for synthesis alone, like the one that times
  ``test_mode``, may be enough. Registering the write flag and the address on
  ``clk`` inside the crossing would also work, but the derivative keeps the RTL
  unchanged. The estimate gives those groups 7.1 mW.

Unchecked
~~~~~~~~~

- The development runs that first wrote the record ended in FAIL, the partition's
  for want of a row in the sign-off record and the top's because its levels check
  read that verdict; both runs of the release gave SIGNOFF PASS with the same power
  figures, and the record now names them.
- Sign-off's activity comes from a run without cell delays, so glitch power is left
  out at both levels, as in the released figures.
- The reason that the configuration path was left ungated is taken from the
  synthesis log's count and from the RTL. No synthesis run has tested it.
- A unit's measured saving counts only the clock cells that feed that unit alone.
  The shared tree and the flat repair buffers are given as separate rows.
