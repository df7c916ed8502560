Protocol models
===============

Two rules of Nsanjor-RRF are easy to get wrong in RTL and hard to reach in
simulation: the order in which events, results and reorder slots meet at the
top, and the forwarding inside an accumulator bank, where a vote can arrive
while the increment it depends on is still in the pipeline. Both are
model-checked in Murphi with rumur. The reorder model
(``model/murphi/reorder.m``) covers the messages between ``rrf_dispatch``,
the engines, ``rrf_reorder`` and the result output. The bank model
(``model/murphi/bank.m``) covers one ``rrf_accumulator_bank`` cycle by cycle,
with its SRAM, its pipeline registers, the forwarding register, the
post-reset clear and the peak scan. Each model runs at the smallest size at
which requests collide. The rules that the models rely on are listed under
`Rules for the specification`_, and every counterexample is written as a
directed test under `Testbench cases`_.

Running the models
------------------

``make model`` (``model/model.mk``) runs ``model/murphi/run.sh``, which
translates each model with rumur for four threads, compiles the verifier with
``cc -std=c11 -O2 -mcx16`` and runs it in ``build/murphi/``. The script
installs nothing. It fails when rumur or a C compiler is missing, when a
verifier reports an error or no result, and when a verifier runs for more
than 300 s. The verifier's full output, including any error trace, is kept in
``build/murphi/reorder.log`` and ``build/murphi/bank.log``. CI does not run
the models. They need the ``rumur`` package (Debian and Ubuntu).

Fields that a state does not use (the tag of an empty stage, the owner of a
free slot, the data registers after reset) are undefined in both models.
Reading one is reported as an error, which also checks that no logic depends
on them. Without this the reorder model grows from 17,352 to 314,516 states
and the bank model from 34,202 to 1,947,364.

Reorder model
-------------

An event is one message. The dispatcher takes events in sequence order and
reserves the event's slot (sequence number modulo the slot count) before it
sends it. It sends an event with hits to the first engine at or after its
round-robin pointer that can accept, and writes the answer to an event of no
hits itself. An engine holds two events, one being loaded, voted and scanned
and one being refit, and each stage finishes at an arbitrary time, so results
return out of order across engines. A result is written into its slot over
several beats through the single port of the reorder SRAM, which it shares
with the answer writes and the release reads. The head slot is released in
sequence order into the result output stage, which holds the result until
the stream accepts it. The stream stalls at will. Engines start in their
post-reset bank clear and take no event until it ends.

.. list-table:: Reorder model, checks
   :header-rows: 1
   :widths: 15 85

   * - check
     - how it is checked
   * - ownership
     - Every slot has no holder while free and exactly one holder otherwise
       (a stage of an engine, the answer register or the slot itself).
       Reserving a slot that is not free is an error. Every slot in use is
       owned by an event between the release head and the dispatcher.
   * - data
     - The result that leaves carries the data of the event with its
       sequence number. The data follows the hits through the engine, the
       tag follows the header.
   * - order
     - Results leave in sequence order, none lost and none twice. The
       output stage holds the result just before the head.
   * - unexpected messages
     - A result for a free slot, a slot being written, a filled slot or a
       slot that another event owns is an error, and so is an event sent to
       an engine that is clearing or whose load buffer is full.
   * - deadlock
     - Every state has a successor that changes it, and from every state a
       state with no event in flight is reachable (rumur liveness), so
       results can never block the event that the head waits for.

The model is run with 2 engines, 3 slots and a tag counter that wraps at 6.
Three slots are fewer than the four events that two engines can hold, so the
slot limit and the engines' readiness both stall the dispatcher. The wrap at
twice the slot count stands for the 8-bit tag against 32 slots.

The model leaves out the hit buffer, the seed buffer, the descriptor FIFO and
the pairing of seeds with events, the beats of the dispatch link, the words
within a slot, the mass assignment, configuration and any reset after the
first. The order among waiting users of the reorder SRAM port is left free,
so the checks hold for any fixed priority. The liveness check shows that
every event can leave, not that an unfair arbiter lets it.

Bank model
----------

The model advances one clock edge per step and keeps the bank's phase. A
vote is issued at an even edge, when the address register loads (edge 0).
The SRAM reads at edge 1 and the read word is registered at edge 2. In the
next cycle the address is compared with the previous vote's address, the
previous vote's word in the write-data register or the registered read word
is selected, and the vote's counter is incremented with saturation. The sum
is loaded into the write-data register at edge 3 and written at edge 4. A
vote may be issued at every even edge with any word and bin, or not at all.
The peak scan uses the same pipeline, reading one word at every even edge in
ascending order and writing zero in its place four cycles later. After reset
the bank writes zero to every word, one a cycle, and then takes votes. A
reset may arrive at any edge, and the SRAM holds arbitrary contents at
power-up.

