Sign-off of beam_port: report excerpt
=====================================

Excerpt of the sign-off command's console output for the partition in run 031 (``make signoff`` on a clean
checkout of commit ``3b1d084``, whole run with ``--record``). Notes and long item lists are cut.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        12 of 12 items passed, 34 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  crossings    2 of 2 items passed, 54 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  macros       7 of 7 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 131 s
    PASS  corners      12 of 12 items passed, 131 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  exceptions   3 of 3 items passed, 236 s
    PASS  clocks       10 of 10 items passed, 236 s
    PASS  constrained  19 of 19 items passed, 236 s
    PASS  sdc          20 of 20 items passed, 236 s
    PASS  routing      6 of 6 items passed, 298 s
    PASS  power        3 of 3 items passed, 352 s
    PASS  gatesim      18 of 18 items passed, 401 s
    PASS  ir           2 of 2 items passed, 442 s
    PASS  lvs          10 of 10 items passed, 479 s
    PASS  rtl          7 of 7 items passed, 597 s
    PASS  mutants      2 of 2 items passed, 621 s
    PASS  drc          3 of 3 items passed, 1365 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beam_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures: setup slack +0.074 ns (func, slow), hold slack +0.065 ns (func, fast), static IR drop 0.114%
(1.37 mV), power 69.4 mW on the workload run, 47,143 placed cells, 63.2% utilization, a die of 1,266.72 um
square (1.605 mm2, goal 1.57 to 1.64 mm2), 0 DRC markers with the extra rules, LVS clean. Mutants 27 of 30
against the bar of 26, with survivors 7 and 15 of earlier runs set aside by the command's own proofs and
redrawn; the control-logic bar passes with 18 of 20. The proof of survivor 15 runs close to the command's
processor limit, and run 032 on the same files left it unfinished (``runs/032-release-1.1-closing-run.rst``).
