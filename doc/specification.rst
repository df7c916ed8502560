Nsanjor-RRF specification
=========================

Nsanjor-RRF is the ring fitter of the aerogel RICH detector of a forward
particle-identification processor. Events of hits and their track seeds enter,
four identical fitting engines find Cherenkov rings by a Hough vote and refit them
with a weighted algebraic circle fit, and the top returns one identified result an
event, in event order. It is built in IHP SG13G2 at 160 MHz as two levels:

================  ================================================  ========================
level             contents                                          estimate
================  ================================================  ========================
``rrf_top``       event buffers, dispatcher, reorder buffer,        22,000 cells, 6 SRAMs
                  mass assignment, configuration registers and
                  APB bridge
``rrf_engine``    link receiver, hit store, vote generator, four    26,500 cells, 5 SRAMs,
                  accumulator banks, peak finder, refit, link       placed four times
                  transmitter
================  ================================================  ========================

Every SRAM is the kit's single-port ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind the
wrapper ``rrf_sram_256x32``: 26 in all, 1.3 mm² of macro area. What is seen at the
ports and registers, with every format and arithmetic rule, is in
:doc:`interface`. This document gives the structure, the sizes and margins, and the
physical plan.

Clocks, resets and modes
------------------------

=========  ===========  ===========================================================
name       value        notes
=========  ===========  ===========================================================
clk        6.25 ns      core clock, four times the experiment's bunch clock
pclk       25 ns        APB clock, asynchronous to clk; feeds only the APB bridge
                        and its synchronizers; may be stopped between APB
                        accesses. The core does not need it, but the minimum
                        reset lengths do.
rst_n      active low   core reset, asynchronous assertion, released through
                        ``rrf_reset_synchronizer`` on clk
presetn    active low   APB reset, asynchronous assertion, released through
                        ``rrf_reset_synchronizer`` on pclk
func       mode         ``scan_en`` and ``test_mode`` are 0
shift      mode         both clocks carry the 25 MHz scan clock (40 ns);
                        ``scan_en`` and ``test_mode`` are 1, clock gates pass the
                        clock, reset synchronizers hold their outputs inactive
=========  ===========  ===========================================================

The partition takes its reset already synchronized to clk from the top. Clock gates
(``rrf_clock_gate`` on ``sg13g2_slgcp_1``, test enable from ``scan_en``) and
synchronizers (``rrf_synchronizer``, two flops) are used only through their
wrappers.

The core-in-reset flag that the APB bridge reads is the one crossing that meets a
single flop. ``rst_n`` clears the flag's two-flop synchronizer asynchronously, and the
flop ``u_config_cdc.core_in_reset`` on pclk samples that edge, so this flop alone can
go metastable, once for each assertion of ``rst_n``. Its paths end in the bridge's
control and read-data registers, and at the slow corner the longest of them leaves
20.3 ns of setup slack in the 25 ns pclk period (top layout of commit 5662eca,
extracted as sign-off extracts it). A flop of the kit resolves in well under a nanosecond,
so twenty nanoseconds of settling make a failure vanishingly rare, and a second
flop would only delay the flag by a pclk period. Release of the flag passes the
synchronizer's two flops and this one, which the reset lengths below allow for.

Top data flow
-------------

``rrf_hit_buffer`` writes hit beats into the four hit SRAMs as two 64-bit pairs
interleaved on beat address bit 0, 512 beats in all. Ingest at one beat a cycle and
dispatch at one beat a cycle then fall on different pairs on alternate cycles, and a
small skid buffer absorbs the collisions. An event keeps its first 64 beats; later
beats are accepted and dropped up to TLAST, so the input never stalls on an over-long
event (DR-10). ``rrf_seed_buffer`` keeps 128 seeds of two words in one SRAM.
``rrf_descriptor_fifo`` holds each stored event's start, hit count, flags and
sequence number until its seed is present.

``rrf_dispatch`` sends whole events over one 64-bit dispatch bus with a valid and a
ready for each engine. Its pointer moves round-robin to the next engine that can
accept, so the order is work-conserving. Before it sends an event it reserves that
event's reorder slot (sequence number modulo 32) and it sends nothing while the slot
is still occupied, so results can never fill the reorder buffer ahead of the event
that it waits for. An event of no hits takes its slot and is answered by the top
itself.

Every link between the spine and a partition passes a register slice placed beside
that partition's pin edge (dispatch, results, configuration broadcast and read-back),
and each partition takes its reset from a synchronizer of its own there, so that the
partition's port budgets hold across the 3,000 um spine.

Engine results return over four result links. ``rrf_mass_id`` takes one result at a
time, picks the ring to report, forms m² from the programmed table and compares it
with the hypothesis bounds; it writes the four result beats into the slot in
``rrf_reorder``'s SRAM (32 slots of eight words). ``rrf_reorder`` releases slots in
sequence order to ``rrf_result_out``, which drives the result stream.

