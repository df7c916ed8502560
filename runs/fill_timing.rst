Metal fill in timing
====================

Sign-off extracts the routed database, which holds no metal fill, so the fill's
load on the wires is not in its timing. The ECO layouts of both levels are
therefore extracted again with their fill (``make check-fill-timing``) and timed by
the flat timing check, each level alone and both flat.

Method
------

OpenROAD's extraction ignores the database's fill objects (``dbFill``, which DEF
fill becomes) and counts every shape of a special net as ground capacitance, never as
coupling. This was measured on the partition's ECO layout with the updated kit's
rules, on a 90.6 um Metal3 segment of ``net5681``, with a 0.5 um Metal3 strip 0.42 um
beside it and a 2 um Metal4 plate over it:

=============================================  ==========  ==========  ==========
shapes added to the layout                     total fF    ground fF   coupling fF
=============================================  ==========  ==========  ==========
none                                           71.068      60.967      10.100
strip, new special net (GROUND, no pins)       75.561      65.461      10.100
plate, new special net                         72.914      62.813      10.100
both, new special net                          75.952      65.852      10.100
both, added to VSS                             75.952      65.852      10.100
both, as fill objects                          71.068      60.967      10.100
=============================================  ==========  ==========  ==========

The fill is therefore modelled as grounded, which bounds the load of floating fill
from above. ``flow/fill_rects.py`` writes a level's own fill shapes as rectangles,
and ``flow/fill_extract.tcl`` adds them as shapes of a grounded special net when the
``read_def`` of ``flow/extract.tcl`` returns, so that the extraction itself is the
one that the own checks use. Without fill it gave the release run's SPEF again,
identical but for its date line. The partition's SPEF carries its fill into all four
placements in the flat run, the top's its own fill. The script stops on a malformed
line, a layer that has no routing, a value that is no number, an empty rectangle or
an empty list, and ``make fill-extract-case`` sees it stop on a list with Metal9::

   PASS case fill_extract_no_routing_layer: Error: fill_extract.tcl, 63 tests/cases/fill_extract_no_routing_layer.txt:2: Metal9 is no routing layer

First fill: the margins go
--------------------------

The first fill reached the kit's spacing to every wire. On the release 1.0 ECO
layouts it added 11.1% to the partition's net capacitance and 8.1% to the top's, but
18.8% and 14.0% to their clock nets, which are routed at twice the spacing and so
have fill closer than signal wires do. The registers' clock passes long tree wires
and slowed by up to 0.13 ns within a partition, while each SRAM's own short branch
barely changed, so the SRAM clock leads grew by 0.04 to 0.08 ns, and 21 of the 26
went past 0.8 ns (up to 0.865 ns). Flat hold failed at the result outputs, whose
budgets count from the mean clock arrival of the registers, which the partitions
dominate. That mean moved 0.096 ns later at the fast corner and the top's result
registers only 0.051 ns::

   FAIL sram_lead/u_hit_buffer.g_pair[0].g_half[0].u_sram.u_macro/slow/func: 0.865 ns over the 75 registers at its pins, window 0.7 to 0.8
   FAIL hold/fast/func: worst hold slack -0.023 ns, flat
   m_result_tdata[62]   launch 0.982 -> 1.033 ns   reference 1.129 -> 1.225 ns   hold +0.020 -> -0.023 ns

Fix at the cause
----------------

Two changes were made, since neither alone was enough in trial runs on the 1.0 ECO
layouts:

- The fill keeps clear of the clock wires: 1.2 um on the wire's own layer and 0.8 um
  on the layers above and below (``flow/fill.py``). A keep-out of 2 um on every side
  held the clock nets' gain to 4.0% and 3.6%, but left Metal2 at 33.5% against the
  density limit of 35%. The keep-out taken is the widest that leaves Metal2 over the
  limit with room (runs/fill.rst).
- The ECO's SRAM lead trim aims at 0.72 to 0.76 ns instead of 0.72 to 0.78 ns
  (``flow/eco.tcl``), so that what the fill still adds fits the window. The keep-out
  alone left eight leads at 0.805 to 0.809 ns, the trim alone eleven up to
  0.826 ns.

Results
-------

Worst slack in ns on the release 1.1 ECO layouts, with the spare groups, the trim
and the fill with its keep-out (``make check-fill-timing``, from the same build as
``make check-flat-timing-eco`` without fill). Flat hold in shift mode equals
functional mode.

===========  ======  =====  =========  =========  =========  =========
scope        corner  mode   setup      setup      hold       hold
                            no fill    fill       no fill    fill
