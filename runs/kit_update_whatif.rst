Kit update what-if on the frozen layouts
========================================

The frozen layouts of both levels were timed as the kit update will see them,
before the ECO changes anything. ``make eco-whatif`` runs ``flow/eco_whatif.tcl``
on each level's routed database in both modes, four sessions side by side, in about
20 s. Each session extracts the routed wires with OpenROAD from the updated kit's
rules (Metal1 to Metal5 capacitance raised by 12%), with the technology LEF's cut
resistances. The slow and fast corners then scale that capacitance by 1.12 and 0.88,
as sign-off does. The session times the layout and then swaps every banned instance
in place for its replacement. The wires keep their extracted parasitics, because the
new cells' pins short the old wires and extraction refuses such a layout. The swap
is therefore timed without legalization or new routing, and the ECO's own figures
are in the ECO's run record. The top is timed with the partition's frozen views.

Layouts: ``build/flow`` as built from 5662eca (partition 21:14, top 20:53), copied
to ``build/e/flow``. Kit: ``build/kit`` from ``eco/kit_update.tcl``. Constraints:
the working tree's, which set a maximum transition of 0.625 ns on both levels and
modes. Results: ``build/e/flow/eco_whatif/summary.txt`` and one folder for each
level and mode.

Banned instances
----------------

Each banned master takes the next size of its family. The delay cells have no
larger size and would take ``sg13g2_buf_2``, but no layout uses one, because
hold repair was barred from them.

The what-if has run on two sets of frozen layouts, and the counts are those of each
run's ``banned.txt``. The first set, of 5662eca, gives the timing below. The second,
of the closure (b53623c), has the same counts as the frozen layouts of release 1.1
(last section). Both levels were rebuilt from synthesis between the two sets, with
the same RTL, when the flow took sign-off's parasitics and the 0.625 ns transition
limit (90615f5).

======================  ===================  =========  =======  ===========  ===========
banned master           replacement          5662eca    5662eca  release 1.1  release 1.1
                                             partition  top      partition    top
======================  ===================  =========  =======  ===========  ===========
``sg13g2_inv_1``        ``sg13g2_inv_2``     4,591      3,927    4,826        3,861
``sg13g2_buf_1``        ``sg13g2_buf_2``     3,368      4,601    3,538        3,602
``sg13g2_nand2_1``      ``sg13g2_nand2_2``   2,392      688      2,308        624
``sg13g2_nor2_1``       ``sg13g2_nor2_2``    1,505      266      1,477        199
``sg13g2_nand2b_1``     ``sg13g2_nand2b_2``  821        94       807          75
``sg13g2_nor2b_1``      ``sg13g2_nor2b_2``   650        148      677          100
``sg13g2_dlygate4sd*``  ``sg13g2_buf_2``     0          0        0            0
total                                        13,327     9,724    13,633       8,461
======================  ===================  =========  =======  ===========  ===========

The release 1.1 counts equal the instances of each banned master in the frozen DEF
(``build/flow/LEVEL/final.def``), so no fill, tap or antenna cell is counted and no
instance is counted twice. The partition's 13,633 is therefore the figure for
release 1.1, and its ECO swaps that many (runs/eco.rst). The 13,327 holds for the
layouts of 5662eca, which no release carries. At the top, 999 of the 1,263 fewer
banned instances are ``sg13g2_buf_1``.

The banned instances are 39% of the partition's 34,064 standard cells (fill
excluded) and 40% of the top's 24,089 at 5662eca, and 39% of 34,950 and 37% of
23,049 in release 1.1.

Timing
------

Setup is taken at the slow corner and hold at the fast one. Slew counts the pins
over their transition limit at the slow corner, as the layout tool's timer reads
them. The frozen column is the flow's own timing ECO stage on the nominal
capacitance, before the new transition limit.

==============================  ===============  ===========  ================
func mode                       frozen, nominal  raised C     raised C, swapped
==============================  ===============  ===========  ================
partition setup                 +0.102 ns        -0.140 ns    -0.004 ns
partition hold                  +0.054 ns        +0.062 ns    +0.061 ns
partition slew violations       0                1,446        1,132
top setup                       +0.251 ns        +0.180 ns    +0.173 ns
top hold                        +0.048 ns        +0.047 ns    +0.037 ns
top slew violations             0                2,070        686
==============================  ===============  ===========  ================

Shift mode has the same hold figures. Its setup is +33.61 to +33.75 ns at the
partition and +0.433 to +0.607 ns at the top. No pin exceeds its capacitance limit.

