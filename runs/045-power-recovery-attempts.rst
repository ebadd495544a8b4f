Power recovery: three attempts at the partition
===============================================

Release 1.3 must bring the partition's power check to 62.10 mW (85% of release 1.2.1's 73.06 mW, west
instance, steady window; run 044). Each layout below is the partition's flow to GDS in a scratch build
folder, eight threads or fewer, judged by the sign-off command's power check alone (``--only power``) with
the steady window and a west instance's activity. Slack figures are the flow's own final reports, whose setup
at slow has read 0.03 ns below sign-off's in release 1.2. Builds f1 to f8 sized their die from synthesis
(1,246 to 1,251 um); from f9 on the die is the released 1,266.72 um (commit ``ac2f61a``). Build f1 was
synthesized while the core's enables were being edited, so its figure is approximate.

=========== ============================================= ====== ====== ====== ====== ======= =============
build       change                                        power  clock  regs   comb   leakage setup slow /
                                                          mW     mW     mW     mW     uW      kit slow, ns
=========== ============================================= ====== ====== ====== ====== ======= =============
release     release 1.2.1 (run 044)                       73.06  9.21   34.38  18.25  11.04   0.089 / 0.042
1.2.1
f1          synthesis gates enables of 4 bits or more     71.98  10.23  32.65  17.87  11.22   0.094 / 0.047
f2          of 16 bits or more                            70.66  8.94   32.89  17.60  11.01   0.102 / 0.057
f5          of 32 bits or more                            73.02  9.17   34.04  18.59  11.21   0.126 / 0.082
f3          f1, tree with buf_2, power recovery in repair 71.68  9.84   32.68  17.94  11.08   0.110 / 0.076
f4          f2, the same                                  70.12  8.55   32.86  17.48  10.88   0.086 / 0.054
f6          f4 with the core's load enables (bbe2ad4)     68.59  10.33  29.81  17.22  11.12   0.114 / 0.066
f7          f6 with the working set's write data held     66.42  10.70  27.66  16.83  11.09   0.107 / 0.058
f8          f7, tree without buf_16                       66.81  11.06  27.67  16.85  11.20   0.061 / 0.010
f9          f7 on the released die                        66.45  10.50  27.62  17.10  11.16   0.073 / 0.025
f10         stock tree and repair, released die           67.27  11.33  27.68  17.04  11.22   0.124 / 0.077
f13         f10 with buf_4 tree roots (25c8ddb)           65.83  9.79   27.63  17.19  10.96   0.055 / 0.009
f15         f10 with buf_16 roots resized after the tree                                      0.041 / -0.002
f16         f10, roots behind gates resized to buf_8      65.92  10.14  27.59  16.97  10.98   0.113 / 0.065
            (63e5017)
=========== ============================================= ====== ====== ====== ====== ======= =============

Attempt 1: clock gates from synthesis
-------------------------------------

Synthesis turns register enables into clock gates of the kit's gating cell. Sets of 4 bits gave 291 gates
for 1,257 bits, and the clock network rose by 1.0 mW, since each small gate starts a branch of its own. Sets
of 16 bits (146 gates, 1,135 bits) gave the most, 2.4 mW. With 32 bits only 64 sets qualified and the figure
stayed at release 1.2.1's. A gated register whose data pin follows a busy bus still spends most of its power:
the sequencer's tables fell from 2.08 to 1.30 mW, not to nothing, because their data pins kept toggling 0.34
to 0.45 times a cycle at 0.021 pJ a toggle.

Attempt 2: enables and quiet data in the core
---------------------------------------------

The core's registers that hold between jobs got load enables with shadow assertions (commit ``bbe2ad4``,
2.1 mW estimated), and the working set's write data is held at zero outside each entry's write cycles
(``2efe691``, 1.1 mW estimated at the data pins). Measured: 1.5 mW and 2.2 mW. The registers' power fell from
34.38 to 27.66 mW, but the clock network rose to 10.70 mW: synthesis splits each enable into gates of about
eight registers, and the tree builder started each of these 300 branches with a ``buf_16`` root.

Attempt 3: the clock tree
-------------------------

``sg13g2_buf_2`` in the tree with the repair's power recovery gave 0.3 mW and cost 40 to 50 ps of setup
slack, and a tree without ``buf_16`` cells cost 0.4 mW more. Gates that drive their registers with no tree
behind them (``-clk_nets`` with the clock and the gates of more than eight registers, build f12) left 1.19 ns
of skew after the tree and -0.80 ns of setup before repair, and the repair added 4,000 cells; it was stopped.
Resizing the ``buf_16`` roots after the tree unbalanced it against the free registers (f15). ``buf_4`` as the
tree's root cell (f13) took the clock network back to 9.79 mW and leakage below release 1.2.1's, at 65.83 mW.
Its cost is setup slack on the input paths to the pin registers, whose clock now comes 0.33 ns before the mean
by which the port delays count: 0.055 ns at slow and 0.009 ns with the kit's later Liberty in the flow's own
reports.

The east-edge arrival
---------------------

Build f13's settings went into the first full layouts of both levels. There the partition's insertion delay
was 1.77 ns inside its clock pin, 0.19 ns more than release 1.2.1's, the top's tree balanced the spine to it,
and the mean clock arrival at the east-edge port registers moved +0.454 ns at slow and +0.199 ns at fast from
release 1.2.1's 2.227 and 0.956 ns (review RD-2 allows 0.05 ns):

::

    mean 2.681 ns against 2.227 ns in release 1.2.1: +0.454 ns, limit 0.050 ns
    FAIL east-edge port registers: mean clock arrival 2.681 ns is +0.454 ns from release 1.2.1's 2.227 ns

Build f16 keeps ``buf_16`` as the partition's root cell and resizes only the roots behind the clock gates to
``buf_8`` once the tree is built, which the tree's balance allowed where ``buf_4`` had not (f15). Its
insertion is 0.2 ns shorter than release 1.2.1's, and the top built on it reached the east edge 0.168 ns
early at slow and 0.110 ns early at fast. Two ``buf_8`` between the top's clock port and its tree delay every
sink alike: 2.229 and 0.921 ns on the flow's extraction. Commit ``63e5017`` holds both.

Result and cause
----------------

The layout of the release, f16's settings, reads 65.92 mW: 9.8% below release 1.2.1, against 15%. The remaining
power is work that the schedule needs at 8 multipliers. The lanes' products, the bus results and the windows'
product pipelines load new data in three of four cycles or in every cycle (about 14 mW of registers and 17 mW
of combinational logic), SRAM A's port B reads in every cycle (3.6 mW), the SRAMs' other ports are enabled
only on the accesses that the schedule needs (7.6 mW), and the clock network of the registers that load in
every cycle stays (about 9 mW). The goal is missed, and stands as pending rows under the goals of both levels
and the subsystem figure. The closing run's figures are in run 046.
