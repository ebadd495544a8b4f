Sign-off of channelizer: report excerpt
=======================================

Excerpt of the sign-off command's console output for the top in run 023 (``make signoff`` on a clean
checkout of commit ``e5c55b5``, whole run with ``--record``, after the partition's). Notes and long item lists
are cut.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  crossings    3 of 3 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  bench        11 of 11 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  parasitics   3 of 3 items passed, 58 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        42 of 42 items passed, 99 s
    PASS  corners      12 of 12 items passed, 101 s
    PASS  constrained  19 of 19 items passed, 110 s
    PASS  exceptions   3 of 3 items passed, 110 s
    PASS  clocks       10 of 10 items passed, 110 s
    PASS  sdc          20 of 20 items passed, 111 s
    PASS  macros       11 of 11 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 126 s
    PASS  gatesim      16 of 16 items passed, 136 s
    PASS  power        3 of 3 items passed, 171 s
    PASS  routing      6 of 6 items passed, 227 s
    PASS  ir           2 of 2 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 470 s
    PASS  drc          3 of 3 items passed, 612 s
    PASS  lvs          11 of 11 items passed, 692 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN channelizer (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Main figures: setup slack +0.655 ns (func, slow) and hold slack +0.077 ns (func, fast), with the partitions
timed by their views; static IR drop 0.538% (6.45 mV) fed only at the 90 TopMetal2 strap ends; power
314.6 mW, of which 277.8 mW in the four partitions by their own run; 18,207 placed cells outside the
partitions; a die of 3,395.04 um by 2,559.06 um (8.69 mm2, goal 8.50 to 8.87 mm2); 0 DRC markers with the
main rules and LVS clean; mutants 27 of 30 and control logic 20 of 20. ``levels`` is open only because the
partition's own run is OPEN.
