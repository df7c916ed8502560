Transition limit on data nets
=============================

The constraints set no transition limit, so the repairs and sign-off held each net
only to the library's own 2.5074 ns and the SRAM inputs' 0.595 ns. On the signed-off
layouts of 5662eca the slow corner read edges of up to 2.02 ns, far beyond the
library's closely characterized range. The worst was ``u_peak_finder._2147_/Y`` in the
partition, and the issue's worst partition path had an ``sg13g2_nand3_1`` driving
82 fF at 1.15 ns.

The specification now derives a limit of 0.625 ns, a tenth of the period, which
keeps every arc at or below the delay tables' last close point (0.6408 ns). It
stands as ``set_max_transition 0.625 [current_design]`` in the constraints of both
levels and both modes, beside the derates. The repairs after placement, after the
clock tree and after global routing take it from the constraints. The route ECO now
also mends the driver of every net that is over a limit at the slow corner on the
extracted parasitics, by the next drive strength or a buffer.

The first layout with the limit passed its own final report and failed sign-off's
electrical check on 79 pins:

::

   fail slew/func/slow_1p08V_125C: 79 pins over; worst u_hit_store.u_memory.read_data[22]$_DFF_P_/RESET_B 1.041 ns (at most 0.625)

These are the buffered nets of tie cells, which hold the reset pins of flops without
a reset. The repairs had buffered them with ``sg13g2_buf_1``, and one such buffer
drove 166 fF over 550 um. The layout tool computes no transition on a net held
constant, so neither its repairs nor its reports saw them, while sign-off's timer
does. The route ECO therefore takes its list of nets over the limit from a separate
OpenROAD session on the extracted layout (``flow/slews.tcl``). In the next run the
partition's stage found 13 such drivers and the top's 25, and none was left after
one round at the partition and two at the top.

At the top two of the drivers were registers (``u_result_out.m_result_tdata[20]``,
0.64 ns, and ``u_reorder.u_sram.read_data[27]``, 0.96 ns). Their larger size did not
fit beside the locked neighbours, and the stage stopped on two overlaps in its
placement check. A register or a macro now gets an ``sg13g2_buf_4`` beside it
instead.

=======================================  =====================  =====================
slow corner, 0.625 ns limit              layout of 5662eca      layout of build/p/flow
=======================================  =====================  =====================
partition pins over the limit            1,056 (173 over 1 ns)  0
top pins over the limit                  1,764 (517 over 1 ns)  0
partition cell area                      557,202 um²            565,210 um²
=======================================  =====================  =====================

The counts on the old layouts come from a timing session of their own with the limit
added. The figures after are sign-off's electrical check at every corner and
mode (``--only slack,electrical`` in ``build/p/so_engine3`` and ``build/p/so_top3``). The
partition's cell area grew 1.4%, which includes the estimates' change in the
parasitics record.

Not checked: the flow's own final report still lists no constant net over the
limit (its list comes from the layout tool), and the full sign-off was not run on
these layouts. The clock tree has no limit beyond the design-wide one, so no
clock-path measurement was added.