.. list-table:: Bank model, checks
   :header-rows: 1
   :widths: 15 85

   * - check
     - how it is checked
   * - ownership
     - The SRAM port serves one access an edge. A write pending at a read
       edge is an error.
   * - data
     - Every issued operation carries the word that an ideal counter array
       held at its issue. The word selected in the compare cycle must equal
       it, so a vote sees every earlier increment still in flight and the
       peak scan reads exact counts. With the pipeline empty the SRAM equals
       the ideal array.
   * - order
     - Increments to one word are applied in issue order and none is lost,
       which the data check covers because the ideal array is updated at
       issue.
   * - deadlock
     - The bank has no stall, so every state has a successor. From every
       state an empty pipeline in the voting phase is reachable.

The model is run with 2 words, 2 bins a word and 2-bit counters. It leaves
out the vote generator, the pattern and the window (votes arrive at the
allowed rate with any address and bin), the other three banks, the
candidates and tie rule of the peak finder (it checks only the count of each
word read), and all timing, including the SRAM clock lead. It takes the
macro output as held from one read to the next (rule 17).

Results
-------

The runs below were made with rumur 2025.02.02, four threads and
``cc -O2 -mcx16``. The first two rows are what ``make model`` runs.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - reorder
     - 2 engines, 3 slots
     - 17,352
     - 48,552
     - 0.15 s
     - no error, liveness holds
   * - bank
     - 2 words, 2 bins, 2-bit counters
     - 34,202
     - 105,334
     - 0.18 s
     - no error, liveness holds
   * - reorder
     - 3 engines, 3 slots
     - 86,160
     - 278,712
     - 1.0 s
     - no error
   * - reorder
     - 2 engines, 4 slots
     - 76,672
     - 226,688
     - 0.8 s
     - no error
   * - reorder
     - 3 engines, 4 slots
     - 553,216
     - 1,891,232
     - 8.2 s
     - no error
   * - reorder
     - 4 engines, 4 slots
     - 2,980,224
     - 11,586,448
     - 58 s
     - no error
   * - bank
     - 3 words, 2 bins, 2-bit counters
     - 1,253,554
     - 4,238,390
     - 10 s
     - no error
   * - bank
     - 2 words, 2 bins, 3-bit counters
     - 587,658
     - 1,783,686
     - 3.5 s
     - no error
   * - bank
     - 2 words, 4 bins, 2-bit counters
     - 34,137,546
     - 117,961,014
     - 356 s
     - no error
   * - bank
     - 4 words, 2 bins, 2-bit counters
     - 38,073,338
     - 137,193,766
     - 422 s
     - no error

The larger sizes were run by hand. The bank at 4 bins or 4 words runs past
the five-minute limit and takes about 2 GB, which is why ``make model`` keeps
2 words and 2 bins. Neither model finds an error as written. To confirm that the checks can
fail, each rule was removed in turn from a copy of the model. Every copy
failed, with the shortest trace that the single-threaded verifier finds.

.. list-table:: Models with one rule removed
   :header-rows: 1
   :widths: 34 40 13 13

   * - rule removed
     - check that failed
     - states
     - test
   * - dispatcher waits for a free slot
     - slot reserved while another event owns it
     - 464
     - R1
   * - tag kept per event in the engine
     - every slot has one owner at a time
     - 49
     - R2
   * - forward compare
     - vote missed an increment still in flight
     - 217
     - B1
   * - peak scan reads through the forward select
     - scan read a count that differs from the votes
     - 241
     - B2
   * - forward valid cleared by each clear write
     - scan read a count that differs from the votes
     - 1,163
     - B3
   * - first vote waits for the last clear
     - vote missed an increment still in flight
     - 3,265
     - B4
   * - forward valid bit reset
     - read of the undefined forward valid bit
     - 60
     - B5

Rules for the specification
---------------------------

The models hold only with the rules below. The specification must state
each of them.

Dispatch and reorder:

1. The slot of an event is its sequence number modulo 32. The event tag in
   the second header beat of the dispatch link is the sequence number modulo
   256 and is returned unchanged with the result.
2. The dispatcher reserves an event's slot before the event's first beat and
   starts no event, with or without hits, while that slot is not free.
3. The round-robin pointer moves to the engine after the one that received
   the event. Engines that are clearing their banks or whose load buffer is
   full are skipped, and events of no hits leave the pointer where it is.
4. An engine keeps each event's tag with that event's half of the hit store,
   so the event being refit keeps its tag while the next header is loaded.
5. The answer to an event of no hits is held in a single register and
   written into its slot in one cycle when the reorder SRAM port is free.
   The dispatcher holds a further event of no hits while that register is
   full.
6. The reorder SRAM port serves one transfer at a time: all beats of one
   result, one answer or one release read. Any fixed priority among them is
   allowed.
