Partition port budgets
======================

Every port of ``rrf_engine`` meets a register of the spine one drop across the
partition's pin edge. The budgets below count from the mean clock arrival at the
registers, at the slow corner with the 5% late derate, and are the same for every
data, configuration, reset and scan port of the partition, in both modes.

=====================================================  ==========  ==========
term                                                   input, ns   output, ns
=====================================================  ==========  ==========
spine register clock to output (sg13g2_sdfrbpq_1)      0.37
spine register setup (sg13g2_sdfrbpq_1)                            0.33
drop across the edge, one buffer and about 150 um      0.35        0.35
clock arrival between spine and partition registers    0.35        0.35
margin                                                 0.13        0.17
budget, ``set_input_delay`` and ``set_output_delay``   1.20        1.20
=====================================================  ==========  ==========

The clock arrival term is half of the 0.7 ns register skew limit. The minimum delay
of every port is 0 ns. The budgets hold only where the top gives each partition its
own register beside the partition's pins, for the dispatch bus, the result link, the
configuration broadcast and the synchronized reset.
