Mutant survivors of seed 1, second pass
=======================================

Run ``survivors_1`` of the sign-off command's mutant check (seed 1) had left survivors 6, 8, 26,
108 and 110, with 27 of 30 caught and 18 of 20 in control. Survivor 6 had already been shown
equivalent by a proof (``runs/mutant_survivors_1.rst``). In this pass 108 and 110 get checks in the
``isa`` run, and 8 and 26 are proved equivalent at the ports of the units that read them. The
hand mutants, the bench runs on them and the proofs are in ``build/bench_survivors2``, in ``m<N>``,
``new_<name>``, ``proof8`` and ``proof26``. The sign-off check was then run in ``build/signoff/survivors_2``
(650 s for the mutants, 11 minutes in all). The bench still has 12 runs and took 12.3 s together on
a loaded machine (10.5 s before the change, on the same machine).

**Survivor 110, killed.** The interface now states the core's issue timing. One instruction issues
each tile cycle, every result is forwarded, and an instruction that uses the result of a load or a
multiplication directly before it waits one cycle. The one-cycle wait behind a multiplication
follows from the plan's multiplier, whose result comes at writeback. The ``isa`` run loads each tile
with a program that reads the cycle counter (0x80C) around an instruction that clears a register
and ten additions that each use the sum before them, around a load followed by its use, and around
a multiplication followed by its use. From the interface, the two reads are 12, 4 and 4 cycles
apart, and the sum is 10. The real RTL gives 12, 10, 4 and 4 on every tile. The hand mutant
(``m110``) gives 22 and the run fails. In the sign-off run the mutant in ``u_tile_e3`` alone is
caught by ``test=isa``::

    %Error: ... tile 7: timing program word 0 is 22, expected 12

**Survivor 108, killed.** Step 3 of the load sequence now states that ``full`` is shown from the
next tile edge for the quiet period, and that the tile waits 4 of its cycles once ``full`` has
returned, before it discards the network 2 FIFO. The tile acts on ``load`` at its first edge with
``load`` at 1, at least one ``clk_cluster`` cycle after the rise. ``full`` holds for 20 tile
cycles from the next edge, the select then changes, ``full`` returns one edge later and
``loading`` rises 4 tile cycles after that, so no sooner than 26 tile cycles after the acting edge.
The ``isa`` run now sends each tile a status request, the ``LOAD`` and 33 more requests back to
back. With one reply for each ``clk_cluster`` cycle, the first reply with ``loading`` at 1 must come
at least 2 + 26 replies after the last one with ``load`` at 0. The real RTL gives 28 on all eight
tiles and the mutant (``m108``) gives 26. In the sign-off run the mutant in ``u_tile_w1`` is caught
by ``test=isa``::

    %Error: ... tile 1: loading rose 26 replies after the last one with load at 0, at least 28 expected

Both checks also ran in four-state simulation of the ``isa`` run (``sim4``). They pass on the real
RTL, and 8 checks (one per tile) fail on each mutant.

**Survivors 8 and 26, equivalent, shown by proofs outside the sign-off command.** The analysis
found no difference that reaches a port, so no test was written. In 8 the extra redirect of a
halting SYSTEM instruction changes only the fetch row while fetch is stopped, and the contents of
empty pipeline slots. In 26 the instruction
memory also reads while disabled, but the core uses its output only in the cycle after its own
fetch and the loader only in the cycle after its own read. Each proof is a miter of the RTL and the
mutated copy, started from zeros with every input free and shared. It was proved by k-induction
(SymbiYosys, smtbmc with Yices, depth 10, that is 5 clock cycles). The miter compares the memory
ports under their enables, the link pushes under push, and the pops and ``halted`` in every cycle.
These are all that the memories, the status block and the transmitters read of them. For 26 the
loader's outputs are compared in every cycle too. Relations between the two copies are asserted
and proved with it: equal control state and register file, and equal stage contents while a stage
is valid. Two abstractions keep the solver off the multiplier and the 16,384-bit array. The
product and the instruction memory's read row come from one free input that both copies share,
and the miter asserts that both multiply the same operands, write alike and read the same address
whenever both read. The mutant of 8 was transcribed from the sign-off's mutated netlist, in which
the changed opcode comparison feeds only the branch flag's register.

======================================================  ======  ==========================================
proof                                                   result  time or failure
======================================================  ======  ==========================================
``proof8``, core against mutant 8                       PASS    86 s
``proof26``, loader, memory and core against mutant 26  PASS    125 s
``proof8/wrong``, extra branch on OP, not SYSTEM        FAIL    step 4, ``imem_row`` differs while enabled
``proof26/wrong``, macro enabled only for writes        FAIL    step 4, ``net_pop`` differs
``control`` of each, both copies unmutated              PASS    under 3 minutes each
======================================================  ======  ==========================================

The sign-off command still counts 6, 8 and 26 as survivors, because its own proof leaves them
undecided.

=====================  ================================  ================================
figure                 ``survivors_1`` (5d9fb6a)         ``survivors_2`` (c46f811)
=====================  ================================  ================================
all                    27 of 30 caught, 90%              27 of 30 caught, 90%
control                18 of 20 caught, 90%              20 of 20 caught, 100%
survivors              6, 8, 26, 108, 110                6, 8, 26
bench, coverage        not run                           pass, lines 99.5%, branches 99.2%
=====================  ================================  ================================

Unchecked: the new checks have not run in gate simulation of the netlists. They depend only on
cycle timing, which the zero-delay netlists keep. The proofs hold ``test_mode`` at 0 and cover the units named above, with the
tile's other blocks as free inputs. The equivalence checker was not run again on 8 or 26. Its
earlier runs compared every pin, ``imem_row`` included, while these proofs compare the macro pins
only under their enables. The hand mutants for 108 and 110 changed every tile's copy of the
module, and that the checks catch each in its one instance is shown by the sign-off run.
