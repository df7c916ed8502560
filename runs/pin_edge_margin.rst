Partition pin edge margin
=========================

The top's sign-off DRC on the clipped, fully blocked partition abstract found 88
markers, all along the partitions' pin edges facing the spine:

::

   fail rule/M1.b: 62 of 'Min. Metal1 space or notch: 0.18um' at (2433.60, 1175.31) in rrf_top ...
   fail rule/M1.e: 20 of 'Min. space of Metal1 lines if ... wider than 0.15 um ...'
   fail rule/M2.b: 2 at (2446.56, 1175.37)
   fail rule/M4.b: 4 at (1072.76, 839.37), (921.37, 1175.37) ...

The partition's rows filled its outline, so its top row's Metal1 rail (0.44 um wide)
was centred on the pin edge and reached 0.22 um past it, and the via stacks from the
TopMetal1 straps down to that rail had landing pads on Metal2 to Metal4 reaching
0.63 um past it. The abstract is clipped to the outline, which the top needs to reach
the Metal4 pins, so the top's router saw none of that metal and wired Metal1 up to
the edge.

The partition's rows now end 1.26 um (three Metal1 tracks) short of its pin edge.
The edge rail and the via pads then lie at least 0.63 um inside the outline, more
than any spacing rule of Metal1 to Metal4 that applies to them (0.22 um for lines
wider than 0.3 um), so the clipped abstract is true of the layout and the top needs
no blockage of its own. The partition grew from 839.16 to 840.42 um. The top's die
is kept a whole number of rows (2,018.52 um), since place_macro refused a north
partition that reached past the last row, so the spine came out 337.68 um high.

====================================  ===========  ===========  ==========
layout                                partition    die          top DRC
                                      height, um   height, um   markers
====================================  ===========  ===========  ==========
rows up to the pin edge               839.16       2,014.74     88
rows 1.26 um short of the pin edge    840.42       2,018.52     0
====================================  ===========  ===========  ==========

The drc check alone was run on the rebuilt top (``signoff run signoff/rrf_top.toml
--only drc``, 15 minutes):

::

   PASS  drc          3 of 3 items passed, 890 s
           note: black boxes, not checked inside: rrf_engine (passed in .../rrf_engine/report.json)
           note: density was not checked

Density was not checked by that run, as in the earlier ones.
