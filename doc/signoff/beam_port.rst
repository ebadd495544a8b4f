Sign-off of beam_port: report excerpt
=====================================

Excerpt of the sign-off command's console output for the partition in run 038 (``make signoff`` on a clean
checkout of commit ``d2bc6cf``, release 1.2, whole run with ``--record``). Notes and long item lists are cut.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  macros       7 of 7 items passed, 73 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  crossings    2 of 2 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  bench        13 of 13 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  corners      12 of 12 items passed, 135 s
    PASS  slack        36 of 36 items passed, 139 s
    PASS  exceptions   3 of 3 items passed, 228 s
    PASS  constrained  19 of 19 items passed, 228 s
    PASS  clocks       10 of 10 items passed, 228 s
    PASS  sdc          20 of 20 items passed, 230 s
    PASS  routing      6 of 6 items passed, 335 s
    PASS  power        3 of 3 items passed, 365 s
    PASS  gatesim      20 of 20 items passed, 392 s
    PASS  ir           2 of 2 items passed, 444 s
    PASS  lvs          10 of 10 items passed, 517 s
    PASS  rtl          7 of 7 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 687 s
    PASS  drc          3 of 3 items passed, 1359 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beam_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures: setup slack +0.115 ns (func, slow), hold slack +0.083 ns (func, fast), static IR drop 0.118%
(1.42 mV), power 70.5 mW on the workload run, 48,817 placed cells with 1,526 spare cells, 64.4%
utilization, a die of 1,266.72 um square (1.605 mm2, goal 1.57 to 1.64 mm2), 0 DRC markers with the extra
rules, LVS clean. Mutants 27 of 30 against the bar of 26, with survivors 7 and 15 of earlier runs set aside
by the command and redrawn; the control-logic bar passes with 18 of 20. The command noted that nothing
failed under the pending mutation row, whose proof ends in some runs only (``runs/038-release-1.2-closing-run.rst``).
