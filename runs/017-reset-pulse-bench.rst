Reset pulses between clock edges in test mode
=============================================

The partition's mutation draw (``build/signoff/beam_port``) keeps two survivors that lose a reset::

    12,all,survived,,rtl/dct4_core.sv:709: u_dct4_core.even_pipe is never reset
    17,all,survived,,rtl/dct4_core.sv:785: u_dct4_core.g_bus.g_side[1].result_pipe is never reset

A functional reset lasts at least three edges at the partition, so each of these flip-flops loads the zero
of its reset predecessor before the release. In capture the resets of both levels follow ``rst_n``
directly, and a low pulse of ``rst_n`` between two edges clears every reset flip-flop while a lost reset
keeps its value. The interface specification (section Reset and test) now states what such a pulse does:
the cycle in which it ends is cycle 0 of the next run, and the ports then behave as after any reset.

The first try was a new run of the top-level bench, ``test=pulse``, with pulses 150, 183 and 131 cycles
into test-mode runs and on three consecutive lines, against a model restarted at each pulse. It fails
with no mutant on, at the first pulse::

    [1138000] %Error: channelizer.sv:686: Assertion failed in channelizer_tb.dut.gen_bus_checks[0].upstream_latency

Every partition sends a sub-band sample upstream in every sample slot from slot 0, and the spine's bus
assertions sample the reset at clock edges only, so a pulse with the pipelines in use always trips them.
The RTL is frozen, so the case was dropped from the top-level bench.

The pulse is checked instead at the partition's ports, by the extra bench ``beam_port_pulse_tb`` (commit
``61a2f1a``, ``tb/README.rst``). Its first run after a held reset is the reference, eight more runs each
start with a pulse at a different cycle of the core's 64-cycle block, and every output bit is compared
with the reference in 8,249 cycles, which hold 1,817 nonzero egress samples and 17 status words. A copy of
the core whose whole issue pipeline ``even_pipe`` loses its reset fails it with 411 mismatches. Built
with the sign-off's cell models on the flattened synthesis netlist of ``build/signoff/beam_port``, it also
passes from three random starts and from all ones. The scan-inserted final netlist was not run.

============================================ ====================== ======================
figure                                       ``build/signoff/       ``build/signoff/
                                             beam_port``            mut_pulse``, 61a2f1a
============================================ ====================== ======================
benches                                      top level, 8 runs      top level, 8 runs;
                                                                    partition pulse bench
mutants caught (bar 26)                      25 of 30               25 of 30
survivor 12 (``even_pipe``)                  survived               survived
survivor 17 (``result_pipe``)                survived               survived
coverage, lines and branches                 99.6%, 99.4%           99.6%, 99.4%
============================================ ====================== ======================

Neither mutant is caught. Survivor 12 is one bit of the pipeline tag, ``even_pipe[0].post``. After a pulse
it keeps a 1 while ``valid`` of the same stage is cleared, and every reader of ``post`` (the lane-hit
decode and ``synthesis_valid``) qualifies it with ``valid``. Survivor 17 holds a lane result for one cycle
after a pulse, which reaches ``analysis_real`` and ``analysis_imag`` with ``analysis_valid`` low. Hand
copies of the core with exactly these two lost resets pass the pulse bench. Run 019 traces both.
