Sign-off of beam_port: report excerpt
=====================================

Excerpt of the sign-off command's report for the partition (whole run with --record, RTL freeze commit 16f8f43, layout of run 015). Copied from its console output; notes and long item lists are cut.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        11 of 11 items passed, 35 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  placement    3 of 3 items passed, 95 s
    PASS  macros       7 of 7 items passed, 102 s
    PASS  crossings    2 of 2 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   19 of 19 items passed, 184 s
    PASS  corners      12 of 12 items passed, 185 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  exceptions   3 of 3 items passed, 296 s
    PASS  constrained  19 of 19 items passed, 296 s
    PASS  clocks       10 of 10 items passed, 296 s
    PASS  sdc          20 of 20 items passed, 297 s
    PASS  routing      6 of 6 items passed, 389 s
    PASS  power        3 of 3 items passed, 505 s
    PASS  gatesim      16 of 16 items passed, 514 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  lvs          10 of 10 items passed, 647 s
    OPEN  mutants      1 of 2 items passed, 706 s
    PASS  rtl          7 of 7 items passed, 806 s
    PASS  drc          3 of 3 items passed, 1854 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN beam_port (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Main figures: setup slack 0.246 ns (func, slow), hold slack 0.048 ns (func, fast), static IR drop 0.144 % (1.7 mV), power 69.4 mW on the workload run, 47,287 placed cells, 63.3 % utilization, 0 DRC markers with the extra rules, LVS clean. The mutation bar is open as listed in signoff/pending.
