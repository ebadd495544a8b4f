Sign-off of channelizer: report excerpt
=======================================

Excerpt of the sign-off command's report for the top (whole run with --record, RTL freeze commit 16f8f43, layout of run 016). Copied from its console output; notes and long item lists are cut. The partition is timed by its own Liberty views here; flat timing is in flat_timing.rst.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  crossings    3 of 3 items passed, 36 s
    PASS  bench        11 of 11 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 75 s
    PASS  electrical   19 of 19 items passed, 75 s
    PASS  slack        42 of 42 items passed, 77 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  macros       11 of 11 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 103 s
    PASS  clocks       10 of 10 items passed, 104 s
    PASS  constrained  19 of 19 items passed, 104 s
    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  sdc          20 of 20 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  gatesim      16 of 16 items passed, 123 s
    PASS  power        3 of 3 items passed, 147 s
    PASS  routing      6 of 6 items passed, 206 s
    PASS  ir           2 of 2 items passed, 376 s
    PASS  mutants      2 of 2 items passed, 411 s
    PASS  drc          3 of 3 items passed, 504 s
    PASS  lvs          11 of 11 items passed, 571 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN channelizer (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Main figures: setup slack 0.874 ns (func, slow), hold slack 0.029 ns (func, fast), static IR drop 0.153 % over the top's TopMetal2 straps, power 314.4 mW on the workload run (each partition counted with its own run's 69.4 mW), 18,039 placed cells at the top and 165,371 logic cells over all levels, 0 DRC markers (main rules), LVS clean. The only open item is levels, because the partition's own run is OPEN on its mutation bar.
