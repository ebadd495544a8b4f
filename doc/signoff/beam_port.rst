Sign-off of beam_port: report excerpt
======================================

Excerpt of the sign-off command's report for the partition (whole run with --record, on commit d9a61ab). Copied from its console output; notes and long item lists are cut.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        11 of 11 items passed, 22 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  crossings    2 of 2 items passed, 74 s
    PASS  macros       7 of 7 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 130 s
    PASS  corners      12 of 12 items passed, 135 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  exceptions   3 of 3 items passed, 231 s
    PASS  clocks       10 of 10 items passed, 231 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  sdc          20 of 20 items passed, 237 s
    PASS  gatesim      16 of 16 items passed, 280 s
    PASS  routing      6 of 6 items passed, 352 s
    PASS  power        3 of 3 items passed, 497 s
    PASS  lvs          10 of 10 items passed, 508 s
    OPEN  mutants      1 of 2 items passed, 543 s
    PASS  ir           2 of 2 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 808 s
    PASS  drc          3 of 3 items passed, 1458 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN beam_port (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Main figures: setup slack 0.0565 ns (func, slow), hold slack 0.0809 ns (func, fast), static IR drop 0.166 % (2.0 mV), power 69.2 mW on the workload run, 47,074 placed cells, 63.1 % utilization, 0 DRC markers.
