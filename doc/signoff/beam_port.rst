Sign-off of beam_port: report excerpt
=====================================

Excerpt of the sign-off command's console output for the partition in run 023 (``make signoff`` on a clean
checkout of commit ``e5c55b5``, whole run with ``--record``). Notes and long item lists are cut.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        11 of 11 items passed, 32 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  crossings    2 of 2 items passed, 86 s
    PASS  macros       7 of 7 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  corners      12 of 12 items passed, 150 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  exceptions   3 of 3 items passed, 242 s
    PASS  constrained  19 of 19 items passed, 246 s
    PASS  clocks       10 of 10 items passed, 246 s
    PASS  sdc          20 of 20 items passed, 251 s
    PASS  routing      6 of 6 items passed, 355 s
    PASS  gatesim      16 of 16 items passed, 361 s
    PASS  power        3 of 3 items passed, 415 s
    OPEN  mutants      1 of 2 items passed, 416 s
    PASS  ir           2 of 2 items passed, 498 s
    PASS  lvs          10 of 10 items passed, 529 s
    PASS  rtl          7 of 7 items passed, 708 s
    PASS  drc          3 of 3 items passed, 1559 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN beam_port (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Main figures: setup slack +0.074 ns (func, slow), hold slack +0.065 ns (func, fast), static IR drop 0.114%
(1.37 mV), power 69.4 mW on the workload run, 47,143 placed cells, 63.2% utilization, a die of 1,266.72 um
square (1.605 mm2, goal 1.57 to 1.64 mm2), 0 DRC markers with the extra rules, LVS clean. The mutation bar
is open as listed in ``signoff/pending``: 25 of 30 caught against 26; the control-logic bar passes with 18
of 20.
