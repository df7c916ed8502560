First synthesis of both levels
==============================

Both levels were synthesized at full size at the slow corner with the functional
constraints, register names kept and scan flops barred, with ``FIT_LANES`` at 3 as
the package sets it. The counts below exclude nothing but the SRAM macros.

Counts by unit
--------------

===============================================  ======  =====
unit of ``rrf_engine``                           cells   flops
===============================================  ======  =====
refit, three lanes and their shared logic        37,322  4,675
each refit lane with its solver                  10,161  1,319
refit logic shared by the lanes                  6,838   718
configuration copies (``rrf_engine_registers``)  4,012   975
peak finder and its two lists                    3,610   413
vote generator                                   1,759   182
accumulator banks, four                          1,427   340
link receiver and transmitter                    1,475   337
hit store, SRAM wrappers, clock gates and glue   653     209
total                                            50,258  7,131
===============================================  ======  =====

=====================================  ======  =====
unit of ``rrf_top``                    cells   flops
=====================================  ======  =====
mass assignment                        3,079   397
configuration registers                2,880   820
register FIFOs, three                  1,698   492
configuration crossing and APB bridge  1,144   116
hit buffer                             741     200
dispatch                               737     83
reorder buffer                         688     133
seed buffer                            669     164
result output                          579     149
descriptor FIFO                        102     32
SRAM wrappers, six                     306     192
synchronizers and glue                 658     11
total                                  13,281  2,789
=====================================  ======  =====

Area and the lane count
-----------------------

The scan swap adds 14.5 um² a flop. A second synthesis of the same RTL with
``FIT_LANES`` at 2 and 1 gave the partition's own area below, and the die follows
from 62% at both levels with the top's 525,076 um² and 2,789 flops.

=====  ======  ===============  ================  ==========
lanes  cells   cells and SRAMs  partition at 62%  die at 62%
=====  ======  ===============  ================  ==========
3      50,258  1.104 mm²        1.780 mm²         8.05 mm²
2      39,545  0.932 mm²        1.503 mm²         6.94 mm²
1      29,085  0.762 mm²        1.228 mm²         5.84 mm²
=====  ======  ===============  ================  ==========

Three lanes do not fit the 7 mm² outline. One lane fits, but the refit then binds
at about 460 cycles an event, over the 400 that the specification asks. Two lanes
fit by 0.9% of the outline. The partition's width is set for two lanes, at
3,320 sites (1,593.6 um), so that the die comes out 3:2.

What was not checked
--------------------

The counts are from the RTL as it stood at this run; the top's modules were still
changing. Gate counts and areas are synthesis estimates before placement repair.
