Scan ports in functional mode
=============================

The first placement of ``rrf_top`` missed setup by 0.482 ns, on the scan inputs
that pass straight through to the partitions:

::

   scan_in[5] (input, 2.5 ns)       2.585
   rebuffer3399 (sg13g2_buf_1)      3.406
   max_length4597 (sg13g2_buf_1)    4.501
   u_engine1/scan_in[1]             5.100   setup 1.442   slack -0.482

These ports carry nothing in functional mode, where the interface leaves
``scan_out`` undefined, and shift mode times them against 40 ns. The functional
constraints of the top now cut the paths from ``scan_in`` and to ``scan_out``, with
the reason written above them. The partition's own constraints keep timing its scan
ports in both modes, because the partition's timing view, which the top reads in
shift mode too, is written from its functional constraints.

=======================  ==========  ==========
run                      WNS, ns     TNS, ns
=======================  ==========  ==========
before                   -0.482      -0.767
after                    0.121       0.000
=======================  ==========  ==========

The worst path after the change runs from the core reset synchronizer to the
partitions' ``rst_n`` pins.
