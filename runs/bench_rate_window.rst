Bench rate window over whole groups of results
==============================================

The 16-row run of the bench printed 407 cycles an event, where the specification
(Throughput) estimates 453 from 1,812 engine cycles shared by four engines and the
design review (DR-5) expects about 460. The measurement was examined before the
design.

A copy of the testbench that also printed the arrival cycle of every result was run
outside the repository on the same RTL. Results leave in groups of four, one from each
engine, because the engines are loaded one after another in quick succession and take
about the same time an event. At 16 rows the first results of successive groups are
1,657 to 1,938 cycles apart, and the last result of a group follows its first by 51 to
271 cycles. The groups at the window's two ends were:

=======  ============  =======  ============
result   cycle         result   cycle
=======  ============  =======  ============
8        10,432        36       22,915
9        10,483        37       22,966
10       10,497        38       22,980
11       10,511        39       23,035
=======  ============  =======  ============

The bench took its window from result 8, the first of a group, to the last result
(39), and divided by the 31 results between them. That span holds seven whole groups
and only the short tail of the eighth, so it counts three results for about 120 cycles
and reads (23,035 - 10,432) / 31 = 406.5. The workload run has the same fault over a
longer window, from result 8 to result 99, and read 361.0 where its groups are 368.9
cycles an event apart. The record "Fit lanes set to one" had already pointed at this
window.

``print_rate`` in ``tb/rrf_top_tb.sv`` now ends the window at the last result at the
same place in its group as result 8, which is result 36 at 16 rows and result 96 in
the workload, and divides by the whole groups between them. Both figures come from
this one function, so the same rule holds for each. Windows that start on the second,
third or fourth result of a group give 446 to 447 cycles at 16 rows and 370 in the
workload, so the choice of place changes little. The run still fails when the results
after the eight warm-up results are less than one whole group, which is the same
condition (under 13 results) as before. With ``+test=workload +case=short_events`` (12
results) it prints::

   [  34242.521 ns] ERROR cycles_per_event: 12 results leave no whole group of 4 after 8 warm-up results
   BENCH FAIL: cycles_per_event: 12 results leave no whole group of 4 after 8 warm-up results (1 errors)

The bench's lines after the fix::

   steady state from result 8 to result 96: 368.9 cycles an event
   FIGURE cycles_per_event 369
   steady state from result 8 to result 36: 445.8 cycles an event
   FIGURE rows16_cycles_per_event 446

===============================  ==============  ==============  ===========
figure                           before          after           bar
===============================  ==============  ==============  ===========
``cycles_per_event`` (workload)  361 (361.0)     369 (368.9)     at most 400
``rows16_cycles_per_event``      407 (406.5)     446 (445.8)     none
===============================  ==============  ==============  ===========

Runs, all on the RTL of commit 79c7f34 (unchanged at 47b4814), with all twelve runs
passing:

- before, the bench as committed:
  ``signoff run signoff/rrf_top.toml --only design,bench --out build/b/bench_before``
- after, at the top level:
  ``signoff run signoff/rrf_top.toml --only design,bench --out build/b/bench``
- after, at the partition level, with the same figures:
  ``signoff run signoff/rrf_engine.toml --only design,bench --out build/b/bench_engine``

The 16-row figure is still 1.5% under the specification's estimate of 453. Its groups
are 1,783 engine cycles apart on average over the window, against the estimate's
1,812, and where the 29 cycles go was not looked into. Coverage, mutants and the
gate-level runs were not repeated. The change touches only the printed figures, and
the failing condition of the window is the same as before. The figures quoted
elsewhere (the Sizing table of the specification, the README and the sign-off figures
list) still give the earlier window's values.