Configuration
~~~~~~~~~~~~~

Every register lives on the clk side, in ``rrf_config_registers`` and in the engines'
copies (written by broadcast, read back from engine 0), so each reset has one owner.
``rrf_apb_bridge`` on pclk carries each access across ``rrf_config_cdc`` and holds
PREADY low until it completes. The bridge returns its request to idle while the core
is in reset, and its held address, data and direction registers have no reset and
load only for a new request, so neither reset can repeat or corrupt an access
(DR-13). The outcome of each reset is given in :doc:`interface`.

Engine
------

``rrf_link_rx`` takes the two header beats and the hit beats. ``rrf_hit_store``
keeps two event buffers of 128 hits in its SRAM, so that the refit of one event runs
while the next is loaded, voted and scanned. Its single port is shared in the order
link write, vote read, refit read, and the vote generator prefetches two hits (DR-9).

``rrf_vote_generator`` walks the programmed pattern around each hit inside the
32 x 32 window of center cells. A row of four slots costs two cycles whether its
votes land in the window or not. The slots of a row have different center-cell
parities, so the four votes of a row go to four different banks.

Accumulator bank pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``rrf_accumulator_bank`` owns one SRAM: center-cell parity {wy[0], wx[0]},
word address {wy[4:1], wx[4:1]}, four 8-bit saturating radius-bin counters a word.
A vote to a word whose increment is still in flight must see that increment.

=====  ================================================================
edge   step
=====  ================================================================
0      vote issued: the bank's address register loads
1      SRAM read
2      read data registered at the SRAM pins
3      address compared with the previous vote; that vote's written word
       (held in the write-data register) or the SRAM word is selected and
       incremented with saturation
4      word written (the limit is five cycles after issue)
=====  ================================================================

Reads fall on odd and writes on even edges, so a bank takes a vote every second
cycle and the only word that can be in flight at a read is the previous vote's. The
forwarding register is invalidated by reset, by a clear and by scan, so the first
vote after a clear never takes a stale word (DR-7).

``rrf_peak_finder`` reads and clears all four banks together, 256 read and 256 clear
cycles, and keeps the best four candidates by the tie rule of :doc:`interface`. After
reset each engine clears its four banks before it raises ``dispatch_ready`` (DR-11).

Refit
~~~~~

``rrf_refit`` holds ``FIT_LANES`` lanes. A lane accumulates the weighted sums of the
circle fit for one candidate from every hit read, into double-buffered sums, so that
its sequential solver (multiplier, divider and square root) works on one job while
the lane sweeps the hits for the next. Candidates are issued to free lanes as
(candidate, pass) jobs. Every candidate runs three passes unless a pass skips,
because a pass selects hits with the ring from before its solve: a pass that drops
nothing does not show that the new ring meets the cut. A solve with fewer than three
hits, a determinant below the floor, or a result out of range is skipped and flagged
and the previous ring kept (DR-14). ``rrf_link_tx`` returns the four fitted rings.

Protocol rules
~~~~~~~~~~~~~~

The two Murphi models of :doc:`models` hold only under the rules below, which the
RTL keeps.

- An event's reorder slot is its sequence number modulo 32, and the sequence number
  travels with the event through the engine and back unchanged.
- The dispatcher reserves the slot before the event's first beat, and starts no
  event, with or without hits, while that slot is in use. At most 32 events are in
  flight between the dispatcher and the reorder buffer, besides the one in the
  result output stage.
- The round-robin pointer skips engines that are clearing their banks or whose two
  event buffers are both taken; events of no hits leave it where it is.
- An engine keeps each event's header with that event's half of the hit store, so
  that the event being refitted keeps its tag while the next header is loaded.
- The reorder SRAM's single port serves one transfer at a time: the beats of one
  result, one answer to an empty event, or one release read. A slot is filled when
  the last beat of its result is written and free again when its release read ends.
- A bank issues only on even edges of its phase, and the peak scan's reads pass
  through the same compare and select as votes, so the scan may follow the last vote
  directly.
- Every clear write loads zero into the write-data register and clears the forward
  valid bit in the same cycle, and the first vote after a scan is issued no earlier
  than the scan's last clear write.
- A vote pass ends only while the peak finder is idle. A short pass (few hits times
  pattern rows) can otherwise end while the previous event's scan still drains or
  merges, and its end would go unseen, leaving its votes in the banks.
- The forward valid bit is reset by ``rst_n``; after reset the bank writes zero to
  every word and takes no vote until the last of these writes.
- Write cycles keep the SRAM's read enable low, so that its output holds the read
  word through the write edge at which the read-data register samples it, despite
  the SRAM clock lead.

Throughput
----------

With a pattern of R rows and H hits, one engine takes about ``2*H*R`` vote cycles,
512 scan and clear cycles and about 20 of pipeline fill; the load and the refit of
the previous event are hidden behind them.

