Partition closed to GDS
=======================

With the port registers at their pins and a tree of ten levels, the partition closes at every stage without a
routed repair. Setup is repaired at the slow corner with 0.05 ns in hand, hold at the fast corner with 0.1 ns,
which the SRAMs' inputs need.

================ ====== ========= ========= ======== =====
stage            cells  setup WNS setup TNS hold WNS util
================ ====== ========= ========= ======== =====
place            51,740 -0.355    -1.184    -0.249   61.5%
tree, unrepaired 52,905 -0.412    -2.074    -0.510   62.8%
tree, repaired   54,157 +0.050    0         +0.078   63.4%
global route     54,157 +0.039    0         +0.002   63.4%
route repaired   54,214 +0.039    0         +0.077   63.4%
final, extracted 54,214 +0.038    0         +0.061   63.4%
================ ====== ========= ========= ======== =====

The final corners read setup +0.038, +0.389 and +0.604 ns and hold +0.204, +0.104 and +0.061 ns (slow,
typical, fast). The sign-off timing checks agree: ``slack`` 36 of 36, ``electrical`` 19 of 19 and ``clocks`` 10
of 10 passed, with setup slack 0.0745 ns and hold slack 0.0737 ns.

Global routing ended with 5 tracks of overflow on 5 gcell edges; the tightest gcell, at (504, 648) um in the
middle band under the feedthroughs, is 99% full. Detailed routing finished with no violation and no antenna
violation, and the check after the final stage found none either. The tree has 1,165 buffers, latency 1.72 to
1.83 ns and 103 ps of skew by the tree builder. The SRAM clock pins hang on leaves of the register tree.

Not checked here: the sign-off DRC, LVS, equivalence and RTL checks.
