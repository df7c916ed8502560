Integration notes
=================

Nsanjor-RRF is delivered as one hard block, ``rrf_top``, that contains four
placements of the hardened partition ``rrf_engine``. This page lists what the chip
needs to provide and what it receives. Port timing and formats are in
:doc:`interface`; the physical plan is in :doc:`specification`.

Views
-----

``make`` builds the hand-off views of both levels into ``build/``: the GDS (the top's
with the partition merged), the abstract LEF, Liberty for the slow, typical and fast
corners, the final netlist, SPEF and the SDC of each mode. Nothing of these is
committed; they are rebuilt from the repository and the installed tools.

Placement at the chip
---------------------

=================  =========================================================
item               requirement
=================  =========================================================
outline            3:2 rectangle of at most 7 mm² (final size in the README)
pin edges          hits west, results east, seeds north, APB, clocks, resets
                   and scan south
routing            signals up to TopMetal1 inside the block; TopMetal2 carries
                   the block's supply straps
power              VDD and VSS on TopMetal2 straps over the whole block; the
                   block's own share of the static drop is 1% of the supply
=================  =========================================================

Clocks and resets
-----------------

``clk`` must reach the block's clock pin balanced with the readout and trigger
neighbours, since data crosses between them unretimed: the block's insertion delay
from its clock pin is at most 5.1 ns, and the chip's tree must leave the block's
registers within the neighbours' skew budget. ``pclk`` is asynchronous to ``clk``.
Both resets may assert asynchronously; each must respect its minimum length in
:doc:`interface`.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks carry the 25 MHz
scan clock. The block has 20 chains; chains 0 to 15 run through the four partitions
and 16 to 19 through the top's own flops (19 on ``pclk``).

Bring-up
--------

After both resets, software waits for ``STATUS.idle``, writes the pattern, the
engine words, the mass table, the hypothesis bounds and ``MIN_HITS``, holds both
sources at an event boundary, sets ``CONTROL.run`` and releases the sources. After a
core reset alone, ``BRIDGE_STATUS`` bit 0 tells software to do the same again;
traffic sent in the meantime is discarded.