=====================  ======  =======  ==============
case                   rows    engine   top (4 engines)
=====================  ======  =======  ==============
40 hits, 10 rows       10      1,332    333
40 hits, 12 rows       12      1,492    373
40 hits, 16 rows       16      1,812    453
=====================  ======  =======  ==============

Full rate (at most 400 cycles a 40-hit event) is specified up to 12 pattern rows
(48 entries), measured as the mean interval between results over a sustained run of
40-hit events, with neither the sources nor the result stream stalling, and each
event refitting four candidates in three passes. A 16-row pattern runs at about 460
cycles an event (DR-5). The refit of an event is 12 solves of 113 cycles over the
lanes' solvers, with a hit sweep a pass. At one lane, the built count, the refit of a
40-hit event takes about 1,400 engine cycles, inside the 1,492-cycle window, so events
with few pattern rows are refit-bound at about 360 cycles an event (DR-8).

Sizing
------

``FIT_LANES`` is set once from the first synthesis, to the value that brings the
partition nearest its estimate of 26,500 cells:

=====  ==================  ==============  ==============================
lanes  partition, cells    die at 62%      workload, cycles an event
=====  ==================  ==============  ==============================
3      50,258              8.05 mm²        360
2      39,545              6.94 mm²        not run
1      29,303              6.05 mm²        362
=====  ==================  ==============  ==============================

The lane count is 1. At three lanes the die misses the 7 mm² outline. The refit's
solver takes 113 cycles a solve, so at one lane the twelve solves of a 40-hit event
(about 1,400 cycles) stay hidden behind the next event's vote and scan (about 1,475
cycles). The partition is 29,303 cells, 11% over its estimate, of which the refit is
about 16,100; the top is 17,060 cells against its estimate of 22,000. Counts are from
the synthesis of the commit that the README names; the first synthesis and its
counts by unit are in the runs record of the first synthesis.

SRAM timing
-----------

At the slow corner the SRAM's clock-to-output is 5.1 ns and its address, data and
mask hold 0.85 to 0.98 ns (0.33 to 0.46 ns at the fast corner). Three rules follow.
Every SRAM output goes straight into a register at its pins, with no logic before
it. Every SRAM input is driven straight from a register. Each SRAM clock pin is
taken from a point of the tree that arrives 0.7 to 0.8 ns at the slow corner ahead
of the clock of the registers at the SRAM's pins. These are the registers that drive
its address, data, mask and control inputs and those that its outputs feed, through
any buffers and inverters added by repair. The lead is the mean of their clock
arrivals less the arrival at the SRAM clock pin, each taken midway between the early
and late arrival. With ``sg13g2_sdfrbpq_1`` at 0.295 ns derated
clock-to-output, a lead of 0.63 to 0.78 ns covers the input hold without hold cells,
and the read path keeps about 1.3 ns of slack (6.25 - 5.1 + 0.75 - setup and
uncertainty). The lead is a stated offset of the SRAM clock pins; the 0.7 ns skew
limit applies to the registers (DR-2, DR-3).

Resets
------

The behaviour of each reset alone and together is given in :doc:`interface`. The
minimum lengths follow from what each reset must clear:

- ``rst_n``: the core-reset flag crosses to pclk through two flops (up to 3 pclk
  periods), the bridge's request returns to idle, and that idle request crosses back
  to clk (2 clk cycles and 1 pclk period of sampling). 8 pclk periods (200 ns) leave
  more than a pclk period of margin. The 256-cycle bank clear runs after release and
  is not part of the length.
- ``presetn``: an access already taken by the clk side completes in at most 2 pclk
  periods of synchronizer delay and a few clk cycles, which 4 pclk periods (100 ns)
  cover.

Floorplan
---------

The outline is sized from the synthesis at 62% starting utilization at each level.
Cell area is counted after the scan swap (14.5 um² more a flop). The partition's
utilization is its cells and SRAMs over its core; the top's is its own cells and
SRAMs over the area outside the partitions. The plan's first outline and the outline
as built at one fit lane:

====================  ======================  =========================  ==========================================
item                  plan                    as built                   place
====================  ======================  =========================  ==========================================
die                   3,000 x 2,000 um        3,012.0 x 2,018.5 um,      no border: partitions reach the die edges
                                              6.08 mm², 1.49:1
partitions            1,480 x 820 um each     1,486.1 x 840.4 um each    two rows of two, the north pair mirrored
                                                                         about x, pin edges facing the spine
spine (top logic)     3,000 x 360 um          3,012.0 x 337.7 um         between the rows, across the whole width
channels              40 um                   39.84 um                   routing and repeaters only, one north and
                                                                         one south at the die's vertical center
====================  ======================  =========================  ==========================================

