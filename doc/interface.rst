Nsanjor-RRF interface
=====================

Nsanjor-RRF takes events of hits and their track seeds, finds and refits up to four
Cherenkov rings an event in four fitting engines, assigns a particle hypothesis to
one ring and returns one result an event, in event order. This document gives what
is seen at the ports and registers of the top level (``rrf_top``) and of the
partition (``rrf_engine``), with every format and arithmetic rule that the reference
model and the testbench need. All data ports are synchronous to ``clk`` except the
APB port, which is synchronous to ``pclk``.

Ports of rrf_top
----------------

===================  =====  ======  =====================================================
port                 dir    width   function
===================  =====  ======  =====================================================
clk                  in     1       core clock, 160 MHz
rst_n                in     1       core reset, active low, asynchronous assertion
pclk                 in     1       APB clock, 40 MHz, asynchronous to clk
presetn              in     1       APB reset, active low, asynchronous assertion
s_hit_tvalid         in     1       hit stream, AXI4-Stream
s_hit_tready         out    1
s_hit_tdata          in     64      two hits a beat, lower hit in bits 31:0
s_hit_tkeep          in     8       see `Hit stream`_
s_hit_tlast          in     1       last beat of an event
s_seed_tvalid        in     1       seed stream, AXI4-Stream
s_seed_tready        out    1
s_seed_tdata         in     32
s_seed_tlast         in     1       last beat of a seed packet
m_result_tvalid      out    1       result stream, AXI4-Stream
m_result_tready      in     1
m_result_tdata       out    64
m_result_tlast       out    1       last beat of a result packet
psel                 in     1       APB completer
penable              in     1
pwrite               in     1
paddr                in     12      byte address, bits 1:0 ignored
pwdata               in     32
prdata               out    32
pready               out    1
pslverr              out    1
scan_en              in     1       scan shift enable, 0 in functional mode
test_mode            in     1       scan test mode, 0 in functional mode
scan_in              in     20      scan chain inputs
scan_out             out    20      scan chain outputs
===================  =====  ======  =====================================================

Scan chains 4e to 4e+3 are those of engine ``u_engine<e>``, chains 16 to 18 are the
top's own ``clk`` chains and chain 19 its ``pclk`` chain. In functional mode
``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is not defined.

Every stream output holds TVALID and its payload stable from the cycle that TVALID
rises until the transfer (TVALID and TREADY high on a rising edge of ``clk``),
including on the last beat of a packet. TVALID never depends on TREADY. The
stream rules follow "AXI-Stream Backpressure Bubble Verification" and "AXI4
Handshake Violation Assertions". Stream inputs are expected to keep the same rules.

Data formats
------------

Hit word
~~~~~~~~

=====  =====  ===========================================================
bits   name   meaning
=====  =====  ===========================================================
7:0    x      pixel column, 0 to 255
15:8   y      pixel row, 0 to 255
27:16  time   hit time, unsigned, in the detector's time bins
31:28         ignored
=====  =====  ===========================================================

Hit stream
~~~~~~~~~~

A hit event is a packet that ``s_hit_tlast`` closes. Every beat but the last
carries two hits. The last beat carries no hit when ``s_hit_tkeep[0]`` is 0, one hit
(bits 31:0) when ``s_hit_tkeep[0]`` is 1 and ``s_hit_tkeep[4]`` is 0, and two when
both are 1. The other bits of ``s_hit_tkeep`` and ``tkeep`` of the other beats are
ignored. A source sends 8'hFF, 8'h0F on a last beat with one hit, and a single beat
of 8'h00 with TLAST for an event of no hits.

An event keeps its first 128 hits (64 beats). Later beats are accepted and dropped up
to TLAST. The event's result has the hit overflow flag when the event carried more
than 128 hits by the rule above; a 65th beat that carries no hit does not set it. The stored hit count of
an event is the number of hits that it kept, 0 to 128.

Seed stream
~~~~~~~~~~~

