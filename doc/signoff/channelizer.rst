Sign-off of channelizer: report excerpt
=======================================

Excerpt of the sign-off command's console output for the top in run 038 (``make signoff`` on a clean
checkout of commit ``d2bc6cf``, release 1.2, whole run with ``--record``, after the partition's). Notes and
long item lists are cut.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  bench        13 of 13 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  crossings    3 of 3 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  slack        42 of 42 items passed, 80 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  macros       11 of 11 items passed, 83 s
    PASS  exceptions   3 of 3 items passed, 109 s
    PASS  clocks       10 of 10 items passed, 109 s
    PASS  constrained  19 of 19 items passed, 109 s
    PASS  sdc          20 of 20 items passed, 109 s
    PASS  rtl          6 of 6 items passed, 133 s
    PASS  gatesim      20 of 20 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  power        3 of 3 items passed, 180 s
    PASS  routing      6 of 6 items passed, 313 s
    PASS  ir           2 of 2 items passed, 454 s
    PASS  drc          3 of 3 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 575 s
    PASS  lvs          11 of 11 items passed, 576 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, faults, record

Main figures: setup slack +0.650 ns (func, slow) and hold slack +0.058 ns (func, fast), with the partitions
timed by their views; static IR drop 0.552% (6.62 mV) fed only at the 186 ends of the 93 TopMetal2 straps;
power 321.6 mW on the workload run; 21,465 placed cells outside the partitions, 2,352 of them spare cells;
a die of 3,395.04 um by 2,559.06 um (8.69 mm2, goal 8.50 to 8.87 mm2); 0 DRC markers with the main rules
and LVS clean; mutants 28 of 30 and control logic 20 of 20. ``levels`` passes on the partition's run.
