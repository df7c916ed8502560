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
Every run starts with a power-on reset of both resets, asserted a quarter ``clk``
period after time zero and held for the core reset's minimum length. Two rising edges
of each clock after its release, both resets are asserted together again, and the
ports are judged from the first edge of this reset on (see `Power-on reset at gate
level`_). ``pclk`` runs 0.4% slower than 40 MHz with a random phase, so that its
edges walk across ``clk``. A watchdog ends a run that moves no beat and completes no access for 20,000 cycles.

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
     - Results with no bubbles, and ``FIGURE cycles_per_event`` from result 8 to
       result 96.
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
     - Results at 16 pattern rows, and ``FIGURE rows16_cycles_per_event`` from
       result 8 to result 36.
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

The partition's sign-off (``designs/rrf_engine.json``) runs the same testbench with
the same twelve runs. The rest of the top level's RTL stands around the four engines
there, so both levels see the same stimulus and checks, and the partition's coverage
and mutants count its own RTL alone.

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

The top level's figures are from ``signoff run signoff/rrf_top.toml --only
design,bench,coverage,mutants`` on commit 0f9d048, whose RTL is that of commit
79c7f34 (the fix of the short vote pass), with all twelve runs. The partition's
coverage is from ``signoff run signoff/rrf_engine.toml --only design,bench,coverage``
on the same RTL, with the testbench and the twelve runs described here. The top
level's check was repeated with the power-on reset of `Power-on reset at gate
level`_ and gave the same figures and survivors. The partition's mutants are from
``signoff run signoff/rrf_engine.toml --only mutants`` on commit 8c144b5, with the
same RTL and the testbench of commit 291e5e0. No exclusion is used at either level.

==========  ==================  =========================  ================
level       figure              result                     bar
==========  ==================  =========================  ================
rrf_top     lines               1,546 of 1,552 (99.6%)     at least 90%
rrf_top     branches            740 of 748 (98.9%)         at least 90%
rrf_top     mutants, all        28 of 30 (93.3%)           at least 85%
rrf_top     mutants, control    17 of 20 (85.0%)           at least 70%
rrf_engine  lines               946 of 952 (99.4%)         at least 90%
rrf_engine  branches            430 of 436 (98.6%)         at least 90%
rrf_engine  mutants, all        28 of 30 (93.3%)           at least 85%
rrf_engine  mutants, control    18 of 20 (90.0%)           at least 70%
==========  ==================  =========================  ================

No mutant of the top level's draw was replaced as proved equivalent, and one in each
part of the partition's draw was. The mutant of
``rrf_engine_registers.sv:69`` (an access to an engine word writes ``DET_FLOOR`` in
engine 3 whatever its direction) is caught by the reads during traffic of
``test=directed``.

The lines and branches not reached are the same at both levels, with two more
branches at the top:

- ``rrf_refit_solver.sv:554`` to ``559``, the wait for Q after the division of da.
  At the program's fixed timing that division always ends in the cycle in which Q
  is ready, so the solver never waits for Q.
- ``rrf_link_rx.sv:78``, the second header beat not taken at once, and
  ``rrf_dispatch.sv:105``, the same beat not sent at once. An event is only started
  for an engine that is ready with its register slice empty, and the receiver is
  always ready for that beat.
- ``rrf_refit_lane.sv:170``, the lower edge of the band clamped at zero. It needs a
  ring radius below ``BAND_CUT``, under 1.5 pixels in the cases.
- ``rrf_reset_synchronizer.sv:18`` at the top, ``test_mode`` high, which only scan
  sets.

Survivors
---------

No port sequence shows the nine survivors below, so none has a test that kills it.
The first five are the top level's. The last four are the partition's, whose mutants
are drawn in engine 0 alone. A monitor of the internal signals over the twelve runs,
kept outside the testbench, agreed with the first two and the fifth of them: 563
skips with no last operation in the operand stage, no beat held in a skid entry for
more than one cycle, and a busy bank in the cycle after each of the 987 cycles in
which the mutated ``votes_done`` would rise early. A second such monitor, on engine 0
over the same runs, agreed with the partition's four. Every one of lane 0's 1,954
solver results carried the ``result_skip`` that the mutant gives (the previous
cycle's skip), all 88,153 forwarding compares of bank 3 came an even number of cycles
after its last update, lane 0 kept 128 hits in 20 jobs and never counted past them,
and each of the 125 releases of the engine's reset followed a ``clk`` edge inside
the reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port shows it
   * - ``rrf_multiply_accumulate.sv:57``, ``!flush`` stuck at 1 (engine 1)
     - The operation in the operand stage when a solve skips then still reaches
       the accumulator. The program fixes which operation that is. A skip at the
       determinant comes three cycles after the last operation of det is issued,
       a skip on da or db comes two cycles after its division starts (an overflow
       ends a division on its first step), and no operation is in flight at a skip
       on the hit count, T or the radius. In every case it is an operation of P, Q
       or T without the last flag, so it writes no solver
       register and starts no division, and the next job's first operation clears
       the accumulator.
   * - ``rrf_register_slice.sv:48``, ``skid_valid`` stuck at 0 in the load of
       ``skid_last`` (dispatch slice of engine 2)
     - The skid entry then loads its last flag from the dispatch bus in every
       cycle, not only while it is empty, which differs only for a beat that stays
       in the skid entry for two cycles or more. While an event's beats arrive, the
       link receiver drops ``dispatch_ready`` for one cycle at most (after each beat
       of two hits) and takes the second header beat at once, and an event is only
       started for an engine that is ready with its slice empty. A beat therefore
       leaves the skid entry in the cycle after it enters.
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
   * - ``rrf_vote_generator.sv:67``, ``vote_valid == 4'd0`` stuck at 1 (engine 0)
     - ``votes_done`` then rises one cycle early, while the last row's votes are in
       the vote registers. The peak finder waits for every bank to be idle before it
       scans, and a bank that takes one of those votes is busy for the next three
       cycles either way, so the scan starts in the same cycle. The vote generator
       also takes the next loaded event one cycle early, but its votes still wait
       for the banks to be free, so at most that event's first hit reads, and with
       them a refit read, move by one cycle. No result value or order changes.
   * - ``rrf_refit_solver.sv:507``, ``result_skip`` stuck at 0 where it holds
       (partition, lane 0)
     - The flag is then 1 only in the cycle after a skip. The refit reads it only
       with ``result_valid``, in the state RESULT, which follows either a skip by one
       cycle, where the flag is 1 with or without the mutant, or the end of the root,
       where it is 0 in both. A skip sends the solver through RESULT to IDLE, and
       only a load, which clears the flag, starts the program again. The proof did
       not end within its frame limit.
   * - ``rrf_accumulator_bank.sv:114``, ``forward_address[4]`` inverted at the
       register's output (partition, bank 3)
     - The inverted bit also feeds the register's hold path, so the stored bit flips
       in every cycle without an update, and the compare sees the true address an
       even number of cycles after the last update. A bank updates each vote three
       cycles after it arrives, and votes only come in alternate cycles of a vote
       pass, because the vote generator steps a row only while ``phase`` is 0.
       Between passes the scan clears ``forward_valid``, as reset does. Every compare
       made with ``forward_valid`` set is therefore an even distance from the update
       it compares with, including the back-to-back votes to one word of DR-7.
   * - ``rrf_refit_lane.sv:209``, bit 7 of ``kept`` stuck at 0 at the adder's input
       (partition, lane 0)
     - Only a count from 128 up differs. A job claims each of the event's hits once
       and keeps a hit only where it claimed one, and the hit buffer stores at most
       64 beats of two hits, so ``kept`` reaches 128 with the last hit of a 128-hit
       event and is never incremented after it. ``test=directed`` runs such jobs.
       Only a header with a hit count above 128, which the top never sends, would
       show it.
   * - ``rrf_accumulator_bank.sv:39``, ``read_valid`` never reset (partition, bank 2)
     - ``read_valid`` is read only by ``update_valid``, which has its own reset, and
       by ``busy``, which only the peak finder reads to start a scan, and the peak
       finder is held in reset too. The engine's reset comes from its own synchronizer in
       the top, which releases it on the second ``clk`` edge after ``rst_n`` rises,
       so every reset holds at least one edge. At that edge ``read_valid`` takes
       ``issue_valid``, which is held at 0, and it leaves the reset at 0 as it would
       with its own reset. Only a reset with no ``clk`` edge in it, which the
       synchronizer never passes on, would show it.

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
included, and the workload figure is unchanged at 361 cycles an event over the window
then in use (369 over whole groups of results).

Power-on reset at gate level
----------------------------

The partition's full sign-off failed its gate-level check on every run, on the
synthesized and the routed netlist alike, from the third random start, while the
start of all ones and the first two random starts passed::

   fail synth/test=workload: fails from seed3: BENCH FAIL: core reset: s_hit_tready 1,
   s_seed_tready 1, m_result_tvalid 1 (1 errors), after: [      3.125 ns] ERROR core
   reset: s_hit_tready 1, s_seed_tready 1, m_result_tvalid 1

The testbench then asserted both resets at time zero, and 3.125 ns is the first
rising edge of ``clk``. The three port registers have asynchronous resets, but their
reset is the output of the core reset synchronizer, not ``rst_n``. From the third
start that output was already low, so the fall of ``rst_n`` gave it no edge, and the
registers behind it kept their start values until the first ``clk`` edge cleared
them through their reset branch. ``core_reset_quiet`` samples the ports before that
edge and saw the start values. A probe of the synthesized netlist's run at 0.5 ns
showed the third random start with the core, engine and APB synchronizer outputs at
0 and all three ports at 1. Hardware clears these registers by level while the
synchronizer output is low, and every port register has a reset, so the RTL is not at
fault.

The testbench now asserts a power-on reset a quarter ``clk`` period after time zero,
releases it after the core reset's minimum length, and asserts both resets again two
rising edges of each clock later. Every synchronizer output is high by then, so this
reset falls at every register, and ``core_reset_quiet`` and ``apb_reset_quiet`` hold
from its first sampled edge. The power-on reset is not judged. Releasing the resets
before any reset instead lets the block run from its start values into its own
assertions, and ``one_engine`` of ``rrf_dispatch`` failed at the first ``clk`` edge
when that was tried.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - netlists
     - power-up
     - result
   * - synthesized and routed, built before commit 79c7f34, ten runs
     - both resets at time zero
     - 0 of 20 items pass. Every run fails from the third start at 3.125 ns.
   * - synthesized, built before commit 79c7f34, twelve runs, simulated by hand
     - power-on reset, then both resets
     - 44 of 48 runs pass from four starts. The four runs of
       ``test=short_events`` fail with the fault of `Fault found by short
       events`_, which that netlist still has.
   * - synthesized and routed from the RTL of commit 79c7f34, twelve runs
     - power-on reset, then both resets
     - 24 of 24 items pass, each from three random starts and from all ones.

To show that the assertion still fails when a port is high in reset, the reset value
of ``s_hit_tready`` was set to 1 in a copy of ``rrf_hit_buffer.sv`` and
``test=workload`` was run on that RTL. The judged reset falls at 248.438 ns, and the
assertion fails at its first rising ``clk`` edge and at every edge after it until the
release::

   [    253.125 ns] ERROR core reset: s_hit_tready 1, s_seed_tready 0, m_result_tvalid 0
   BENCH FAIL: core reset: s_hit_tready 1, s_seed_tready 0, m_result_tvalid 0 (35 errors)

Known weaknesses
----------------

- The power-on reset is not judged at the ports, only the resets after it.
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
- Each throughput figure is the mean spacing from result 8 to the last result at the
  same place in a group of four (one result from each engine), rounded to whole
  cycles. It shows neither the spread within a group nor that from one group to the
  next.
- Case ``workload`` refits 384 of its 400 candidates in three passes; the other 16
  are skipped at the determinant check. Its figure is therefore for a slightly
  lighter refit than the load by which the specification's Throughput section
  defines full rate (four candidates in three passes every event).
- Of the unmapped addresses only 15 are sampled (the edges of each unused range and a
  few inside), not all of them.
- The ``test=both_resets`` sweep interrupts a write only, never a read.
- The busy-edge sweep of ``test=registers`` finds every write refused, so the cycle
  at which an event becomes stored under ``run`` at 0 is not reached from the ports.
