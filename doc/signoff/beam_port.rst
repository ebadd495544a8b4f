Sign-off of beam_port: report excerpt
=====================================

Excerpt of the sign-off command's console output for the partition in run 029 (``make signoff`` on a clean
checkout of commit ``bde093f``, whole run with ``--record``). Notes and long item lists are cut.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  crossings    2 of 2 items passed, 89 s
    PASS  placement    3 of 3 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  bench        12 of 12 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  corners      12 of 12 items passed, 130 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  grid         7 of 7 items passed, 153 s
    PASS  macros       7 of 7 items passed, 184 s
    PASS  exceptions   3 of 3 items passed, 252 s
    PASS  constrained  19 of 19 items passed, 257 s
    PASS  clocks       10 of 10 items passed, 257 s
    PASS  sdc          20 of 20 items passed, 273 s
    PASS  routing      6 of 6 items passed, 381 s
    PASS  gatesim      18 of 18 items passed, 434 s
    PASS  power        3 of 3 items passed, 447 s
    PASS  ir           2 of 2 items passed, 565 s
    PASS  lvs          10 of 10 items passed, 687 s
    OPEN  mutants      1 of 2 items passed, 784 s
    PASS  rtl          7 of 7 items passed, 814 s
    PASS  drc          3 of 3 items passed, 1766 s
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