A seed is a packet that ``s_seed_tlast`` closes. Its first beat is seed word 0 and
its second seed word 1. A packet of one beat leaves seed word 1 at zero; beats after
the second are accepted and dropped. A packet of any length other than two sets the
seed length flag of the event that it pairs with.

=======  ======  =====  ================================================
word     bits    name   meaning
=======  ======  =====  ================================================
0        7:0     cx     predicted ring center, pixel column
0        15:8    cy     predicted ring center, pixel row
0        27:16   ct     track time, in the hit time's bins
0        31:28          ignored
1        15:0    p      momentum, unsigned, MeV/c
1        31:16   track  track number, returned in the result
=======  ======  =====  ================================================

Pairing
~~~~~~~

The k-th hit event that is stored is paired with the k-th seed that is stored,
both counted from the last ``rst_n``. An event waits in the top until its seed has
arrived. The track number returns in the result, so that a missing or extra seed
upstream shows there as a shift of track numbers. Events receive a 16-bit sequence
number in storage order, starting at 0 after ``rst_n`` and wrapping.

Pairing check (revision 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 of the block (``ID`` 0x52524602, the metal-only ECO of release 1.2) adds
two read-only bits to ``STATUS`` that let software check the pairing at a stop.
Revision 1 (``ID`` 0x52524601, releases 1.0 and 1.1) reads both bits as 0.

- Bit 1 ``seed_stored`` is 1 while a stored seed has not yet left with its event.
- Bit 2 ``event_waiting`` is 1 while an event is stored and no seed is stored.

A seed counts from the cycle in which the seed buffer has written it, a few ``clk``
cycles after its last beat is accepted, until its event is dispatched to an engine.
After a dispatch the seed buffer fetches the next seed's words from its memory for
about five cycles; that seed counts as stored during the fetch, so that neither bit
changes between one dispatch and the next head. An event counts from the cycle in
which its descriptor is stored until it is dispatched. While events and seeds are
both stored, ``seed_stored`` is 1 and ``event_waiting`` is 0, whatever the counts,
because the two are paired as engines come free. Only at a stop, once every event
that has a seed has been dispatched, do the bits give the sign of the difference of
the two counts. At most 16 events wait in the top, the depth of the descriptor
queue. The hit input stalls (``s_hit_tready`` low) once fewer than three entries are
free, and the events already past that check fill them.

The check at a stop:

1. Hold both sources at one event boundary: each stops after the last beat of an
   event's packet, and software waits until that beat has been accepted.
   ``CONTROL.run`` stays 1.
2. Poll ``STATUS``. Once ``idle`` is 1, ``seed_stored`` 1 means an extra seed: a
   seed is stored with no event to take it. ``event_waiting`` held at 1 once the
   engines are done, that is once results sent in ``COUNTS`` no longer changes
   (``idle`` stays 0, since the waiting event is still stored), means a missing
   seed. Both 0 with ``idle`` 1 is a stop with equal counts.
3. Only then clear ``CONTROL.run``.

Clearing ``run`` before the sources are held discards every packet that starts later
on either stream (see Run control). If the two streams are not at the same event
when ``run`` is cleared, the discarded packets differ in number on the two streams,
so the check reports a slip that upstream did not make, and after a restart the
later events pair with the wrong seeds until ``rst_n``.

The bits show only the net difference at the stop. Two slips that cancel, such as
a lost hit packet at one event and a lost seed at a later one, leave both bits 0
while the events between them were paired with the wrong seeds. The track numbers
in the results remain the check for mispaired events.

Both bits are 0 after ``rst_n``, which drops every stored seed and event.
``presetn`` alone leaves them as they are. Both bits are sampled in the one ``clk``
cycle in which the core answers the read, and change together at one clock edge
(a dispatch clears ``seed_stored`` and ``event_waiting`` together, or neither), so
a read never shows half of a change. A dispatch in the sampling cycle or later is
not seen: the read returns the value before it. A dispatch in an earlier cycle is
seen. A seed whose last beat is accepted in the sampling cycle or in the few
cycles before it, while the seed buffer has not yet written it, is not yet
counted: the read returns the value before the seed.

Run control
~~~~~~~~~~~

``CONTROL.run`` (0 after ``rst_n``) decides what happens to packets that start.
A hit packet or seed packet whose first beat is transferred while ``run`` is 0 is
accepted and discarded in full, up to its TLAST. A packet whose first beat is
transferred while ``run`` is 1 is stored in full, whatever ``run`` does later.
Software configures the block, holds both sources at the same event boundary, sets
``run`` and then releases the sources. After ``rst_n`` alone the block therefore
discards traffic until software has configured it again and set ``run``, so the
sources must be restarted at an event boundary, and no stale pairing survives a
core reset.

Result stream
~~~~~~~~~~~~~

Every stored event, empty ones included, gives exactly one result packet of four
beats, in sequence order. ``m_result_tlast`` is high on beat 3.

====  ======  =================  ==========================================================
beat  bits    name               meaning
====  ======  =================  ==========================================================
0     15:0    sequence           the event's sequence number
0     31:16   track              seed word 1 bits 31:16
0     47:32   momentum           seed word 1 bits 15:0
0     55:48   flags              bit 0 hit overflow, 1 seed length, 2 empty event, 3 no ring
0     63:56   stored_hits        hits stored for the event, 0 to 128
1     3:0     particle           hypothesis 0 to 3, 4'hE no match, 4'hF no ring
1     5:4     ring_index         candidate reported (0 when none)
1     6       ring_found         1 when a valid candidate is reported
1     7                          zero
1     15:8    ring_hits          hits kept by the reported ring
1     47:16   mass_squared       m², signed, MeV², zero when particle is 4'hF
1     63:48                      zero
2     13:0    center_x           reported ring, signed, 1/16 pixel
2     27:14   center_y           reported ring, signed, 1/16 pixel
2     38:28   radius             reported ring, unsigned, 1/16 pixel
2     46:39   peak_count         votes of the candidate's peak
2     48:47   bin                radius bin of the candidate's peak
2     50:49   passes             refit passes completed, 0 to 3
2     51      skipped            a refit pass was skipped
2     63:52                      zero
3     31:0    candidate_hits     hits kept by candidate c in bits 8c+7:8c
3     35:32   candidate_valid    bit c for candidate c
3     39:36   candidate_skip     bit c for candidate c
3     47:40   candidate_passes   passes of candidate c in bits 2c+41:2c+40
3     63:48                      zero
====  ======  =================  ==========================================================

Beat 2 is zero when no candidate is valid. ``no ring`` (flag bit 3) is set exactly
when ``particle`` is 4'hF. An empty event has flag bit 2 and bit 3 set, particle
4'hF and beats 2 and 3 zero.

Ring finding
------------

Center cells and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A center cell is 4 x 4 pixels. A hit's cell is (x >> 2, y >> 2). An event's window is
32 x 32 cells whose origin is ``ox = (cx >> 2) - 16``, ``oy = (cy >> 2) - 16``
(signed). Window cell (wx, wy), each 0 to 31, has its center at pixel
``(4*(ox + wx) + 2, 4*(oy + wy) + 2)``.

The vote pattern
~~~~~~~~~~~~~~~~

The pattern has 16 rows of four slots. ``PATTERN_ROWS`` selects how many rows are
used (1 to 16). Slot s of a row holds an enable, an offset (dx, dy) in cells, signed,
-32 to 31, and a radius bin 0 to 3. Bit 0 of dx is always s[0] and bit 0 of dy is
always s[1], whatever was written, so the four slots of a row have different
parities and their votes go to four different banks.

For every stored hit, in storage order, and every used row in order, each enabled
slot votes for window cell ``(hx + dx - ox, hy + dy - oy)``, where (hx, hy) is the
hit's cell, when both coordinates lie in 0 to 31. A vote adds 1, saturating at 255,
to the counter of the slot's bin in that cell. Votes that fall outside the window
are dropped. The order of votes does not change any result.

Peak finding
~~~~~~~~~~~~

After the last vote every cell and bin counter is a candidate with score equal to
its count; a count of 0 is never a candidate. The best four are kept, higher count
first, and among equal counts the lower index ``(wy*32 + wx)*4 + bin`` first. They
are candidates 0 to 3; fewer than four exist when fewer counters are non-zero. All
counters are zero again before the next event votes.

Refit
~~~~~

Each candidate is refitted from its own ring, passes 1 to 3, all candidates
independently. Fixed point: a ring is (a, b, r), each in 1/16 pixel. The candidate's
reference point is its cell center (ax, ay) in pixels, and its starting ring is
``a = 16*ax``, ``b = 16*ay``, ``r = RADIUS_INIT[bin]``.

Hit weight: ``w = W_IN`` when ``|time - ct| <= TIME_WINDOW``, else ``W_OUT``
(``WEIGHTS`` register). For a hit at pixel (x, y) a pass with ring (a, b, r) uses

- ``u = x - ax``, ``v = y - ay`` (integers);
- ``du = 16*x - a``, ``dv = 16*y - b``, ``d2 = du² + dv²`` (1/256 pixel²);
- ``lo = max(r - CUT, 0)²`` and ``hi = (r + CUT)²``, with ``CUT`` from ``BAND_CUT``.

The hit is kept when ``w > 0``, ``|u| <= 127``, ``|v| <= 127`` and
``lo <= d2 <= hi``. Over the kept hits, with ``z = u² + v²``, the pass forms
``K`` (the number of kept hits) and the weighted sums ``N = Σw``, ``Su = Σwu``,
``Sv = Σwv``, ``Suu = Σwu²``, ``Svv = Σwv²``, ``Suv = Σwuv``, ``Sz = Σwz``,
``Suz = Σwuz`` and ``Svz = Σwvz``. All arithmetic below is exact integer arithmetic.

1. Skip when ``K < 3``.
2. ``Cuu = N*Suu - Su²``, ``Cvv = N*Svv - Sv²``, ``Cuv = N*Suv - Su*Sv``,
   ``Cuz = N*Suz - Su*Sz``, ``Cvz = N*Svz - Sv*Sz``.
3. ``det = Cuu*Cvv - Cuv²``. Skip when ``det`` is 0 or ``det < DET_FLOOR * 2^32``.
4. ``P = Cuz*Cvv - Cvz*Cuv``, ``Q = Cvz*Cuu - Cuz*Cuv``,
   ``da = trunc(8*P / det)``, ``db = trunc(8*Q / det)`` (quotients rounded toward
   zero). Skip when ``|da| > 2047`` or ``|db| > 2047``.
5. ``T = 256*Sz - 32*(da*Su + db*Sv)``, ``s = trunc(T / N) + da² + db²``. Skip
   when ``s < 0``.
6. ``r' = floor(sqrt(s))``. Skip when ``r' > 2047``.
7. The new ring is ``a' = 16*ax + da``, ``b' = 16*ay + db``, ``r'``.

A pass that does not skip replaces the ring and counts as completed, and the
candidate's ``hits`` becomes its ``K``. Three passes always run unless one skips. A
skip ends the candidate's fit: it keeps the ring of the last completed pass (the
starting ring when pass 1 skips), with ``skipped`` set, ``passes`` the number
completed and ``hits`` that of the last completed pass (0 when none completed).