The partition's width is 3,096 placement sites, chosen so that both levels start at
62% and the die comes out 3:2. With cells of about 19 um², a partition is 0.75 mm² of cells and SRAMs, 1.21 mm² at
62%. Above an average of about 23.9 um² a cell, 62% no longer fits in 7 mm², and
``FIT_LANES`` is lowered (see `Sizing`_). Data flows west to east along the spine: hit pins and the
hit SRAMs at its west end with their pin edges facing the logic, the dispatcher next
to them, the seed SRAM below the north channel's mouth, the APB bridge and
configuration registers above the south channel's mouth, and the reorder SRAM, mass
assignment and result pins at its east end. Every link between the spine and a
partition is a short drop across the partition's edge, so no top net crosses a
partition. The north channel carries the seeds, the south one the APB, clocks,
resets and scan (about 125 nets against about 166 vertical Metal2 and Metal4
tracks). Inside a partition the four accumulator SRAMs form a 2 x 2 group whose pin
edges face the channel of the bank pipelines, with the vote generator beside it,
and the hit store faces the refit lanes near the pin edge. SRAMs are never rotated by
90 degrees.

Routing changed the plan in these places:

- The top's four hit SRAMs are stacked at the west end of the spine and cover the
  first 873 um of the north partitions' pin edges, so a partition's pins run only
  from x = 893.3 um to 1,466.1 um along its pin edge, with its ``clk`` pin at about
  x = 1,179.8 um, the middle of the pins rather than of the edge. Pins keep 2 um
  from each TopMetal1 strap pair.
- A partition's rows end 1.26 um short of its pin edge. Its edge rail and the grid's
  via pads otherwise stood up to 0.63 um past its outline, against the top's Metal1
  to Metal4 wires at the edge (88 DRC markers). The die height is rounded up to
  whole rows.
- The hit store sits at the partition's east end, its top edge 100 um below the pin
  edge, so that the pin edge's routing reaches the refit lanes above it.
- The seed SRAM stands just east of the north channel with its top edge against the
  spine's top, and the reorder SRAM at the spine's east end, in the middle of the
  spine's height.

Clock tree
----------

``clk`` enters on the south edge at the channel's mouth, runs up the south channel to
the spine's center and is spread along the spine to the partitions' clock pins.
The four partition clock pins are taken off the top's general tree and fed by a
balanced H trunk of their own from the root, with an ``sg13g2_buf_4`` beside each
pin, so that they arrive within a few picoseconds of each other. The top's own
registers start behind a chain of buffers at the root, sized so that their mean
arrival equals the partitions' registers (the pin arrival plus the partition's
mean register latency from its timing view). Insertion delay is at most 3.0 ns within a partition
and at most 5.1 ns from the block's clock pin to any sink; the skew over all
registers of the block, measured flat, is at most 0.7 ns, because the readout and
trigger neighbours exchange data with the block unretimed. The top's tree is
balanced against the latency that the partition's timing view reports. SRAM clock
pins are joined to the tree after it is built, at the point that gives their lead.

Parasitics
----------

Routed layouts are timed on the parasitics that sign-off uses. The layout is
extracted with the kit's nominal rules after every cut layer is given the technology
LEF's resistance (Cont 22 Ω, Via1 to Via4 20 Ω, TopVia1 4 Ω, TopVia2 2.2 Ω), and
the slow and fast corners take 1.12 and 0.88 times the nominal capacitance. The route
ECO and the final reports of both levels read these files, one for each corner.

Before routing, the estimates take the LEF's cut resistances at every corner. Their
wire values are the ones below, fitted to the nominal extraction of the signed-off
layouts of both levels, with the capacitance scaled for each corner as above. Each
net's extracted capacitance and resistance is matched, by least squares, to its
routed length on each layer, with the vias at the LEF's resistance. Placement
estimates, which know no layers, take the whole nets' totals over their routed
length and leave the vias' resistance out, since it does not grow with length.
``make rc-fit`` fits them again from the last routed layouts.

=====================  ================  ========================  ========================
layer                  R (Ω/µm)          C, partition (fF/µm)      C, top (fF/µm)
=====================  ================  ========================  ========================
Metal1                 0.68              0.094                     0.078
Metal2                 0.46              0.155                     0.206
Metal3                 0.45              0.167                     0.167
Metal4                 0.44              0.133                     0.199
Metal5                 0.44              0.128                     0.157
TopMetal1              0.012             (not used)                0.097
signal nets, whole     0.45 to 0.46      0.155                     0.169
clock nets, whole      0.42 to 0.45      0.121                     0.129
=====================  ================  ========================  ========================

The fit leaves a mean error of 13.5% in a partition net's capacitance and 16.2% in a
top net's, because coupling depends on each wire's neighbours. The top's lower
layers carry more capacitance per micron than the partition's, because its wires run
denser in the spine.

