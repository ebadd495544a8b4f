Partition grid from the derivation, and the repair margin set back
==================================================================

The partition's grid had TopMetal1 straps and Metal1 rails only, with Metal5 just over the SRAMs, although
the specification puts the partition grid on Metal5 and TopMetal1. The derivation in the plan (Power) gives
a Metal5 strap pair every 14 rows over the logic, each strap centred on a rail of its own net, and none within
10 um of the feedthrough band, which ``flow/beam_port/power.tcl`` finds from the stream pins (568.45 um to
698.69 um). In the core grid the grid builder took the rails between the new straps for channels it could
not connect::

    [WARNING PDN-0178] Remaining channel (3.8400, 158.5400) - (1262.8800, 174.1000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

so the straps form a second grid of their own (``logic``), joined to the TopMetal1 straps. The same run
took the setup repair margin from 0.3 ns back to 0.1 ns after the tree and after global routing, since the
partition timed alone and in context now agree (run 020).

The two changes were run one after the other on the same synthesis. Flow figures are from the flow's final
stage, sign-off figures from the closing run (run 023, ``make signoff`` on a clean checkout).

======================================= =============== =============== ===============
figure                                  run 015         grid, 0.3 ns    grid, 0.1 ns
======================================= =============== =============== ===============
placed cells, flow final                47,256          47,188          47,112
setup, flow, slow                       +0.239 ns       +0.235 ns       +0.070 ns
hold, flow, fast                        +0.060 ns       +0.055 ns       +0.079 ns
global route overflow                   4 tracks        1 track         3 tracks
router violations, final check markers  0, 0            0, 0            0, 0
IR drop, sign-off ``ir``                0.144%          not run         0.114%
power, workload run                     69.37 mW        not run         69.45 mW
setup, sign-off, slow                   +0.246 ns       not run         +0.074 ns
hold, sign-off, fast                    +0.048 ns       not run         +0.065 ns
DRC markers with the extra rules, LVS   0, clean        not run         0, clean
======================================= =============== =============== ===============

The Metal5 straps cut the partition's drop by a fifth, cost no routing overflow, and left every router and
deck check clean. The lower margin saved 76 cells. Hold at sign-off came out 17 ps better, which was not
analysed further. Power is unchanged within 0.1%.

Flat timing, on the sign-off extraction of both levels, before and after the clock work of runs 020 and 021
(the layout of runs 015 and 016 read with either Liberty, and the closing run 023, which also holds the grid
of run 022 at the top):

=============================== ==================== ==================== ====================
figure                          runs 015/016,        runs 015/016,        run 023
                                kit Liberty          platform Liberty
=============================== ==================== ==================== ====================
func setup, slow                +0.006 ns            +0.326 ns            +0.240 ns
func hold, slow                 +0.140 ns            +0.175 ns            +0.150 ns
func setup, fast                +2.499 ns            +2.520 ns            +2.445 ns
func hold, fast                 +0.020 ns            +0.029 ns            +0.065 ns
shift setup / hold, slow        +17.763 / +0.240 ns  not run              +17.741 / +0.214 ns
shift setup / hold, fast        +19.046 / +0.049 ns  not run              +19.045 / +0.083 ns
gated against free, in context  not measured         +0.033 ns            +0.029 ns
partition setup margin          0.3 ns               0.3 ns               0.1 ns
=============================== ==================== ==================== ====================
