Top level to GDS
================

The four partitions come from their routed views (LEF, and one Liberty a corner, each written in a session
with that corner alone), the banks sit in the spine, and the clock tree balances the spine's registers, the
banks and the partitions' clock pins with the insertion delay of the views. The partition clock pins are
reached at 0.745 ns, and the views add 1.72 to 1.83 ns inside, which matches the top's own registers at
about 2.5 ns.

=============== ======== ========= ========= ========
stage           cells    setup WNS hold WNS  util
=============== ======== ========= ========= ========
place           14,924   +1.066    -0.250    82.4%
tree, repaired  17,162   +0.236    +0.100    82.6%
global route    17,162   +0.380    -0.016    82.6%
route repaired  17,522   +0.380    +0.081    82.7%
final           17,522   +0.466    +0.072    82.7%
=============== ======== ========= ========= ========

Utilization counts the partitions and banks. A diode stands beside each of the 582 partition inputs and
gates that partitions drive. Detailed routing ended with no violation and no antenna violation.

Global routing ends with 13 tracks of overflow on 11 gcell edges, 4 of them short of tracks. The worst
edges are at (2650, 1339) to (2671, 1354) um, the east mouth of the middle channel beside the east partitions.
The test pins of all four partitions lie there (each partition's test pins are on its south edge near the east
corner, and the south pair is mirrored), and the 8 scan outputs, the lockup latches and the clock leaves leave
the channel there. Run 008 lowered the reductions of Metal2 and Metal3 to 0.3 to test whether capacity is
short: the overflow at the mouth stayed (8 tracks), so it was set back. The cause is the convergence of the
test pins, and detailed routing clears it.

Not checked here: sign-off timing, DRC and LVS of the top, and the stricter antenna deck.