7. A slot is marked filled when the last beat of its result has been
   written, and it is free again when its release read ends. A result for a
   slot that is free, filled or owned by another tag is a design error, to
   be asserted in the RTL and the testbench.
8. At most 32 events are in flight between the dispatcher and the reorder
   buffer, plus the one held in the result output stage.

Accumulator bank:

9. A bank issues an operation only at even edges of its phase. Relative to
   issue at edge 0, the read is at edge 1, the read word is registered at
   edge 2, the compare, select and saturating add take the following cycle,
   the write-data register loads at edge 3, and the write is at edge 4.
10. The forward select compares the address in the compare stage with the
    address of the bank's previous vote, held with a valid bit beside the
    write-data register, and selects the write-data register on a match.
11. The peak scan's reads pass through the same compare and select as votes,
    so the scan may start at the issue slot after the last vote.
12. Every clear write, of the peak scan and of the post-reset clear, loads
    zero into the write-data register and clears the forward valid bit in
    the same cycle. Clearing the bit only at the end of the scan is too
    late, because the first clear's zero would then stand as the word of the
    last vote's address.
13. The first vote after a peak scan is issued no earlier than the edge at
    which the scan's last clear is written, four cycles after the last scan
    read is issued. An earlier vote to the last word scanned reads the count
    of the previous event.
14. The forward valid bit is reset by ``rst_n``. The forward address and the
    write-data register need no reset.
15. After reset the bank writes zero to every word, one a cycle, and takes
    no vote until the last of these writes is made.
16. A saturated counter keeps its value, and the other counters of its word
    are unchanged.
17. Write cycles keep the macro's read enable low, so its output holds the
    read word through the write edge at which the read-data register
    samples it. The SRAM clock pin leads the registers, so a write that
    changed the output would be captured instead of the read word. The bank
    model assumes this rule.

Testbench cases
---------------

Each case below comes from one counterexample. Word addresses are the bank's
word address {y[4:1], x[4:1]}, and the peak scan reads them in ascending
order, so word 0 is read first and word 255 last.

.. list-table:: Directed tests from the counterexamples
   :header-rows: 1
   :widths: 6 36 28 30

   * - case
     - stimulus
     - expected
     - test
   * - R1
     - Hold ``m_result_tready`` low. Send a 128-hit event first, then 40
       events mixing 1-hit events and events of no hits.
     - No event is dispatched while the slot of its sequence number modulo
       32 holds an event that has not been released. After ``m_result_tready``
       rises, every result leaves in event order with its own track number.
     - ``test=counterexamples``, case ``reorder``. The stream is held from
       reset until more than 32 events are stored, and ``m_result_tvalid``
       must rise meanwhile.
   * - R2
     - Send eight events with distinct track numbers back to back, so that
       every engine loads its second event while refitting its first.
     - Every result carries its own event's track number, in event order.
     - ``test=workload`` and ``test=stress`` (case ``workload``, 100 events
       back to back), and the eight identical events of case ``directed``
   * - B1
     - A one-row pattern and two identical hits, so that each center cell
       gets two votes in one bin at consecutive issue slots. Then two rows
       of different radius bins, with a second hit placed so that the first
       hit's last vote and its own first vote reach one center cell. Then
       three identical hits, and last 128 identical hits with one offset in
       two rows (256 votes to one counter).
     - Counts of 2, of 1 in each of the two bins, of 3, and of 255 with
       the other bins of the word unchanged.
     - ``test=counterexamples``, cases ``bank`` (two and three identical
       hits) and ``bank_rows``. In ``bank_rows`` the offset of the first row
       is repeated in the second, so the shared word counts 2 in bin 0 and 1
       in bin 1.
   * - B2
     - Make the last vote of an event fall on word 0 of a bank, so that the
       peak scan reads that word right behind it.
     - The peak finder sees the count including the last vote.
     - ``test=counterexamples``, case ``bank``, with the last vote of every
       bank on word 0
   * - B3
     - An event whose only vote falls on a word other than word 0 (one hit,
       one pattern entry).
     - The peak finder reports a count of 1 at that word, not 0.
     - ``test=counterexamples``, case ``bank``: one vote, on word 255 of
       bank 3
   * - B4
     - Event N ends with votes on word 255 of a bank. Event N+1 starts with
       a vote to the same word.
     - Event N+1 sees a count of 1 at that word, not event N's count plus 1.
     - ``test=counterexamples``, case ``bank``: eight events of six hits
       (counts of 6). ``test=short_events`` sends the same with one to three
       hits an event.
   * - B5
     - Assert ``rst_n`` during the vote phase right after a vote to word w,
       then send an event whose first vote goes to word w.
     - The event sees a count of 1 at word w.
     - ``test=counterexamples``, case ``bank``: ``rst_n`` at five points in
       the vote phase of 128 identical hits, whose every vote goes to one
       word a bank, then the same event again (counts of 128)
