Survivors at the other multiplier counts
========================================

Three survivors of the partition's draw sit in decode and accumulation logic whose timing depends on
``MULTIPLIERS``::

    13,all,survived,,"rtl/dct4_core.sv:174: bit 1 of a constant inverted in 'slot - 8'd48', in the logic of u_dct4_core.later_even (Yosys's $sub, pin B, bit 1 of 6)"
    15,all,survived,,"rtl/dct4_core.sv:960: u_dct4_core.even_pipe[20] stuck at 1 in 'even_pipe[4].valid && even_pipe[4].synthesis', in the logic of u_dct4_core.synthesis_lane_hit"
    26,all,survived,,"rtl/synthesis_window.sv:468: bit 34 of the value after 'if (product_step[2][0]) begin' inverted in 'if (product_step[2][0]) begin', in the logic of u_synthesis_window.first_even_sum (Yosys's $mux, pin B, bit 34 of 36)"

The idea was an extra bench at another accepted count, against the model at that count. Before writing
one, each mutant was applied by hand to a copy of the RTL (commit ``61a2f1a``) and the partition loopback
of the signal-processing unit tests (``tests/unit/dsp/tb_beam_port.sv``, 60 blocks of 1,984 samples, a
straight-through switch) was run in Verilator at every count. The slot logs (sample taken, sub-band sample
sent, frame flag and egress sample of every slot) were compared with those of the unchanged RTL.

========== =========== =========== =========== ============================
count      mutant 13   mutant 15   mutant 26   model check, unchanged RTL
========== =========== =========== =========== ============================
4          identical   identical   identical   pass, 1,441 nonzero samples
5          identical   identical   identical   pass, 1,430
6          identical   identical   identical   pass, 1,430
7          identical   identical   identical   pass, 1,442
8          identical   identical   identical   pass, 1,430
========== =========== =========== =========== ============================

A copy of mutant 26 that flips bit 34 on the even steps alone changes the log at 4 multipliers from line
387 and fails the model check, so the comparison does see a change in this accumulator.

No count reaches these mutants, for reasons that hold at every count. In mutant 13 the look-ahead decodes
slots 48 and up from a wrong base, but that range only ever yields butterfly and post-twiddle jobs, and the
look-ahead acts only on synthesis pre-twiddles. In mutant 15 the analysis pre-twiddle results of entries
0 to 7 are also written into the synthesis working set, always before the synthesis pre-twiddles rewrite
all 16 entries. In mutant 26 the odd step that follows every even step flips the bit back.

An extra bench at another count would not reach the draw either. The draw is made on the netlist
elaborated at the default of 8, which has no parameter left, and the bench rules forbid overriding one.
A bench that sets ``MULTIPLIERS`` to 4 does not build against the drawn netlist::

    %Error-PINNOTFOUND: build/probe/param_tb.sv:3:16: Parameter not found: 'MULTIPLIERS'

No extra bench was added and no sign-off run was made for this attempt. The figure stays at 25 of 30
(``build/signoff/mut_pulse``).