===========  ======  =====  =========  =========  =========  =========
rrf_engine   slow    func   +0.097     +0.027     +0.219     +0.247
rrf_engine   fast    func   +3.170     +3.128     +0.068     +0.081
rrf_top      slow    func   +0.437     +0.407     +0.353     +0.359
rrf_top      slow    shift  +0.634     +0.576     +0.298     +0.301
rrf_top      fast    func   +1.795     +1.773     +0.104     +0.110
rrf_top      fast    shift  +4.103     +4.085     +0.086     +0.087
flat         slow    func   +0.097     +0.027     +0.082     +0.060
flat         slow    shift  +0.634     +0.576     +0.082     +0.060
flat         typ     func   +1.205     +1.156     +0.029     +0.014
flat         fast    func   +1.730     +1.699     +0.024     +0.015
===========  ======  =====  =========  =========  =========  =========

The SRAM clock leads are 0.704 to 0.766 ns without fill and 0.717 to 0.782 ns with
it, the register skew 0.386 and 0.423 ns at the slow corner, and the check finds no
miss in either case::

   note sram_lead/slow/func: 0.717 to 0.782 ns over 26 SRAMs, each against the registers at its pins (rrf_engine 0.727 to 0.782, rrf_top 0.717 to 0.746, u_reorder.u_sram.u_macro least, u_engine2/g_bank[3].u_bank.u_memory.u_macro most)
   PASS hold/fast/func: worst hold slack 0.015 ns, flat
   PASS: flat timing, 0 misses

The partition loses the most setup of any scope (0.070 ns at the slow corner), and
its worst path with fill (+0.027 ns) lies 0.005 ns under the path that the release
review names below.

Paths of the release review
---------------------------

The partition's rebuffer path and its reset tree, partition alone, slow corner,
functional mode, on the 1.1 ECO layout:

=====================================================  =========  =========
figure                                                 no fill    with fill
=====================================================  =========  =========
``rebuffer2028/X`` load                                125.4 fF   131.5 fF
``rebuffer2028/X`` slew                                0.405 ns   0.423 ns
setup, ``u_refit.hit_time[0]`` to ``first_weight[0]``  +0.097 ns  +0.032 ns
reset arrival at ``g_bank[0].u_bank.memory_enable``    6.038 ns   6.169 ns
recovery there                                         +1.213 ns  +1.106 ns
=====================================================  =========  =========

The fill moves both and fails neither. The rebuffer's slew stays under the 0.625 ns
limit and its path within 0.01 ns of the partition's worst. The reset keeps over
1 ns of recovery through its buffer chain. Neither was changed.

Hold between no fill and grounded fill
--------------------------------------

Grounded fill bounds the floating fill's load from above, and so bounds setup. Hold
has no such bound, because the fill slows the capture clock as well as the data, and
a path whose capture clock slows more than its data could be worse at a load between
none and grounded than at either. The load was therefore swept on the release 1.1 ECO
layouts. Every fourth and every second rectangle of each level's list
(``flow/fill_share.tcl``) was extracted as the whole list is, ``make
check-fill-timing FILL_SHARE=_quarter`` and ``_half`` ran the flat check on each
share, and ``make fill-hold-sweep`` followed the worst hold path to every endpoint pin
under 0.3 ns, flat at the fast corner in functional mode, across the four loads. Each
share contains the smaller one, so the fill's capacitance on every net grows from
one load to the next.

A share of the rectangles spreads the load over the nets more evenly than smaller
rectangles do. On the partition's nets with at least 2 fF of fill, every second
rectangle gives each net 0.52 of its fill capacitance on average (0.41 to 0.63
between the 5th and 95th percentiles, 0.45 to 0.59 on the clock nets). Every
rectangle shrunk about its centre to half its area gives 0.55 (0.38 to 0.71, and
0.35 to 0.67 on the clock nets). Every fourth rectangle gives 0.26 (0.17 to 0.37).

Worst slack in ns, and the fill's capacitance from the nominal extraction:

===========================  =======  =======  =======  =======
figure                       no fill  quarter  half     all
===========================  =======  =======  =======  =======
partition fill capacitance   0        7.0 pF   13.7 pF  26.3 pF
top fill capacitance         0        6.1 pF   12.1 pF  23.8 pF
flat setup, slow             +0.097   +0.083   +0.063   +0.027
flat hold, slow              +0.082   +0.076   +0.069   +0.060
flat hold, typ               +0.029   +0.024   +0.020   +0.014
flat hold, fast              +0.024   +0.021   +0.019   +0.015
partition hold, fast         +0.068   +0.072   +0.075   +0.081
top hold, fast               +0.104   +0.110   +0.111   +0.110
===========================  =======  =======  =======  =======

