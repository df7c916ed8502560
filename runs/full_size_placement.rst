Full-size placement of both levels
==================================

Both levels were placed at full size with ``FIT_LANES`` at 3, as the package sets
it, and the partition 1,593.6 um wide. Clocks are ideal at this stage, the setup
figures are at the slow corner with scan flops, 5% OCV and 0.19 ns of
uncertainty, and parasitics are placement estimates.

==========  ===================  =========  =======  =======  =========  ===========
level       outline, um          own util   WNS, ns  TNS, ns  hold, ns   flops
==========  ===================  =========  =======  =======  =========  ===========
rrf_engine  1,593.6 x 1,118.9    61.9%      0.040    0.000    -0.467     7,131
rrf_top     3,227.0 x 2,559.1    50.2%      -0.000   -0.000   -0.462     2,789
==========  ===================  =========  =======  =======  =========  ===========

The top's die is 8.258 mm², because three lanes do not fit (see the first synthesis
record), and the floorplan check fails it on area, aspect and utilization. The
partition passes every item of the check, with four chains of 1,782 and 1,783
flops. Every stage of either level takes under 10 s on 8 threads; synthesis takes
7 s for the partition and 3 s for the top.

Worst paths
-----------

In the partition the peak finder's insertion into its kept list is the worst path,
with the SRAM read paths, from the macro's clock to the output register at its
pins, close behind. The SRAM clock lead recovers the read paths once the tree is
built; the others are logic depth in the RTL:

===========================================================  =====  ===========  =========
path                                                         gates  logic, ns    slack, ns
===========================================================  =====  ===========  =========
``u_peak_finder.second_half`` to ``u_odd_rows.kept``         23     3.28         0.040
``u_hit_store.u_memory.u_macro`` to ``read_data``            0      5.1 (macro)  0.211
``u_refit.u_products.first_weight`` to ``second_weight_yy``  22     3.66         0.270
``u_refit.g_lane[*].u_lane.second_square_x`` to ``keep``     39     4.69         0.339
``u_multiply_accumulate.a_chunk`` to ``product``             23     3.48         0.358
===========================================================  =====  ===========  =========

The peak finder's path also carries 0.95 ns of wire, since its kept lists are
placed apart from the register that selects the half.

At the top, the worst paths run from ``m_result_tready``, which has 3.4 ns of its
cycle outside, to the ``results_sent`` status counter 1.2 mm from the east edge,
and from the synchronized core reset and the configuration broadcast, each one
register driving all four partitions, against partition budgets that assume a
register beside each partition's pins:

::

   m_result_tready -> u_result_out.results_sent[15]                             slack 0.000
   u_core_reset.u_sync.q -> u_engine1/rst_n                                     slack 0.097
   u_config_registers.engine_config_address[3] -> u_engine2/config_address[3]   slack -0.091 (two lanes)

Not checked: hold (repaired after the clock tree), routing, and the partition's
timing view against its routed layout.
