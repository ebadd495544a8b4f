Partition on the revised RTL
============================

The RTL was revised while the layout was built (DCT core, synthesis window), and the partition was built
again from synthesis without retiming. It has 6,155 registers and 40,894 cells after synthesis, and the die
shrank with it (core 1,584,804 um2 at the 52% starting utilization).

=============== ======== ========= ========= ========= ========
stage           cells    setup WNS setup TNS hold WNS  util
=============== ======== ========= ========= ========= ========
place           45,196   -0.081    -0.081    -0.249    61.3%
tree, repaired  46,383   +0.087    0         +0.100    62.7%
global route    46,383   +0.117    0         -0.050    62.7%
route repaired  46,850   +0.117    0         +0.054    62.9%
final           46,850   +0.131    0         +0.073    62.9%
=============== ======== ========= ========= ========= ========

The final corners read setup +0.131, +0.462 and +0.656 ns and hold +0.205, +0.126 and +0.073 ns (slow,
typical, fast). Global routing ended with 5 tracks of overflow on 5 gcell edges and none short of tracks,
detailed routing with no violation, and the check of the final layout with no marker. No routed repair was
needed. The SRAM clock pins hang on leaves of the register tree and are reached at 1.44 to 1.48 ns, against a
mean register arrival of 1.39 ns and registers between 1.25 and 1.55 ns (slow corner).

Sign-off passed every check it was asked for on this layout: slack (36 items), electrical (19), clocks (10),
placement, macros, grid, routing, antenna, drc (the main and extra rules, 1,370 s) and lvs, with setup slack
0.114 ns and hold slack 0.059 ns. Not run: the equivalence, RTL, power, IR and the checks that need the
bench.
