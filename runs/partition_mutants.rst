Partition mutants after the release
===================================

The release run of the partition passed its mutant bars but left four survivors
with neither a test nor an argument. The same draw was run again on commit 8c144b5
into ``build/m/mutants_before``::

   PASS  mutants      2 of 2 items passed, 487 s
   note: survivor 7 (all): rtl/rrf_refit_solver.sv:507: u_refit.g_lane[0].u_solver.result_skip stuck at 0 in 'end else if (load) begin', ...
   note: survivor 18 (all): rtl/rrf_accumulator_bank.sv:114: g_bank[3].u_bank.forward_address[4] inverted (Yosys's $dff, pin Q, bit 4 of 8)
   note: survivor 90 (control): rtl/rrf_refit_lane.sv:209: u_refit.g_lane[0].u_lane.kept[7] stuck at 0 in 'kept + 8'd1', ... (Yosys's $add, pin A, bit 7 of 8)
   note: survivor 109 (control): rtl/rrf_accumulator_bank.sv:39: g_bank[2].u_bank.read_valid is never reset

The mutated netlist in that folder shows two of the mutants to be other than their
names suggest. Mutant 7 forces the hold value of ``result_skip`` to 0, so the flag
is only the previous cycle's skip. Mutant 18 inverts the register's output where the
compare and the register's own hold path both read it, so the stored bit flips in
every cycle without an update. Each mutant was rerun alone from its command file on
``test=directed``, ``test=counterexamples`` and ``test=short_events``, and the bench
passed.

None of the four can be shown at the top's ports. Mutant 7 changes the flag only
outside the cycles in which the refit reads it. Mutant 18 compares the true address
at an even distance from the last update, which is the only distance that a vote
pass gives. Mutant 90 changes the count only above 128 kept hits, more than an event
can carry, and mutant 109 only after a reset that holds no clock edge, which the
engine's reset synchronizer never passes on. The arguments stand as four rows in the
Survivors section of the verification document, whose sign-off figures now list the
partition's mutants as well.

The arguments were checked by a monitor bound into the bank, lane and solver
modules of a copy of the testbench built outside the repository, over the twelve
runs with the sign-off's start of all ones. In engine 0:

=================================================  ==========
observation                                        count
=================================================  ==========
lane 0 solver results                              1,954
of these, ``result_skip`` unlike the mutant's      0
bank 3 forwarding compares, even distance          88,153
bank 3 forwarding compares, odd distance           0
lane 0 jobs that kept 128 hits                     20
lane 0 keeps from a count of 128 or more           0
bank 2 reset releases                              125
of these, with no ``clk`` edge inside the reset    0
=================================================  ==========

Neither the testbench nor the RTL changed, so the figures stay as they were:

===============================  =================  =================
figure                           before             after
===============================  =================  =================
mutants, all                     28 of 30 (93.3%)   28 of 30 (93.3%)
mutants, control                 18 of 20 (90.0%)   18 of 20 (90.0%)
survivors without an argument    4                  0
===============================  =================  =================

The proofs of all four stopped at their limit of eight frames, and none was tried
with a longer one. The monitor's counts were not seen to move on a mutated design,
because it was bound into the RTL and not into the mutated netlist. Coverage,
gate-level runs and a second draw (``--seed``) were not run. The README and the
release record still say that these survivors have no argument.