The worst hold paths at the fast corner, in ns. A result output's capture clock is
the mean register arrival that the port budgets count from, and the bank SRAM's
input is the worst register or SRAM pin (the same in every placement):

=========================================  =======  =======  ========  ======  =======
endpoint                                   load     slack    data      launch  capture
                                                             arrival   clock   clock
=========================================  =======  =======  ========  ======  =======
``m_result_tdata[62]``                     none     +0.0238  1.1960    0.9857  1.1288
``m_result_tdata[62]``                     quarter  +0.0214  1.2001    0.9897  1.1353
``m_result_tdata[62]``                     half     +0.0188  1.2041    0.9935  1.1419
``m_result_tdata[62]``                     all      +0.0151  1.2115    1.0006  1.1530
``m_result_tdata[49]``                     none     +0.0271  1.1993    0.9852  1.1288
``m_result_tdata[49]``                     quarter  +0.0248  1.2035    0.9892  1.1353
``m_result_tdata[49]``                     half     +0.0222  1.2076    0.9930  1.1419
``m_result_tdata[49]``                     all      +0.0189  1.2153    1.0000  1.1530
``u_engine0/g_bank[2]`` SRAM ``A_DIN[5]``  none     +0.0682  1.2289    1.0670  0.8727
``u_engine0/g_bank[2]`` SRAM ``A_DIN[5]``  quarter  +0.0720  1.2370    1.0742  0.8783
``u_engine0/g_bank[2]`` SRAM ``A_DIN[5]``  half     +0.0749  1.2441    1.0806  0.8841
``u_engine0/g_bank[2]`` SRAM ``A_DIN[5]``  all      +0.0805  1.2577    1.0931  0.8942
=========================================  =======  =======  ========  ======  =======

The result outputs are the case in question. The partitions' trees dominate the mean
arrival, which slows by 0.024 ns with all of the fill, while the result register's
own clock slows by 0.015 ns, and the slack falls at every step. At the bank SRAM the
data slows more than the SRAM's short clock branch, and the slack rises at every
step. On these paths hold moves one way with the fill's load, and the worst flat hold
at each corner is lowest with all of the fill.

Across all endpoint pins some slacks turn, each by a few picoseconds::

   endpoint pins under the report's limit at every load: 37949
   worst hold at none: 0.0238 ns
   worst hold at quarter: 0.0214 ns
   worst hold at half: 0.0188 ns
   worst hold at full: 0.0151 ns
   under 0.1 ns at some load: 267, of which rising 190, falling 70, turning 7
   turning by more than 0.0005 ns: 237

No load between the ends is worse than the worse end by more than 0.0023 ns
(``u_engine2/u_registers.det_floor[30]``, +0.174 ns at half load). Under 0.1 ns the
most is 0.0009 ns (``m_result_tdata[17]``, +0.0502 ns at half load against +0.0511 ns
with no fill). The top alone turns by 0.001 ns, within the report's rounding, and
stays above its figure without fill. The typical corner
(``FILL_SWEEP_CORNER=typ``) shows the same: its worst hold falls from +0.0286 to
+0.0136 ns, and of the 58 endpoint pins under 0.1 ns, 55 fall at every step and
3 turn, by at most 0.0024 ns at ``m_result_tdata[17]`` (+0.080 ns).

This is measured on these layouts and on shares of grounded rectangles, not proved
for every path or for floating fill. A path within about 0.003 ns of its hold limit
with all of the fill could still miss at a load between. The worst flat hold with
all of the fill is +0.015 ns at the fast corner and +0.014 ns at the typical one.
Run: ``make check-fill-timing`` with each share and ``make fill-hold-sweep`` at both
corners, at 4f13931 on the release 1.1 build, whose figures without fill and with
all of it are those of the results above.

Not checked
-----------

- Floating fill is not modelled, nor its coupling between two signal nets. The
  grounded fill is an upper bound of its load. Hold between no fill and grounded fill
  was measured on shares of the grounded rectangles (above).
- The fill of one level is not seen by the other level's wires at the partition
  edges, where both keep 2 um from the outline.
- The top alone is timed with the partition's timing views, which carry no fill. The
  flat run reads the partition's filled parasitics.
- Sign-off's own timing, which gates the release, is of the layouts without fill.
- The lower lead aim costs the partition hold at its SRAM inputs: sign-off's worst
  partition hold at the fast corner fell from +0.093 ns in release 1.0 to +0.068 ns,
  at ``g_bank[2]``'s SRAM, with no fill in the timing.