The layout tool applies layer values to its own forecast of each net's layers. On
the signed-off layouts its estimates with the fitted values read the clock nets 14%
(partition) and 24% (top) heavier than sign-off at the slow corner, and put the top
registers' mean clock latency at 2.79 ns against sign-off's 2.51 ns. Its forecast
from the kit's rules, with the LEF's cut resistances, gave 2.48 ns, read the clock
nets within 2% and the signal nets 14% (partition) and 10% (top) light, and read
resistance within 10%. The flow therefore lets the layout tool estimate wires from
the rules and keeps the fitted values for other tools' estimates, such as the own
checks of a placed layout. The rules carry no corner, so the layout tool's estimate
is the same at both corners.

Transition limit
----------------

The slow library characterizes every delay arc for input transitions from 0.0186 to
2.5074 ns, at 0.0186, 0.0966, 0.174, 0.3294, 0.6408, 1.263 and 2.5074 ns, and sets
``default_max_transition`` to 2.5074 ns. Above 0.64 ns the delay tables are
interpolated across a doubling of the transition, and the setup and hold tables have
only four points (0.0186, 0.516, 1.263 and 2.507 ns). The limit on every net is
therefore a tenth of the 6.25 ns period, 0.625 ns, which keeps each arc at or below
the last close point of the delay tables. It is set
by ``set_max_transition`` at both levels and in both modes, and scan shift keeps it
although its clock is slower. The SRAM inputs keep their own tighter limit of
0.595 ns, where their tables end. Clock nets fall under the same limit, and the tree
is built to 0.15 ns at its sinks, so no separate clock-path limit is set.

The repairs after placement, after the clock tree and after global routing work to
this limit on the estimates. The route ECO then reads the slow corner on the
extracted parasitics and gives every driver of a net that is still over the limit
the next drive strength, or a buffer where the library has no larger size. The nets
over the limit are listed by a separate timing session on the extracted layout,
because the layout tool computes no transition on a net held constant, such as the
buffered net of a tie cell, and sign-off limits those nets too.

Power grid
----------

The partition's grid is Metal1 rails, Metal5 straps and TopMetal1 straps, with its
supply pins on TopMetal1. The top's grid is Metal1 rails and TopMetal1 straps in the
spine and TopMetal2 straps over the whole die, joined to the partitions' TopMetal1
pins by vias alone, with no ring. The SRAMs' supply pins are upright Metal4 stripes
(VDD on the lower 38.8 um, VDDARRAY from 45.5 um up, VSS full height), so at both
levels every SRAM is crossed by Metal5 straps with a VDD strap in each band for each
orientation (DR-4). A TopMetal2 line wider than 5 um keeps 5 um to its neighbour
where they run side by side for over 50 um. The 2% static drop is shared: 1.0%
inside a partition and 1.0% at the top, since the drops of the levels add.
Partitions route signals on Metal1 to Metal5; the top routes signals up to
TopMetal1 and puts only supply on TopMetal2.

Scan
----

Mux-D scan flops are swapped in after the floorplan and stitched by location after
global placement. Each engine has four chains and the top three clk chains and one
pclk chain; all reach ``scan_in`` and ``scan_out`` at the top (chain numbers in
:doc:`interface`). No chain mixes clk and pclk, no chain ends on a synchronizer's
first stage, and no chain is longer than 3,000 flops.

Kit-update ECO
--------------

The frozen design uses the whole library in synthesis and timing repair. Hold repair
uses ``sg13g2_buf_2`` and larger only, never delay cells or ``sg13g2_buf_1``, so that
no hold fix has to be rebuilt at twice its area when the update removes them. The
ECO builds the updated kit views at build time, replaces every banned instance in
place, legalizes with all other cells locked, repairs timing and reroutes only the
touched nets. The engine is changed once and its new views serve all four
placements. The frozen design keeps its placement whitespace spread evenly and
closes with setup margin that the 12% wire load can use.

The raised capacitance slows the registers' clock more than an SRAM's short clock
branch, which lengthens the SRAM clock leads by 0.03 to 0.07 ns. The ECO therefore
measures each lead over the registers at the SRAM's pins and, for a lead over
0.78 ns, sizes the SRAM's own clock buffer, adding one ``sg13g2_buf_2`` at the pin
where sizing alone is not enough, so that the lead comes nearest 0.75 ns.

The update removes these masters:

==========================================  ==========================================
banned master                               ECO replacement
==========================================  ==========================================
``sg13g2_inv_1``                            ``sg13g2_inv_2``
``sg13g2_buf_1``                            ``sg13g2_buf_2``
``sg13g2_nand2_1``                          ``sg13g2_nand2_2``
``sg13g2_nor2_1``                           ``sg13g2_nor2_2``
``sg13g2_nand2b_1``                         ``sg13g2_nand2b_2``
``sg13g2_nor2b_1``                          ``sg13g2_nor2b_2``
``sg13g2_dlygate4sd1_1``, ``sd2_1``,        ``sg13g2_buf_2``
``sd3_1``
==========================================  ==========================================

The update names x1 NAND2 and NOR2 cells without saying whether the versions with
one inverted input count. The stricter reading is taken, so ``sg13g2_nand2b_1`` and
``sg13g2_nor2b_1`` are banned as well. The kit has no larger delay cell, so a delay
cell becomes the buffer of the same function.

