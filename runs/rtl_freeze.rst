RTL freeze
==========

The RTL is frozen at commit ``79c7f34``, its last change (a vote pass ends only
while the peak finder is idle, found by the bench's ``test=short_events``). No file
under ``rtl/`` has changed since. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded here with it.

What the freeze rests on
------------------------

Both levels were taken from this RTL through detailed routing and GDS at full size,
and ``signoff run`` ran in full at both levels in both modes (``func`` and
``shift``) on those layouts (``routed_signoff.rst``). The partition failed only its
slack check, on one port path that the layout closes without an RTL change; the top
failed only the levels check that reads the partition's verdict. The own checks on
the same layouts found no RTL defect: the routed netlists of both levels are
equivalent to this RTL, the four-state runs leave no control output unknown after
reset, and every scan chain flushes.

Coverage and mutants on this RTL, with the bench of commit ``ef273ca``
(``make test``, which measures coverage at both levels from the freeze on):

==============  ======================  ======================  ===================
level           lines                   branches                mutants (all, control)
==============  ======================  ======================  ===================
``rrf_top``     1,546 of 1,552 (99.6%)  740 of 748 (98.9%)      93.3%, 85.0%
``rrf_engine``  946 of 952 (99.4%)      430 of 436 (98.6%)      not drawn at this level
==============  ======================  ======================  ===================

No line or branch is excluded. The lines and branches not reached, and the five
surviving mutants, are explained in the verification document.

Outline at 62% utilization
--------------------------

From the synthesis of the frozen RTL, with cell area counted after the scan swap and
the utilization defined as in the specification's floorplan:

==============  ============================  =========  ==========================
level           outline                       area       utilization at floorplan
==============  ============================  =========  ==========================
``rrf_engine``  1,486.08 x 840.42 um          1.249 mm²  61.7% (522,612.5 um² of
                                                         cells, 247,442.5 um² of
                                                         SRAMs)
``rrf_top``     3,012.00 x 2,018.52 um        6.080 mm²  61.5% of the area outside
                                                         the partitions (370,235.6
                                                         um² of cells, 296,931.0 um²
                                                         of SRAMs)
==============  ============================  =========  ==========================

The top's outline is the die, 1.49:1. It can join the limits as a goal on the die area of
6.08 mm², under the 7 mm² bound.
