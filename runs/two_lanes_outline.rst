Outline with two fit lanes
==========================

With ``FIT_LANES`` at 2 the partitions and the top fill 6.94 mm² at 62%, and a
3:2 die of 3,227.0 x 2,150.8 um holds them with a spine of 260.8 um. The plan's
hit buffer arrangement, two rows of two SRAMs facing each other across the hit
logic, needs a spine of at least two SRAM heights, two halos and a 60 um channel
(317.6 um, 321.3 um on the row grid). The floorplan raises the spine to that, and
the die grows past the specification's area.

Both arrangements were placed in a scratch copy of the flow, on the same RTL with
the lane count set to 2, and held to the floorplan check:

=============================  ===================  =======  ========  ==========
hit buffer SRAMs               die, um              mm²      top util  top WNS, ns
=============================  ===================  =======  ========  ==========
two rows, facing (the plan)    3,227.0 x 2,211.3    7.136    54.2%     -0.032
one row on the spine's south   3,227.0 x 2,150.8    6.941    65.4%     -0.100
=============================  ===================  =======  ========  ==========

The check fails the first on area, aspect (1.459) and the top's utilization, and
passes the second. The utilization figures are after placement repair. In the
single row the four hit buffer SRAMs run from the west edge to x = 1,727 um and
cover the south channel's mouth (x = 1,593.6 to 1,633.4 um), so the APB, clock,
reset and scan nets must cross that SRAM on TopMetal1 into the logic above it, and
the seed SRAM moves just east of the north channel's mouth. The setting
``hit_buffer_arrangement`` chooses between the two; the plan's arrangement stays
the default until the change is reviewed.

Not checked: routing of either arrangement, and the TopMetal1 capacity over the SRAM
at the south channel's mouth.