Spare cells
-----------

Both ECO levels carry groups of spare cells, so that a later fix can be made in the
metal layers alone. The groups are placed after the kit-update repair and before
fill, in the whitespace only, with every other cell locked, and the only new wires
are their tie nets. The partition gets its groups once, so each of its four
placements carries them. The top places its own in the spine and the channels.
Every spare instance and tie net is named ``spare_NN_...``, NN being the group
(``spare_07_nor2_2_1``, ``spare_07_low_2``), so that a later change finds them by
query and can list them among the exceptions of its frozen comparison.

A group holds the gates of a small fix, all masters of the updated kit:

====================  =====  ==========================================
master                count  note
====================  =====  ==========================================
``sg13g2_nand2_2``    2
``sg13g2_nor2_2``     2
``sg13g2_a21oi_2``    1
``sg13g2_o21ai_1``    1      the kit has no larger OAI
``sg13g2_inv_2``      1
``sg13g2_inv_4``      1
``sg13g2_buf_4``      1
``sg13g2_mux2_2``     1
``sg13g2_xor2_1``     1      the kit has no larger XOR
``sg13g2_dfrbp_1``    1      Q and Q_N
``sg13g2_tielo``      3      eight inputs each
``sg13g2_tiehi``      1      the flop's reset
====================  =====  ==========================================

That is 16 cells and 215.9 um² a group. Every input is held by a tie cell of its
own group, never by a rail, so that a fix cuts only metal to reuse it. A tie cell
drives at most eight inputs, the library's fanout limit. The flop's clock and data
are tied low and its reset high, so its clock pin is off the clock tree and it never
switches. Its state after power-up is unknown and reaches nothing, because every
spare output is left open. A fix that takes the flop connects its clock to a leaf
of the tree, whose balance must then be checked again. Spares and their tie nets are
dont_touch, so that no repair sizes or removes them.

Reach
~~~~~

A fix is taken to be new logic between registers. A register's output drives a
wire to a group, one or two of its gates form the new function, and the last gate
drives a wire back to a register or SRAM input, both wires on Metal2 to Metal4. The
register's output must then drive its own load, the wire and the spare's input
within the 0.625 ns transition limit. That limit, not the period, sets how far a
group may be:

==============================================  ==============  ==============
figure, slow corner                             partition       top
==============================================  ==============  ==============
wire, heaviest of Metal2 to Metal4 (fitted      0.210 fF/um     0.259 fF/um
value, raised 12% and scaled by 1.12)           (Metal3)        (Metal2)
load that brings ``sg13g2_sdfrbpq_1`` Q to      0.0976 pF       0.0976 pF
0.625 ns, at a 0.15 ns clock edge
median load of a register output, ECO layout    0.025 pF        0.025 pF
spare input, every gate but ``inv_4``           0.0055 pF       0.0055 pF
left for the wire                               0.0671 pF       0.0671 pF
reach                                           319 um          259 um
==============================================  ==============  ==============

At the reach a fix of a NAND and a NOR takes about 1.9 ns: 0.78 ns from clock to
output at the full load, 0.21 ns in the NAND, 0.43 ns in the NOR as it drives the
wire back, 0.47 ns of setup, and under 0.01 ns in each wire at 0.45 Ω/um. The period
leaves 6.06 ns after the uncertainty. A register with more than the median load
reaches less, in proportion, for example 200 um in the partition and 162 um at the
top at the 90th percentile (0.05 pF).

Count and placement
~~~~~~~~~~~~~~~~~~~

The groups take 1.5% of the level's standard-cell area, rounded up to whole
groups. That is 42 groups in the partition (of 601,800 um² of cells) and 32 at the
top (of 447,600 um²). Where that count cannot bring every register and SRAM pin
within reach, the ECO adds groups up to 2% and stops beyond it.

The first group starts at the middle of the level and each further one at the pin
farthest from those before it. Every group then moves to the middle of its pins'
span along the two diagonals, where the farthest Manhattan distance is least, and
the best of thirty rounds is kept. A target must lie where the gaps of the rows
around it hold a whole group and one gap takes its flop. The cells then go, the
widest first, into the nearest gaps that no Metal1 wire of a routed net crosses, so
that few existing wires have to move. The ECO stops if any register or SRAM pin lies
beyond the reach from the farthest cell of its nearest group, or if any supply pin
of a spare is not on VDD or VSS.

Sign-off's equivalence and RTL comparisons pass over logic that drives nothing, so
the ECO's copy of the synthesized netlist holds no spares. The flat timing and
floorplan checks leave the spare flops out of the clock sinks and the scan swap by
their name.

Metal-only ECO of the top
-------------------------

