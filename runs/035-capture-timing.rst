Scan capture timing
===================

Capture (``test_mode`` high, ``scan_en`` low) had no constraint mode, so the release of ``rst_n`` straight
into every clear was unchecked. This run adds capture constraints for both levels
(``constraints/channelizer_capture.sdc``, ``constraints/beam_port_capture.sdc``) with the tester timing of
the integration notes, section Scan capture, and ``make timing-capture``, which times them flat over both
levels. The capture files stand beside the level constraints, not as a third mode inside them, because every
layout stage hashes the level's SDC and would be redone.

The build is ``make flow-final THREADS=4`` and ``make views THREADS=4`` on a clean clone of ``22f2bb3``
with the capture files added, timed on the flow's extraction (``TIMING_SOURCE=flow``) at the slow and fast
corners with the layout platform's cell Liberty 0.1.3 and the kit's 0.1.4, each session with 2 threads.
The sign-off command's extraction was not used.

Capture at 25 MHz passes in all four sessions, so nothing was repaired. Of 27,244 asynchronous clears,
27,223 follow ``rst_n`` and 21 are tied inactive. Each of the 27,223 has a recovery and a removal check from
``rst_n``. The worst recovery lies at the far partition registers::

    capture slow   40.000     rst_n recovery, removal   12.026   19.253  27223 clears, worst at u_beam_nw/u_dct4_core.odd_pipe[3][2]$_DFF_PP0_/RESET_B
    capture slow   40.000     reset pulse at clears      0.340        -  1.032 ns against 0.692 ns at a 0.400 ns slew at u_config_parser_0.entry_first[7]$_DFFE_PP0P_/RESET_B; narrowest 0.931 ns
    timing: PASS capture slow

============== ================== ================== ========== =========== ==================
corner,        all paths          recovery /         narrowest  pulse       ``scan_en``
Liberty        setup / hold       removal            pulse (ns) slack (ns)  setup / hold
============== ================== ================== ========== =========== ==================
slow, 0.1.3    +12.026 / +0.117   +12.026 / +19.253  0.931      +0.340      +15.880 / +0.679
fast, 0.1.3    +16.244 / +0.042   +16.244 / +19.074  0.969      +0.707      +24.641 / +0.182
slow, 0.1.4    +11.966 / +0.096   +11.966 / +19.205  0.930      +0.342      +15.408 / +0.630
fast, 0.1.4    +16.187 / +0.016   +16.187 / +19.043  0.969      +0.705      +24.317 / +0.150
============== ================== ================== ========== =========== ==================

The partition's own capture constraints, timed alone on its netlist and the flow's slow SPEF with the
platform Liberty, give +0.070 ns setup (the pin budgets, as in func) and +0.249 ns hold, and +11.481 ns of
recovery from its ``rst_n`` pin with the top's 2.5 ns share.

At 137.5 MHz, with ``rst_n`` released at the falling edge and 1 ns of tester skew, recovery misses by 4.338 ns
at the slow corner (platform Liberty). The reset path from the pin to the far partition clears is 6.2 ns:
about 2.0 ns at the top through ``rst_n``'s buffer and the select ``_10725_``, and 4.25 ns in the partition
through ``_35777_``, the OR with ``scan_en`` and a chain of about ten buffers at slews up to 0.34 ns. The
integration notes' earlier estimate of 0.9 ns short, with the release exactly at the falling edge, was too
small: the same release misses by 3.34 ns here. The search gives the fastest passing capture clock and shows
the step below it missing::

    capture slow   15.950   fastest: every path, rst_n released in the cycle   62.7 MHz, lowest slack 0.001, 15.940 ns misses by -0.004
    capture slow   7.273    fastest: rst_n held high                           137.5 MHz, lowest slack 0.117

============== ============ ======================== ======================== ==================
corner,        recovery at  fastest clock, release   fastest clock, ``rst_n`` between registers
Liberty        137.5 MHz    in the cycle             held high                at 137.5 MHz
============== ============ ======================== ======================== ==================
slow, 0.1.3    -4.338       15.95 ns (62.7 MHz)      137.5 MHz                +0.148 / +0.117
fast, 0.1.3    -0.120       7.52 ns (133.0 MHz)      137.5 MHz                +2.673 / +0.042
slow, 0.1.4    -4.397       16.07 ns (62.2 MHz)      7.46 ns (134.0 MHz)      -0.187 / +0.096
fast, 0.1.4    -0.177       7.63 ns (131.1 MHz)      137.5 MHz                +2.651 / +0.029
============== ============ ======================== ======================== ==================

With ``rst_n`` held high, at-speed capture is the functional timing with the reset selects fixed. It holds
at 137.5 MHz with the platform Liberty, and with the kit's revision the partitions' lane multiplier paths miss
by 0.187 ns at the slow corner, as in func. A capture reset at speed would need a partition reset tree
about 3 ns shorter. That is a change of the layout flow (a buffered reset tree built and timed in capture,
or recovery repair on the reset net), not of the RTL, and it was not made here.

The check was seen to fail on a bad input: the same session with the partition's slow SPEF cut to half its
lines stopped at ``Error: ... beam_port_slow.spef line 1182607, syntax error``, and make failed without the
session's pass file. Not checked: the typical corner, the sign-off command's extraction, and pulse width by
the timer itself, which checks it at clock pins only, so the script computes it from the rise and fall
arrivals and the cells' Liberty tables.
