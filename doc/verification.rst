Verification
============

The top level is verified by one self-checking testbench, ``tb/rrf_top_tb.sv``,
written from :doc:`interface`. It drives the hit and seed streams, sinks the result
stream and acts as the APB requester, and it compares every result beat that is
transferred with the beats that the reference model gives for the same stimulus
(:doc:`model`). The stimulus and the expected beats of each case are read from
``tb/vectors/CASE/``. Besides the results, the testbench checks the stream handshake
rules with assertions, keeps a model of every register with its reset value and field
mask, and checks ``STATUS``, ``COUNTS``, ``BRIDGE_STATUS``, PSLVERR and the wait states
of each access against the interface. It has no DPI, writes no file and reads only the
ports of ``rrf_top``.

Running
-------

The testbench is built once with Verilator (``--binary --timing``) and run from the
project root once for each plusargs entry of ``design.json``, with
``+period_ns=6.25`` added last. A run passes when its last line is ``BENCH PASS``.
Every run starts from a power-up with both resets asserted together. ``pclk`` runs
0.4% slower than 40 MHz with a random phase, so that its edges walk across ``clk``.
A watchdog ends a run that moves no beat and completes no access for 20,000 cycles.

Stream sources change their outputs on the falling edge of ``clk`` only. Bubbles are
drawn by length (one cycle, 2 to 8, 16 to 64, 128 to 512, and permanent until the
block has been quiet for 1,000 cycles) and by phase (after the head beat, in the
middle, before the last beat, between packets), as "AXI-Stream Backpressure Bubble
Verification" describes in its sections on the two dimensions of a bubble and on its
stimulus. The sink stalls the head, middle and last beats of a result.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - run
     - case
     - what it checks
   * - ``test=workload``
     - workload
     - Results with no bubbles, and ``FIGURE cycles_per_event`` over results 8 to 99.
       Its activity is the power workload.
   * - ``test=directed``
     - directed
     - Results under 10% source and 15% sink bubbles. Junk packets while ``run`` is 0,
       ``run`` cleared inside the packets of one event, and a read of every engine
       word and every sampled address while events run (reads carry random
       ``pwdata``).
   * - ``test=overflow``
     - overflow
     - Results of events over 128 hits on every engine, under bubbles.
   * - ``test=rows16``
     - rows16
     - Results at 16 pattern rows, and ``FIGURE rows16_cycles_per_event``.
   * - ``test=stress +seed=1``, ``+seed=2``
     - workload
     - Results under 30% source and 40% sink bubbles. Every length class is drawn
       first at every phase, and the run fails when one is missing.
   * - ``test=core_reset``
     - workload
     - ``rst_n`` alone while the first event loads, votes and scans, with a result
       beat stalled, and during an APB write. Accesses during the reset complete at
       once with PSLVERR. An access in the first cycle after each reset, register
       values after it, ``COUNTS`` at zero and junk taken while ``run`` is 0. One
       write, then two or four more accesses, then ``rst_n`` and a read-back. The
       whole case again at the end.
   * - ``test=apb_reset``
     - directed
     - ``presetn`` alone at 24 offsets into a read, a write and a refused write in
       mid-traffic. An interrupted write lands whole or not at all.
   * - ``test=both_resets``
     - directed
     - Each reset at its minimum length, alone, together and overlapping in either
       order, at every ``clk`` cycle of an APB write, each followed by an access in
       its first ``pclk`` cycle and a restart of the traffic.
   * - ``test=registers``
     - directed
     - Reset values, all ones and a random word through every sampled address,
       writes refused while the banks clear, while ``run`` is 1 and while events are
       in flight, stored seeds that leave the block idle, and a locked write at every
       ``clk`` cycle of its access while an event that started under ``run`` arrives.
   * - ``test=counterexamples``
     - reorder, bank_rows, bank
     - The testbench cases of the protocol models (:doc:`models`), each case after
       its own core reset and configuration.
   * - ``test=short_events``
     - short_events
     - Events of one to three hit rows back to back (see `Fault found by short
       events`_).

Findings and the cases that cover them
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - finding
     - case or stimulus
     - run
   * - DR-5
     - workload at 12 rows, rows16 at 16 rows
     - ``test=workload``, ``test=rows16``
   * - DR-6
     - directed: events of 1, 39 and 127 hits, last beats with ``tkeep`` of 8'h01,
       8'h11 and 8'hF0
     - ``test=directed``
   * - DR-7
     - directed: back-to-back votes to one word (rows 9 and 10) and eight identical
       events; bank and bank_rows (B1 to B4)
     - ``test=directed``, ``test=counterexamples``
   * - DR-8, DR-9
     - workload at the built lane count
     - ``test=workload``
   * - DR-10
     - overflow: 128, 129, 256, 257, 513 and 1,025 hits, four of each
     - ``test=overflow``
   * - DR-11
     - ``rst_n`` in the vote and scan phases of the workload's first event; bank: five
       resets in the vote phase of 128 identical hits (B5)
     - ``test=core_reset``, ``test=counterexamples``
   * - DR-12
     - directed: an event of no hits, seeds of one and three beats, a lost seed
     - ``test=directed``
   * - DR-13
     - each reset alone during a write and then a read-back, first access after each
       reset
     - ``test=core_reset``, ``test=apb_reset``, ``test=both_resets``
   * - DR-14
     - directed: 1, 2 and 3 collinear hits, a determinant skip among fitted
       candidates; overflow: a band of 0.375 pixel
     - ``test=directed``, ``test=overflow``
   * - SR-1
     - directed: the ring that needs three passes
     - ``test=directed``
   * - SR-2
     - ``rst_n`` in mid-event, then junk while ``run`` is 0 and ``COUNTS`` at zero;
       ``run`` cleared inside a packet
     - ``test=core_reset``, ``test=directed``
   * - SR-3
     - one write, then an odd number of accesses ending in it, then ``rst_n``
     - ``test=core_reset``
   * - SR-4
     - ``presetn`` at every ``clk`` cycle of a write
     - ``test=apb_reset``, ``test=both_resets``