Revision 2 of the top (``ID`` 0x52524602) adds the pairing bits of ``STATUS`` in
the metal layers alone, on the kit-update ECO's final database of the top before
fill, as the level ``rrf_top_metal_eco``. No cell is added, removed, moved or
resized, tie and filler cells included, and the four placements hold the released
``rrf_engine_eco`` unchanged. The RTL change is a patch on a copy of the frozen
RTL, so the frozen design and the kit-update ECO rebuild as released.

Function
~~~~~~~~

In the RTL the seed buffer flags a stored seed while its head is claimed or a fetch
starts, which covers the five cycles of fetch after a pop, and an event waits while
the descriptor FIFO is not empty and no seed is stored::

    seed_stored   = read_claimed | read_start
    event_waiting = pending & !seed_stored

Both are read in ``STATUS`` bits 1 and 2, and ``ID`` bit 0 clears and bit 1 sets.
The netlist has no net for either register select, because synthesis spreads the
address decode through the read multiplexer. The patch therefore builds the one
decode that it needs from nets of that multiplexer, and changes each of the three
response registers only where its new value differs:

==============================  =================================================
term                            function
==============================  =================================================
``even_word``                   address[9:2] = 0 and address[0] = 0 (``ID`` or ``STATUS``)
``cap``                         access_valid & access_done, the response's load enable
bit 0                           D' = D & !(cap & even_word & !address[1])
bit 1                           D' = D | cap & even_word & (!address[1] | seed_stored)
bit 2                           D' = D | cap & even_word & address[1] & event_waiting
==============================  =================================================

D is the register's D net of revision 1, ``cap ? read_data : q``. Whenever a term
above is 1, revision 1 reads 0 in that bit (``ID`` bit 1 and bit 2, ``STATUS`` bit 1
and bit 2), so the OR needs no mask, and the AND clears only ``ID`` bit 0. The
existing nets used are the register outputs of ``read_claimed`` and of address bits
0, 1 and 4, the decode terms for address[9:5] = 0 and address[3:2] = 0, the FIFO's
``pending`` and the fetch start ``read_start``, and the buffered copies of ``cap``.

Gates
~~~~~

The patch takes 22 gates of five groups, each group the one nearest the logic that
it serves (eco/pairing_status_gates.tcl):

=====  ==========================  ====================================================
group  near                        gates
=====  ==========================  ====================================================
20     seed buffer                 NOR2, INV (seed_stored), NAND2, BUF4 (event_waiting)
01     address registers           2 NOR2, 2 NAND2, INV2, OAI21, INV4, BUF4
13     response register, bit 0    NAND2, MUX2
28     response register, bit 1    INV4, 2 NAND2, INV2
32     response register, bit 2    2 NAND2, NOR2, MUX2
=====  ==========================  ====================================================

The three long wires start at a BUF4 or INV4 (group 01 to 13 is 400 um, 01 to 28
590 um and 20 to 32 470 um, Manhattan), because a two-input gate of the groups
brings such a wire over the 0.625 ns transition limit. Each group takes ``cap`` from the buffered copy
beside it, so the capture enable's root takes no new load. The capture path of bit 1
is the top's longest into these registers (5.58 ns at the slow corner before the
patch), so its new D is an inverter and a NAND2 (0.25 ns), where a MUX2 took 0.41 ns
and missed by 0.091 ns.

Taken pins and the stage
~~~~~~~~~~~~~~~~~~~~~~~~

The only existing pins that move are the D pins of ``response_read_data[0]``,
``[1]`` and ``[2]`` in ``u_config_cdc``. The stage (flow/metal_eco.tcl) finds each
gate's spare by query in the group nearest its anchor instance, checks that the
spare's output is open and its inputs on its group's tie nets, cuts the ties, wires
the gates and moves the three pins. It then compares every signal pin's net and
every instance's master and place with the start: a changed pin that is neither a
used spare's nor one of the three stops the stage, as does any changed placement. A
patch that also moves bit 3's D pin is the stage's bad input
(tests/cases/metal_eco_one_pin_more.tcl).

Only the touched nets are rerouted, globally on Metal2 to Metal4, and the detailed
router takes them on the global route's guides. The router may move neighbouring
wires to clear a violation, and the stage counts them. A diode is a cell, so the
stage fails on any antenna violation instead of repairing it.

The top keeps the fill of its released GDS. A released fill shape is removed only
where a new or moved wire bars it by the fill rules, and fill is added only in the
kit's density windows that the change reaches, where one falls under its minimum. The
partition with its fill, and the Activ and GatPoly fill, stay as released, and the
refill stops if the changed top differs from the released one outside the metal
stack or the released top holds no fill. A comparison of the top's GDS with release
1.1's, layer by layer, fails on any difference in a front-end layer. Later metal-only
changes, the derivative's included, start from their released level's GDS in the
same way.

Sign-off proves the patch: ``equiv`` against the patched RTL's synthesis with the
kit-update ECO's master swaps, ``rtl`` against the patched RTL, and ``frozen``
against the kit-update ECO's final DEF, with base layers, ports, pins, pin order and
outline kept.

