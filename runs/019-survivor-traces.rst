Survivor traces from the repeat commands
========================================

The five survivors of run 017's draw (``build/signoff/mut_pulse``, commit ``61a2f1a``) were rerun from
their repeat commands (``mutants/runs/NUMBER.log.cmd``) on a build of the same mutated netlist with
tracing on, and each trace was compared with the run of the same build with no mutant on. The lost resets
ran in the partition pulse bench, the others in ``test=workload``, where every partition holds the mutant.
The table gives the first register that differs, the furthest one, and the number of nets that differ in
``u_beam_nw``. Registers are named by their RTL source, nets of the flattened netlist in parentheses.

======== ====================================== ============================================ =====
mutant   first register that differs            furthest change                              nets
======== ====================================== ============================================ =====
12       ``even_pipe[0].post`` (``_1209_``)     ``even_pipe[5].post``, with ``valid`` low     10
         keeps a 1 across the pulses at          in every stage
         40.244 us and 60.308 us
17       odd bus ``result_pipe[2]``             ``analysis_real``, ``analysis_imag`` for one   40
         (``_1259_``) for one cycle after       cycle, with ``analysis_valid`` low, and
         each pulse                             the sequencer's write data, not written
13       ``request_upper_word`` (``_1374_``)    the same register, 3,100 changes; its         29
         from 229 ns on                         select ``request_upper`` never differs
15       ``synthesis_enable`` (``_1379_``)      one synthesis working-set entry               34
         from 142 ns on                         (``_1291_``) and ``even_second``
                                                (``_1203_``), which only post-twiddles use
26       ``first_even_sum`` (``_1437_``)        the same register; ``first_even_final``        5
         from 98 ns on                          never differs
======== ====================================== ============================================ =====

No trace reaches a port, and none gives a test to write, because each change ends where the design
qualifies it:

- The ``post`` bit of survivor 12 travels only with a cleared ``valid`` of its own stage, because the pulse
  clears ``valid`` and the next edge loads ``post`` from the cleared load stage. Every reader of ``post``
  tests ``valid``.
- The lane result of survivor 17 stands for the one cycle in which ``odd_pipe[5]`` is cleared, so neither
  the core's output strobe nor any working-set enable is set for it.
- The look-ahead of survivor 13 decodes slots 48 and up, where every job is a butterfly or a post-twiddle,
  so ``request_upper`` stays low and ``input_word`` never selects the changed register.
- The working-set entry of survivor 15 is written with an analysis result early in the block, and the
  synthesis pre-twiddles rewrite it before any synthesis job reads it. ``even_second`` takes the changed
  entry only in cycles whose job is no post-twiddle.
- Survivor 26 flips bit 34 of the register on every live step, and steps alternate between even and odd,
  so each read of the even sum (steps 2, 4 and 6) sees the bit flipped back. The final sum is taken from
  the adder, not the register.

The sign-off's equivalence proof gives up on these five within its time limit, so they count as survivors.
The figure stays at 25 of 30 against a bar of 26. The traces were made with a build outside the sign-off
command, with the same files, options and seeds as its repeat commands.
