Antennas at the partition boundary
==================================

The top sees each partition only through its abstract LEF, so the top's antenna
repair and check can judge a top wire into a partition input only by the gate area
that the abstract gives that pin, and a wire from a partition output only by the
diffusion area it gives. The global route stage assumed that the abstract gives
neither. It therefore placed an ``sg13g2_antennanp`` beside every partition input
and beside every top gate that a partition output drives, 788 diodes in all, before
the repair ran.

What the abstract holds
-----------------------

The partition's abstract, as the layout tool writes it, already carries both
figures. Each of its 116 inputs that drive a gate has an ``ANTENNAGATEAREA``, and
each of its 104 outputs, and the 11 inputs that have a diode inside, has an
``ANTENNADIFFAREA``. Each figure names the highest layer of the partition's own
wiring between the pin and the gate or driver, and the pin also lists the partial
metal areas of that wiring:

::

   PIN dispatch_data[59]
     ANTENNAPARTIALMETALAREA 0.557000 LAYER Metal4 ;
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.180700 LAYER Metal4 ;

Every figure was compared with the routed partition. The gate area of a pin equals
the sum of the input gate areas, from the cell LEF, of the cells that its net reaches
inside, and its diffusion area equals that of the net's driver and any diode. All
221 signal pins agree to the last printed digit. ``test_mode`` reaches no cell inside
the partition, so it has no figure, and the top's check warns of its four instances
as pins without gate area. OpenROAD's own ``write_abstract_lef``, run on the DEF of the
same layout, writes no antenna figure at all. The missing figures that the issue and
the kit's notes describe belong to that writer.

The fix
-------

The views step now reads every figure of the written abstract back against the
layout (``flow/abstract_antennas.tcl``). A figure that the writer left out is added
from the layout, without a layer, and a figure that disagrees with the layout stops
the step. The abstract therefore stays right with a writer that gives no figures.
Three abstracts were put through it against the routed partition:

========================================  ==========================================
abstract                                  result
========================================  ==========================================
as the layout tool writes it              no figure added, the file unchanged
OpenROAD's ``write_abstract_lef``         231 figures added (116 gate, 115 diffusion)
the first, gate area 0.1807 as 0.01807    the step stops, 100 figures differ
========================================  ==========================================

The edit of the third is ``tests/cases/abstract_antennas_wrong_gate.sed``, and the
step stopped with:

::

   abstract antenna figures: 100 differ from the layout, config_enable gate 0.018070
   (layout 0.1807), config_write_data[0] gate 0.018070 (layout 0.1807), ...

The views rebuilt in the same way give an abstract and three timing views identical
to those of the landed build.

The global route stage no longer places diodes beside the partitions. The repair
and the router's own antenna step now act on the partitions' figures like those of
any other cell.

One net into a partition
------------------------

``net6564`` runs from ``rebuffer6564`` (``sg13g2_buf_1``) at the top to
``u_engine3/dispatch_data[59]``, whose gate the partition reaches on Metal4. Its
ratios at the partition pin, from ``check_antennas -verbose``:

==========================================  ===========  =========  ==========
layout                                      layer        ratio      allowed
==========================================  ===========  =========  ==========
abstract without figures, global route      not judged   -          -
figures, global route                       Metal4       288.51     200
figures, routed                             Metal4       6.91       200
figures, routed, once the driver joins      Metal5       8.36       14,172
landed, hand diode beside the pin, routed   Metal4       121.82     54,480
==========================================  ===========  =========  ==========

The first row comes from a separate session on the clock tree stage's DEF with the
figures taken out of the abstract, in which only the top's gate on this net
(``u_dispatch_slice3._590_/B2``) was judged. At global route the long Metal4 run into the pin is not yet joined to the
driver, so it counts against the pin's 0.1807 um2 with no diffusion:

::

   Pin:   u_engine3/dispatch_data[59] (rrf_engine)
     Layer: Metal4
       Cumulative area ratio:  288.51
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The check at global route counts only what a jumper cannot cure, so it reported no
violation there, and the repair put its two diodes on the clock input buffers, as in
the landed run. In detailed routing the router's antenna step found 101 nets and gave
them 104 jumpers and one diode, then 11 nets and 10 jumpers. On this net the Metal4
run now reaches the pin through the driver's side, which joins the buffer's
diffusion (0.7086 um2) first:

::

   Pin:   u_engine3/dispatch_data[59] (rrf_engine)
     Layer: Metal4
       Cumulative area ratio:    6.91
       Required ratio:  200.00 (Cumulative area)

At global route two partition inputs were over 200 and a third just over the
repair's aim of 180.
After routing the worst ratio at any partition input against the plain limit is
153.38 (Metal3, ``u_engine2/dispatch_data[38]``).

Figures
-------

All figures are from ``build/ant/flow``, which reran the partition's views and the
top from global route on copies of the landed build (``build/flow``), with the flow
scripts of ``144d9ed`` and the two changes above.

=================================================  ===============  ===============
figure                                             landed           after
=================================================  ===============  ===============
diodes beside the partitions                       788              0
diodes from the repair at global route             2                2
router's antenna step, nets / jumpers / diodes     106 / 109 / 1    112 / 114 / 1
antenna violations, routed check                   0                0
worst ratio at a partition input, no diffusion     95.53            153.38
router violations                                  0                0
design area, flow report                           5,721,586 um2    5,719,342 um2
setup slow / hold fast, flow's final report        +0.367 ns        +0.419 ns
                                                   / +0.082 ns      / +0.089 ns
strict antenna deck, merged top GDS                0                0
=================================================  ===============  ===============

The stricter deck
-----------------

The kit's antenna deck treats a gate as protected if any diffusion is on its net,
however high the metal that joins them. The stricter copy from the kit's notes counts
each layer's metal against the gates unless a diffusion of more than 0.16 um2 is
joined at or below that layer. It was run on the merged top GDS of both layouts, at
one thread (15 to 16 minutes and 2.9 GB each). Both ran all 31 of its rules to the
end, and neither report holds a marker. With the figures in the abstract, the repair
and the router's jumpers leave the top as clean under this deck as the 788 diodes
did.

To show that it finds what the kit's deck passes, it was also run on a test layout
of two ``sg13g2_inv_1``, the input of one on 300 um of Metal2 and the output of the
other joined to that wire only through Metal3. The kit's deck passed it, and the
stricter copy marked the gate on Metal2 and, since its sums carry on upward, on every
layer above.

Release 1.1 layouts
-------------------

The stricter deck was run again on the ECO layouts of release 1.1, with the spare
groups and the SRAM lead aim of 0.72 to 0.76 ns, at one thread each: the partition's
GDS (7 min 53 s) and the top's GDS with the partition merged (17 min 35 s, 3.1 GB).
Both ran all 33 of its steps to the end, and neither report holds a marker. The GDS
files were those of the ECO before fill. Fill shapes join no net, so they add no
metal to any gate's antenna sum.

Not checked
-----------

Sign-off was not run on the new top layout, because another run had the machine.
Its antenna check is the same routed check, which found nothing, and its DRC uses
the kit's deck. The flow's timing figures use the layout tool's extraction. No case
runs the views step on the bad abstract in ``make check-cases`` yet, since that needs
a driver session on the routed partition, so the failure above was seen by hand.