Low-power derivative
--------------------

The derivative ``rrf_engine_lp``, placed four times under ``rrf_top_lp``, carries the
function of revision 2 and replaces release 1.2 in place: ports, pin shapes, pin
order, outline, SRAM and partition places, power grid and layers are those of
``rrf_engine_eco`` and ``rrf_top_metal_eco``, and every limit of the kit-update ECO
levels holds. It is built afresh on the updated kit from the same RTL, with the
enable registers' clocks gated.

Gating
~~~~~~

Synthesis turns each register enable of at least eight bits into ``sg13g2_slgcp_1``
gates, at most eight registers behind a gate, so that no buffer is needed behind it
within the kit's fanout limit of eight. Eight is the width at which the gating
estimate (runs/low_power.rst) saves most a register at the workload's mean enable
duty. Registers already behind the design's own gates, the synchronizers' registers
and the SRAM clock pins get no gate, and registers with no enable stay ungated. The
aims are at most 36.0 mW for the partition and 173.7 mW for the block on the
release workload, 20% below the kit-update ECO levels.

In ``shift`` every gate passes the clock, because the scan stage puts each gate's
test enable on ``scan_en``; in ``func`` and in capture the gate's enable decides.
The enable's setup and hold at the gate's clock pin form the path group
``clock_gating``, reported at every corner. A gate whose registers span more than
200 um (half the perimeter of their box) is cloned before detailed placement, one
clone for each part, so that the gated branch stays short.

Clock tree
~~~~~~~~~~

The tree is built through the gates with the limits of the released levels. Each
SRAM's lead is aimed at 0.73 ns and tuned against the mean clock of the registers at
that SRAM's own pins, the reference of the flat check, since the gates delay the
address and write-data registers behind them and leave the read-data and enable
registers free. An SRAM branch may take up to four buffers from the tree's root.

Compact derivative
------------------

The derivative ``rrf_engine_compact``, placed four times under ``rrf_top_compact``,
carries the low-power derivative's function (revision 2), gating and limits on a
smaller die. Its ports, the edge of every pin and the order of the pins along each
edge are those of ``rrf_engine_lp`` and ``rrf_top_lp``; the outline, the pin places
and the SRAM and partition places change, so it is not a drop-in replacement.

Outline
~~~~~~~

The released levels keep the mission's starting utilization of 62%. The compact
partition starts at 69.6% of its own area, which the area estimate
(runs/area_recovery.rst) chose from the growth of the low-power layouts from
floorplan to route and from their congestion map. The die is 3:2 and at most
5,400,000 um². The floorplan derives it from those settings: the partition's area
from its cells and SRAMs at 69.6%, its height rounded to the row grid and its width
down to the site grid, so that two partitions and the 39.84 um channel across and two
partitions and the spine up stay within the goal and the aspect. The spine holds the
two stacked rows of hit buffer SRAMs with a halo of 10 um on both sides of each row
and 60 um of hit logic between them, 337.68 um on the row grid.

============================  =========================
die                           2,844.96 x 1,897.56 um
partition                     1,402.56 x 779.94 um
spine, channel                337.68 um, 39.84 um
starting utilization          69.6% partition, 64.1% top
============================  =========================

The partition's pins keep their x places on its north edge, which is shorter but
still reaches past the last pin; the top's pins move with the channel or the spine
beside them. The accumulator banks keep their 2 x 2 group in the south-west corner,
with 160 um between the bank rows and 80 um between the columns. The gap between the
upper banks holds no cell: it is a routing corridor for the nets between the banks'
channel and the peak finder and vote logic north of the group, which overflowed the
released 20 um gap.

Gating and clock tree
~~~~~~~~~~~~~~~~~~~~~

Synthesis gates as in the low-power derivative, except the enable groups whose
estimated saving is negative, the dispatch and result slices with their enables on
in 99% of cycles (runs/gating_losing.txt): at least 106 gates at the top and 56 in
the partition. Each SRAM's lead is aimed at 0.73 ns in the tree's own estimates, as
in the low-power derivative: routing moves a lead by up to 0.04 ns either way from
the tree's figure and the grounded fill adds about 0.014 ns, and at 0.745 ns the tree
could not bring two banks past 0.684 ns. The top's trunk
balances the mean clock of the partition's port registers, which its views give
beside the mean of all its registers. The hold repair after global routing at the top keeps no margin, so that it
repairs misses and leaves out its padding of narrow paths whose clocks part at the
tree's root; the clock tree stage's repair keeps 0.08 ns.

Bands of four rows every 200 um in both channels between the partitions are kept free
of cells until the spare cells are placed, so that every register in a channel has a
spare group within its reach. The top's TopMetal2 straps are offset so that they fall
on the same places over every partition, the mirrored north row included, which
leaves the partition's own TopMetal2 fill the same lanes in all four placements.
