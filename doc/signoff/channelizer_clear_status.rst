Sign-off of channelizer_clear_status: report excerpt
====================================================

Excerpt of the sign-off command's console output for the patched top of release 1.1 in run 031 (``make
signoff`` on a clean checkout of commit ``3b1d084``, whole run with ``--record``, after both levels of
release 1.0.1). Notes and long item lists are cut, apart from those of the frozen table.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  bench        13 of 13 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        42 of 42 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  crossings    3 of 3 items passed, 86 s
    PASS  corners      12 of 12 items passed, 86 s
    PASS  clocks       10 of 10 items passed, 119 s
    PASS  constrained  19 of 19 items passed, 119 s
    PASS  exceptions   3 of 3 items passed, 119 s
    PASS  macros       11 of 11 items passed, 119 s
    PASS  sdc          20 of 20 items passed, 119 s
    PASS  frozen       7 of 7 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 139 s
    PASS  gatesim      20 of 20 items passed, 194 s
    PASS  power        3 of 3 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  routing      6 of 6 items passed, 221 s
    PASS  ir           2 of 2 items passed, 482 s
    PASS  drc          3 of 3 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 623 s
    PASS  lvs          11 of 11 items passed, 638 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channelizer_clear_status: 31 passed; not applicable: rebuilt, faults, record

The frozen table's notes read::

    PASS  frozen       7 of 7 items passed, 125 s
            note: placement: frozen.except allows 62 changes
            note: clock_tree: frozen.except allows 4 changes

Main figures: 114 cells added, 62 removed, 0 resized and 0 moved, 369 nets rerouted (goals: at most 402
added, none moved, at most 603 rerouted); setup slack +0.666 ns (func, slow) and hold slack +0.052 ns
(func, fast); static IR drop 0.538% (6.46 mV); 0 DRC markers with the main rules and LVS clean; ``equiv``
against the resynthesized patched RTL and ``rtl`` against the patched RTL pass; mutants 28 of 30 and
control logic 20 of 20 on the patched sources, with the bench's ten runs.