Identification
~~~~~~~~~~~~~~

The reported candidate is the valid one with the most ``hits``, the lower index on a
tie. When no candidate is valid, or its ``hits`` is below ``MIN_HITS``, the particle
is 4'hF and the no-ring flag is set. Otherwise, with ``k = MASS_TABLE[r >> 6]``
(signed 16-bit) and ``p`` the momentum, ``m2 = (p*p*k) >> 16`` (arithmetic shift,
rounding toward minus infinity), and the particle is the lowest hypothesis h with
``HYP_LOW[h] <= m2 <= HYP_HIGH[h]`` (signed), or 4'hE when none matches.

Configuration registers
-----------------------

Addresses are APB byte addresses. Every register resets to the value shown on
``rst_n``, except ``BRIDGE_STATUS``, which resets on ``presetn``. Unmapped addresses
read as zero, ignore writes and complete without PSLVERR.

=========  ===============  ====  ========  ================================================
address    name             type  reset     fields
=========  ===============  ====  ========  ================================================
0x000      ID               RO    see       52524601 (revision 1), 52524602 (revision 2)
0x004      CONTROL          RW    0         bit 0 run
0x008      STATUS           RO    0         bit 0 idle: no event stored, in an engine or waiting to leave (Writes while busy);
                                            revision 2: bit 1 seed_stored, bit 2 event_waiting (Pairing check)
