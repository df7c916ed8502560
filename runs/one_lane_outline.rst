Outline with one fit lane
=========================

With ``FIT_LANES`` at 1 the partition synthesizes to 29,303 cells and 4,558 flops,
and the top, now with a register slice beside each partition, to 17,060 cells and
4,065 flops. After the scan swap the partition holds 520,049 um² of cells and
247,443 um² of SRAMs, and the top 370,236 um² and 296,931 um². At 62% the four
partitions and the spine fill 6.03 mm².

The die is fixed by the two areas, the 3:2 aspect and the 39.84 um channels, so the
only free choice is the partition's width. It was swept over the site grid with the
rows snapped as the floorplan snaps them, and 3,096 sites (1,486.08 um) gives a die
of 1.501:1 with both levels at 61.8%. The spine then comes out at 336.42 um, above
the 321.3 um that the stacked hit buffer SRAMs need, so the plan's arrangement is
kept.

==========  ========================  =========  =======  =======  =========
level       outline, um               own util   WNS, ns  TNS, ns  hold, ns
==========  ========================  =========  =======  =======  =========
rrf_engine  1,486.08 x 835.38         63.3%      0.148    0.000    -0.459
rrf_top     3,012.00 x 2,007.18       64.8%      0.210    0.000    -0.484
==========  ========================  =========  =======  =======  =========

Utilization is after placement repair, and the figures are from placement with
ideal clocks. The floorplan check passes both levels and ``signoff run --early``
gives PARTIAL with every judged item passing at both. Synthesis and placement of
both levels take 15 s of wall time on 8 threads.

A later change of the RTL grew the partition by three rows (839.16 um) and the die
to 2,014.74 um (1.495:1, 6.068 mm²). The width was not swept again.