The worst paths after the swap::

   partition setup  -0.004  result_ready -> u_link_tx.result_data[29]   15 cells
        u_link_tx._0755_/Y (sg13g2_nand3_1)  0.091 pF  slew 1.279  delay 1.368
   partition setup  +0.046  u_refit.u_products.second_weight_x[2] -> weight_xz[28]
   top setup        +0.173  u_result_slice0.skid_valid -> u_engine0
   partition hold   +0.061  config_write_data[19] -> u_registers.time_window[11]
   top hold         +0.037  s_hit_tdata[48] -> u_hit_buffer.input_data[48]
   partition slew   u_peak_finder._2147_/Y  2.24 ns against 0.62
   top slew         rebuffer1929/A  2.21 ns against 0.62

The raised capacitance costs the partition 0.24 ns of setup, most of it on the
``result_ready`` path into ``u_link_tx``, where an ``sg13g2_nand3_1`` drives 91 fF.
The swap gives most of it back, since every x1 driver becomes an x2. At the top the
swap costs 0.010 ns of hold, because the ``sg13g2_buf_2`` on the input paths are
faster than the ``sg13g2_buf_1`` they replace. Only one endpoint misses setup after
the swap, by 0.004 ns, and it is mended by sizing its one weak driver.

The slew violations come from the new 0.625 ns limit, which the frozen layouts were
not repaired against. They sit on single nets, and repair_design mends each with a
size or a buffer at the net's driver. The layout tool's timer gives no slew to a net
that tie cells hold constant, and sign-off's timer does. On the frozen layouts
sign-off's timer (OpenSTA in the extraction session) finds 1,601 pins over the limit
at the partition and 2,107 at the top, against 1,446 and 2,070. The extra pins are
on the tie-high nets to the reset pins of registers without a reset, which the ECO
mends from the sign-off timer's list.

Verdict
-------

No path needs many cells moved. Every miss is one driver too weak for its load,
which the ECO's sizing and buffering mend in place. The frozen design needs no fix
for the ECO's sake. A frozen layout that is repaired against the 0.625 ns limit
leaves the ECO less to do.

Unchecked
---------

The swapped figures keep the frozen wires. The ECO's legalization and rerouting of
about 20,000 nets at the partition change them again (see the ECO's run record).
The figures come from OpenROAD's extraction with the kit's rules, which sign-off
also uses, but no sign-off run was made on the swapped layout. The top
was timed with the partition's frozen views, which were written on the nominal
capacitance without the corner scale. On the raised capacitance and the slow
corner's scale, the partition's mean register latency reads 1.523 ns against the
1.331 ns of its frozen view.

On the closure's frozen layouts
-------------------------------

The what-if was run again (``make eco-whatif``) on the layouts that ``make signoff``
built from a clean clone of commit b53623c, which carry the 0.625 ns transition
limit, the flow's sign-off parasitics and the partition's new views. Setup at the
slow corner, hold at the fast one, func mode, in ns:

==========  =========  ==========  ========  ==========  ==============
level       banned     raised C    raised C  swapped     swapped
            instances  setup       hold      setup       hold
==========  =========  ==========  ========  ==========  ==============
rrf_engine  13,633     +0.166      +0.090    +0.119      +0.075
rrf_top     8,461      +0.468      +0.067    +0.465      +0.057
==========  =========  ==========  ========  ==========  ==============

The same run on the release 1.1 build (``make eco-whatif`` at 1ed6784) gave every
figure of this table again, and the banned counts of the release 1.1 columns above.
From its ``build/flow/eco_whatif/summary.txt``::

   rrf_engine.func
   sg13g2_inv_1               4826  to sg13g2_inv_2
   sg13g2_nor2_1              1477  to sg13g2_nor2_2
   sg13g2_nand2_1             2308  to sg13g2_nand2_2
   sg13g2_nand2b_1             807  to sg13g2_nand2b_2
   sg13g2_nor2b_1              677  to sg13g2_nor2b_2
   sg13g2_buf_1               3538  to sg13g2_buf_2
   raised       slow  setup   0.166  hold   0.306  max_slew    0  max_cap    0
   swapped      fast  setup   3.233  hold   0.075  max_slew    0  max_cap    0

After the swap no slew is over the limit at the partition and one pin is at
the top. Both levels keep positive setup and hold with the wires as they are, so
no path needs cells moved, and the frozen design needs no fix for the ECO's sake.
The flat check of that build's ECO layouts showed one cost that this what-if does
not time: the registers' clock arrives later under the raised capacitance, which
put eight partition bank SRAMs (two in each place) and three hit-buffer SRAMs 0.01
to 0.02 ns past the 0.8 ns end of the lead window. The ECO now sizes those SRAMs'
clock buffers (runs/eco.rst).