Sign-off figures
----------------

The figures below are from the coverage and mutant checks of ``signoff run
signoff/rrf_top.toml``, on the RTL of commit 5e0e032 (before the fix of the short
vote pass) with the testbench and cases described here, and with
``test=short_events`` left out of the list, since both checks require every run to
pass with no mutant on.

==========================  =========================  ================
figure                      result                     bar
==========================  =========================  ================
lines                       1,546 of 1,552 (99.6%)     at least 90%
branches                    740 of 748 (98.9%)         at least 90%
mutants, all                28 of 30 (93.3%)           at least 85%
mutants, control            17 of 20 (85.0%)           at least 70%
==========================  =========================  ================

One mutant of the first draw was replaced as proved equivalent. The run before these
cases were added gave the same coverage and 16 of 20 control mutants. The mutant of
``rrf_engine_registers.sv:69`` (an access to an engine word writes ``DET_FLOOR`` in
engine 3 whatever its direction) is now caught by the reads during traffic of
``test=directed``. The lines not reached are in the refit solver and the branches in
the solver, the dispatcher, the link receiver and a refit lane.

Survivors
---------

No port sequence shows the five survivors below. Each was also run by hand against
the tests aimed at it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port shows it
   * - ``rrf_multiply_accumulate.sv:57``, ``!flush`` stuck at 1 (engine 1)
     - The flush drops the products still in the multiplier when a solve skips.
       Without it they finish into solver registers that the next solve writes
       before it reads them, and every term starts from a cleared accumulator.
       Skips at the determinant, center and radius steps followed at once by
       fitted solves, on every engine, give the same results with the mutant on.
   * - ``rrf_synchronizer.sv:12``, first stage of the core-reset flag's
       synchronizer stuck at 1
     - The flag then clears one ``pclk`` edge earlier after ``rst_n`` ends. The
       specification bounds the crossing only from above (up to 3 ``pclk``
       periods), so an access in that cycle may see either outcome, and the
       testbench accepts both. The lost metastability margin is not visible in
       RTL simulation. The two-flop structure is held by the crossings check.
   * - ``rrf_config_registers.sv:61``, ``!engine_wait`` stuck at 1
     - The refusal would have to appear while an accepted write waits for the
       engines. Neither ``run`` nor ``STATUS.idle`` can change then: ``run`` changes
       only by an APB write, one at a time, and with ``run`` at 0 no event can
       become stored, since an event that started under ``run`` already makes the
       block busy from its first beat. The busy-edge sweep of ``test=registers``
       shows every such write refused, with or without the mutant.
   * - ``rrf_link_tx.sv:31``, ``beat[2]`` stuck at 0 (engine 0)
     - Bit 2 of the result link's beat counter is 1 only after the last ring beat
       has been offered, where only bits 1:0 and the compare with 3 are used, and
       the counter is loaded with 0 before the next result. The proof did not end
       within its time limit.
   * - ``rrf_vote_generator.sv:66``, ``vote_valid == 4'd0`` stuck at 1 (engine 0)
     - The peak scan may then start one cycle earlier, while the last row's votes
       wait to issue. Case ``bank`` (B2, one row) and a sweep that puts the last
       vote of every bank on word 0 after one to eight hits with four rows pass
       with the mutant on, so the scan's first read still follows the last vote
       through the forward path.

Fault found by short events
---------------------------

``test=short_events`` sends twelve events of one, two and three hits back to back
with a one-row pattern, all on word 255 of the four banks. Before the fix, an engine
that took such an event while its previous event was still draining or merging its
peak scan ended the new vote pass while the peak finder was not idle, so the peak
finder never saw the pass end. The assertion ``scan_idle_at_votes_done`` of
``rrf_peak_finder`` failed at 13,691 ns in engine 0. Without assertions, result 4
beat 2 arrived with a peak count of 5 instead of 2, results 4 to 7 were wrong in the
same way, and the block then returned nothing more (32 of 48 result beats when the
watchdog ended the run).

The vote generator now holds ``votes_done`` until the peak finder is idle
(``scan_idle``). With that change all sixteen bench items pass, ``test=short_events``
included, and the workload figure is unchanged at 361 cycles an event.

Known weaknesses
----------------

- The ``rst_n`` points of ``test=core_reset`` and the vote-phase resets of case
  ``bank`` are placed from the plan's cycle estimates (two cycles a pattern row, 512
  scan cycles), not from any port event, so a change of pipeline timing can move
  them out of the phase that they aim at.
- "TVALID never depends on TREADY" is checked directly only for the first result of
  case ``reorder``, whose stream is held from reset. Elsewhere it rests on the
  stress runs, which fail when ``m_result_tvalid`` never rises while
  ``m_result_tready`` is low.
- Outputs while not valid are not checked: ``m_result_tdata`` and ``m_result_tlast``
  without ``m_result_tvalid``, ``prdata`` and ``pslverr`` outside a completing access,
  and ``scan_out``.
- The throughput figure is the mean over results 8 to 99, rounded to whole cycles.
- Of the unmapped addresses only 15 are sampled (the edges of each unused range and a
  few inside), not all of them.
- The ``test=both_resets`` sweep interrupts a write only, never a read.
- The busy-edge sweep of ``test=registers`` finds every write refused, so the cycle
  at which an event becomes stored under ``run`` at 0 is not reached from the ports.
