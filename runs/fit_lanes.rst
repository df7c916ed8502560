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

At one lane the refit binds: four candidates of three passes are twelve solves in
series through one solver, about 1,636 engine cycles an event against the 1,475 of
the vote and the scan. The goal is at most 400, so the figure is listed in
``signoff/pending`` and the solver's cycle count is the next work. The partition
stays 10% over the estimate of cells; nothing was cut to reach it.

Run: commit 23f8423 (``signoff run --only lock,design,bench`` at both levels, bench
14 of 14 and 13 of 13 items passed).
