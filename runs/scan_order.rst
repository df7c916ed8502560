Scan stitch order
=================

The first full-size placement of ``rrf_engine`` ended at a worst setup slack of
-0.788 ns and a total of -48.7 ns, with ideal clocks. The worst path started at a
flop whose output drove 150 fF, almost all of it wire:

::

   u_refit.g_lane[0].u_lane.second_square_x[1]/Q   fanout 4   0.150 pF   0.935 ns
   ...
   u_refit.g_lane[0].u_lane.keep/D                 slack -0.788

One of the four loads was the scan input of a flop 795 um away. The stitch sorted
the flops by their position in the strip and only then by strip, so each chain ran
across the whole partition at every step instead of along the serpentine. The
sort now orders by strip first and by position within it second.

=======================  ==========  ==========  =========
run                      WNS, ns     TNS, ns     hold, ns
=======================  ==========  ==========  =========
before                   -0.788      -48.736     -0.455
after                    0.202       0.000       -0.463
=======================  ==========  ==========  =========

Hold is not repaired before the clock tree, so its figure is not judged here.
