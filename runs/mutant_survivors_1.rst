Mutant survivors of seed 1
==========================

The sign-off command's mutant check of the cluster (``--only mutants -j 4``, seed 1) had passed its
bars in ``build/signoff/cluster_mutants_3`` with 26 of 30 caught (86.7%) and 18 of 20 in control
(90%), leaving survivors 0, 6, 8, 26, 108 and 110. Each was worked through the RTL and the
interface, applied by hand to a copy of the RTL in ``build/bench_survivors/m<N>`` and run on the
bench (the scratch folders named below are in ``build/bench_survivors``). After the bench change of
commit 5d9fb6a the same check, run in ``build/signoff/survivors_1`` (673 s), passes with **27 of 30
caught (90%) and 18 of 20 in control (90%)**; survivors 6, 8, 26, 108 and 110 remain in its count.
The bench is still 12 runs, 10.8 s together.

**Survivor 0, killed.** ``rst | write_hold_delayed`` stuck at 0 in the gateway's receiver for tile 6
lets that receiver's ``full`` fall when the gateway's closing ends, about 18 cycles before its
write-side hold-off does. The interface keeps the gateway's ``rx_full`` at 1 within 3 cycles of the
fall of ``rst_cluster_n``, through the 20 cycles of closing, the reset and the 16 cycles of
hold-off. ``+test=reset_cluster`` now ends with every tile at divide-by-4 pushing each word to the
gateway and then out of its outer edge, and checks that no outer-edge word leaves from 3 + 4 x 4 to
36 + 4 x 1 ``clk_cluster`` cycles after the fall (23.75 to 50 ns). It also checks the outer-edge
words against the model's, and that the words reaching ``m_axis`` keep their order. On the real RTL
the last word leaves 9.8 ns after the fall and no later one does. On the mutant (``m0``, the change
on ``g_link[6]`` alone), east2_net1 carries a word 42.3 ns after the fall and the run fails. It
failed the same way at twelve reset offsets from 0 to 41 ns, where the real RTL passed. The sign-off
run now counts it caught by ``test=reset_cluster``.

**Survivor 6, equivalent (shown by a proof, not by the project's checker).** ``select_remainder``
loads ``want_remainder`` outside ``STATE_IDLE`` and holds inside it. It is read only in
``STATE_FIX``, and the core holds the dividing instruction, and so ``execute_funct3``, from the
start edge to ``STATE_FIX``. The mutant register therefore loads the same value in ``STATE_RUN``.
The equivalence checker did not decide it. With the job of ``tools/prove.sh`` on the synthesized mutant tile it was
inconclusive after 373 s (``eq_m6``). With ``rst_n`` named as the reset it used up its budget after
1190 s (``eq_m6r``). On the core alone, with ``rst`` named, it used up its budget after 804 s
(``eqc_m6``). The same job passed the unmutated tile (``eq_control``) and core (``eqc_control``) in
seconds. The proof in ``sby6`` keeps the mutant's register beside the real one in the unchanged
core, with every input free from a reset on. It asserts that the two agree whenever the divider is
in ``STATE_FIX``, and ABC's ``pdr`` (SymbiYosys) proved this in 6 s. A deliberately wrong copy,
inverted in the last cycle of ``STATE_RUN``, fails at step 71. The two designs differ in nothing
else, so they stay equal in every cycle.

**Survivors 8 and 26, argued unobservable, not proved; they remain.** In 8, ``is_branch`` is also
set for SYSTEM opcodes, all of which halt. The extra redirect happens as the halting instruction
leaves execute, after fetch has stopped. It changes only the instruction memory's row while that
memory is disabled, and unused contents of empty pipeline slots until the next reset. The equivalence checker on the
core reports NOT-EQUIVALENT at ``imem_row`` (``eqc_m8``), the pin that this predicts (its trace was
not read back). A two-core miter that compares the memory and link outputs only under their enables
stayed undecided under ABC's ``dprove`` (141 s) and ``pdr`` (stopped after about 9 minutes), in
``pdr/m8``. 26 adds reads of the instruction memory while neither the core nor the loader enables
it. The core reads the data only in the cycle after its own fetch, and the loader writes its merged
row in the cycle after its own read. The equivalence checker compares macros at their pins, where ``ce_in`` differs
by construction. No run with the memory model inside was made, because of its 16,384 bits on each
side. The bench passes on both mutants.

**Survivors 108 and 110, timing only; not equivalent, and not killed.** In 108, ``settle_count[1]``
held at 1 halves the loader's wait after the quiet period from 4 tile cycles to 2. A scratch probe
(``probe_*``, LOAD then status requests back to back) sees ``loading`` rise 25 replies after
``load`` instead of 27. Every word in flight has landed and passed the pointer synchronizer within
the 20-cycle quiet period, so both discards drop the same words. The interface fixes the quiet
period and not the wait after it. The "4 more cycles" appear only in design review R19. In 110,
every instruction that reads the register written just before it waits a cycle. Ten dependent
additions take 22 cycles of the cycle counter instead of 12, with the same results. The interface
fixes no instruction timing, and the sustained kernel has no such dependency (985 words per kcycle
either way). A check on either figure would take its expected value from the present RTL, so none
was added.

Unchecked: the new ``reset_cluster`` phase has not yet run in gate simulation of the netlists. It
depends only on cycle timing, which zero-delay netlists keep. The hand mutants for 6, 8, 26, 108 and
110 changed every tile's copy of the module, not only the named instance; that each survives as
drawn, in its one instance, is what the sign-off run itself shows. The hand mutant for 108 sets the
bit at each reset and each quiet period rather than in every cycle, which is the same from the first
reset on.
