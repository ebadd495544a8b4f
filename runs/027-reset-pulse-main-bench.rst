Reset pulses in the main bench
==============================

The specification lets a low pulse of ``rst_n`` between two clock edges reset both levels in capture, and
run 017 had to check it at the partition's ports alone: the top-level bench's first try failed on the
spine's bus assertions, which sampled the spine's reset only at clock edges, so the run was left out. The
run ``test=pulse`` is now in the main bench of both levels (``designs/channelizer.json`` and
``designs/beam_port.json``), with ten pulses in 7,746 cycles: five in full traffic at five places in the
transform core's 64-cycle block, three more 1, 2 and 1 lines after one of them, two while a flagged status
word is in flight, and a functional reset at the end. The expected words come from the model restarted at
each pulse.

On the RTL of release 1.0 the run fails at the first pulse (``signoff run ... --only lock,design,bench``)::

    FAIL  bench        11 of 12 items passed, 20 s
            fail run/test=pulse: %Error: channelizer.sv:686: Assertion failed in
            channelizer_tb.dut.gen_bus_checks[0].upstream_latency: 'assert' failed.

With the simulator's stop lifted it gives 116 assertion failures (``upstream_latency``, ``downstream_latency``
and ``downstream_data`` on all four beams) at 9 of the 10 pulses, and no mismatch and no rule failure at
the egress: the design itself behaves as specified.

The checks took the reset from ``$past(spine_reset_n, 1)`` to ``$past(spine_reset_n, 4)``, which a pulse
between edges never shows, and compared bus words from before the pulse with the cleared pipeline after it.
A check-only count, ``check_age``, now counts the edges since the spine's release and is cleared by
``spine_reset_n`` asynchronously, as every spine register is, so the checks are disarmed by the reset as the
spine sees it in both modes. Nothing else reads the count, and the top's synthesized netlist is byte-identical
with that of release 1.0.

====================================== =============================== ===============================
figure                                 RTL of release 1.0              checks armed by the count
====================================== =============================== ===============================
bench runs, both levels                8 of 8 (pulse run left out)     9 of 9
``test=pulse``                         fails at the first pulse        passes, 10 of 10 pulses
top mutants, all                       27 of 30                        28 of 30
partition mutants, all (bar 26)        25 of 30                        25 of 30
bench time, all runs                   1.8 s                           2.2 s
====================================== =============================== ===============================

At the top the pulse run catches survivor 1 (``config_tables.sv:240 status_valid is never reset``), once a
pulse falls two cycles after a status word's launch. At the partition it catches none of the five survivors,
which stay as ``signoff/pending`` describes. The run was seen to fail on a flipped expected word, without
its ``pulses`` key, on a pulse listed on a reset line and with an expected file that ignores the pulses.

Not run: the pulse run on the scan-inserted netlist, and in the four-state simulator on a netlist. The
simulator stops at the first failed assertion, so sign-off showed one failure where the local run found 116.