0x00C      BRIDGE_STATUS    see   0         bit 0 core reset seen (W1C), bit 1 core in reset (RO)
0x010      COUNTS           RO    0         bits 15:0 events stored, bits 31:16 results sent, counted at each result's last beat
0x014      MIN_HITS         RW    4         bits 7:0
0x040+8h   HYP_LOW[h]       RW    0         signed m² lower bound of hypothesis h, 0 to 3
0x044+8h   HYP_HIGH[h]      RW    0         signed m² upper bound of hypothesis h
0x080+4i   MASS_TABLE[i]    RW    0         bits 15:0, signed, i = 0 to 31
0x400+4j   engine word j    RW    below     j = 0 to 255, written to all four engines, read from engine 0
=========  ===============  ====  ========  ================================================

Engine words (word address j on the engine's configuration port):

========  ===============  ===================================  =========================================================
word      name             reset                                fields
========  ===============  ===================================  =========================================================
4r+s      PATTERN[r][s]    0 (bits 0 and 8 read s[0] and s[1])  bits 5:0 dx, 13:8 dy (signed), 17:16 bin, 31 enable; r = 0 to 15, s = 0 to 3
0x40      PATTERN_ROWS     0                                    bits 3:0 rows minus one
0x41      BAND_CUT         0x18                                 bits 10:0, 1/16 pixel
0x42      DET_FLOOR        0                                    bits 31:0
0x43      WEIGHTS          0xFFF11                              bits 3:0 W_IN, 7:4 W_OUT, 19:8 TIME_WINDOW
0x44+b    RADIUS_INIT[b]   0                                    bits 10:0, 1/16 pixel, b = 0 to 3
others                     0                                    read as zero, writes ignored (and refused with PSLVERR while busy, as for every engine word)
========  ===============  ===================================  =========================================================

Unused bits read as zero. ``PATTERN`` bits 0 and 8 read back as the slot's parity
bits, s[0] and s[1].

Writes while busy
~~~~~~~~~~~~~~~~~

``STATUS.idle`` is 0 while any engine clears its banks after ``rst_n`` and while
any event is stored (from the first beat of its hit packet), in an engine or waiting
to leave (until the last beat of its result is transferred); it is 1 otherwise. A
discarded packet never counts, nor do stored seeds that wait for their event.

``CONTROL`` and ``BRIDGE_STATUS`` can be written at any time, and writes to the
read-only registers are ignored without PSLVERR. Every other register is written only while ``CONTROL.run`` is 0 and ``STATUS.idle`` is 1; a write at any
other time completes with PSLVERR and changes nothing. Events therefore always run
with one configuration.

APB transfers
~~~~~~~~~~~~~

``pready`` is low in the access phase until the access completes, and low while
``presetn`` is asserted. The bridge leaves reset two ``pclk`` edges after
``presetn`` rises. An access whose setup phase starts earlier takes wait states.
``BRIDGE_STATUS`` is held on the ``pclk`` side and completes in the first access
cycle. Every other access is carried to the ``clk`` side and back, which takes a few
``pclk`` cycles. While the core is in reset (``BRIDGE_STATUS`` bit 1), such an
access completes in its first access cycle with PSLVERR, reads zero and changes
nothing. A read of a write-only field or of an unmapped address returns zero with
PSLVERR low.

Resets
------

Both resets assert asynchronously and are released synchronously inside the block.

``rst_n`` alone returns every register of the ``clk`` side to its reset value, drops
every stored event, seed and result, and clears the accumulator banks. While it is
asserted ``s_hit_tready``, ``s_seed_tready`` and ``m_result_tvalid`` are 0. After it
is released each engine clears its four banks (256 cycles) before it raises
``dispatch_ready``. The input streams accept and discard packets from the fourth
``clk`` edge after ``rst_n`` rises, since ``run`` is 0. ``BRIDGE_STATUS`` bit 0 is
set on the ``pclk`` side while the core is in reset and stays set until software
writes 1 to it or ``presetn`` asserts, so software can see that the registers must
be programmed again. An APB access in progress when the core reset asserts completes
with PSLVERR and has no effect after the reset, unless it completes at the first or
second ``pclk`` edge after the assertion. Such an access has already taken place on
the ``clk`` side and completes normally, and the reset then clears its effect; the
bridge's request returns to idle while the core is in reset, so no access is
repeated when it ends.

``presetn`` alone resets only the APB bridge and its half of the configuration
handshake. The ``clk`` side and the registers keep their values. An access that was
in flight when ``presetn`` asserted either completes on the ``clk`` side exactly as
issued or does not happen at all; the held address, data and direction are not
reset, so no other register can change. ``pready`` is low during the reset, and the
first access after it completes normally.

Minimum lengths: ``rst_n`` must stay asserted for at least 8 ``pclk`` periods
(200 ns, 32 ``clk`` cycles) with both clocks running, which covers the core-reset
flag's crossing to ``pclk`` and the idle request's crossing back. ``presetn`` must
stay asserted for at least 4 ``pclk`` periods (100 ns) with both clocks running,
which covers completion of an access already taken by the ``clk`` side. Both may be
asserted together, in any order and overlap.

Partition rrf_engine
--------------------

=================  =====  =====  =================================================
port               dir    width  function
=================  =====  =====  =================================================
clk                in     1      core clock
rst_n              in     1      core reset, already synchronized to clk
scan_en            in     1
test_mode          in     1
scan_in            in     4
scan_out           out    4
dispatch_valid     in     1      dispatch link, one beat when valid and ready
dispatch_ready     out    1
dispatch_data      in     64
dispatch_last      in     1      last beat of an event
result_valid       out    1      result link, one beat when valid and ready
result_ready       in     1
result_data        out    64
result_last        out    1      last beat of an engine result
config_enable      in     1      one-cycle access strobe
config_write       in     1
config_address     in     8      engine word address
config_write_data  in     32
config_read_data   out    32     word read, valid from the cycle after the strobe until the next strobe
engine_idle        out    1      no bank clear and no event held, loaded, processed or returned
=================  =====  =====  =================================================

Both links transfer a beat on a rising edge with valid and ready high; valid and its
data are held until then. The top writes engine words only while every engine is
idle.

Dispatch link, one event:

====  ======  =========================================================
beat  bits    contents
====  ======  =========================================================
0     31:0    seed word 0
0     63:32   seed word 1
1     15:0    sequence number (its bits 4:0 are the reorder slot)
1     23:16   stored hit count, 1 to 128
1     31:24   flags (bits 0 and 1 as in the result)
1     63:32   zero
2+    63:0    hits, two a beat in storage order, lower hit first; the upper
              hit of the last beat is ignored when the count is odd
====  ======  =========================================================

``dispatch_last`` is high on the last hit beat. Events of no hits are never sent.

Result link, one event: beat 0 is beat 1 of the dispatch header in bits 31:0 and
seed word 1 in bits 63:32; beats 1 to 4 are candidates 0 to 3, each a ring word;
``result_last`` is high on beat 4.

=====  ==========  ===============================================
bits   name        meaning
=====  ==========  ===============================================
0      valid       the candidate exists
1      skipped
3:2    passes
11:4   hits
19:12  peak_count
21:20  bin
35:22  center_x    a, signed
49:36  center_y    b, signed
60:50  radius      r
63:61              zero
=====  ==========  ===============================================

A candidate that does not exist has an all-zero ring word.
