Fit lanes set to one
====================

The first synthesis (``first_synthesis.rst``) gave a partition of 50,258 cells at
three fit lanes, 39,545 at two and 29,085 at one, against the specification's
estimate of 26,500. The lane count is set once, to the value nearest the estimate,
so ``FIT_LANES`` is 1. That also gives the smallest die (about 5.8 mm² at 62%, where
three lanes need 8.05 mm² and miss the 7 mm² outline).

The cost is throughput. The bench's workload run (40-hit events at a 12-row
pattern) was run on the same RTL at both lane counts, in the sign-off runner and in
a local build:

===========  ================  ========================
lanes        cycles an event   16-row run, cycles an event
===========  ================  ========================
3            360               406
1            409               407
===========  ================  ========================

At one lane the refit bound: four candidates of three passes are twelve solves in
series through one solver, and at 132 cycles a solve that came to about 1,636 engine
cycles an event against the 1,475 of the vote and the scan. The solver's program was
then shortened to 113 cycles a solve (1,398 cycles for the refit of a workload event
at one lane, measured on the refit's unit bench), which hides the refit behind the
next event's vote and scan again:

===========================  ================  ==========================
state                        cycles an event   16-row run, cycles an event
===========================  ================  ==========================
one lane, 113-cycle solve    362               407
===========================  ================  ==========================

The partition stays 10% over the estimate of cells; nothing was cut to reach it.

The bench takes its figure from the result times after the first eight results.
Results leave in groups of four, one from each engine, so a window that starts on
the first of a group and ends on the last of one reads short by up to one group in
the window's length: about 3% on the 100-event workload and about 10% on the 40-event
16-row run, whose true rate is nearer 450. This is listed as a weakness of the bench.

Runs: commit 23f8423 for the first table; the second from the CI script run on a clean
checkout of commit ae24ff8 (bench 14 of 14 items passed, figures
``bench_cycles_per_event=362 bench_rows16_cycles_per_event=407``).
