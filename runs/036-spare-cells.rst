Spare cells in the flow
=======================

The placement stage now makes the spare clusters of the plan (Channelizer design, section Spare cells) after
global placement and before the scan stitch, with ``flow/lib/spares.tcl`` and the ``spare(...)`` settings of
each block. ``scripts/spares.py`` checks them on each final DEF (``make spares-check``, part of ``make
checks``) and writes the spare list among the views. The build is ``make flow-final views THREADS=4`` of the
commit that adds them, on the sources of ``240d156``, timed on the flow's extraction.

=================================== ======================== ======================== ======================
figure                              partition, before        partition, run 036       top, run 036
=================================== ======================== ======================== ======================
clusters, spare cells               none                     109, 1,526               168, 2,352
spare gates and flip-flops          none                     1,090 (2.24%)            1,680
largest distance to a cluster       -                        115.7 um (bound 124)     113.2 um (bound 124)
longest spare scan link             -                        105.2 um                 594.9 um (own 868.1 um)
final cells                         47,229                   48,681                   20,718 (17,395 before)
utilization                         63.2%                    64.3%                    82.8% (82.4% before)
flow final setup / hold, 0.1.3      +0.082 / +0.085 ns       +0.089 / +0.068 ns       +0.781 / +0.051 ns
flow final setup / hold, 0.1.4      +0.038 / +0.069 ns       +0.042 / +0.049 ns       +0.752 / +0.035 ns
=================================== ======================== ======================== ======================

The "before" columns are run 034. Around the clusters, the top's tree and routing repair added about 800
more cells than before, mostly hold buffers on the new scan links, and the router ended clean at both
levels. The parser region of the spine reaches 63 clusters within 124 um, against 34 needed in the scarcest
kind. Scan shift passes at both levels with every spare flip-flop in a chain (four partition chains of
1,566, eight top segments of 347), and the floorplan and scan check passes.

The first stitch, in band order, put spare flip-flops at band turns and chain ends, with links of up to
1,804 um at the top. Linking each beside its nearest register left 1,016 um at the top and raised the
partition's to 199.6 um. Moving each spare within its chain to the place that its own two links lengthen
least (counted as added wire) gave 714 um in the partition, because that favours a place inside an already
long link. The stitch now keeps chain ends on the block's own registers and puts each spare between the two
chain neighbours nearest to it, judged by the longer link: the partition's longest spare link fell to 105.2
um, and the top's to 594.9 um, at ``spare_0_0_flop``, whose nearest register of any kind is 572.9 um away.
The spine's south and north tile rows have no register within 540 um, so the plan's first limit of 150 um
could not be met by any chain there. The check now requires every spare flip-flop to be linked in and out and
no spare link to be longer than the longest that the stitch makes between two of the block's own registers
(868.1 um at the top, 1,480 um in the partition, both at chain ends).

Seen to fail on bad input (copies of the partition's final DEF): a deleted ``xnor2``, a renamed ``nand2``, a
master changed to ``nand2_2``, a gate moved by one site, an unhooked input, a cut file, and a spare
flip-flop's scan input removed (``scan_link.linked`` and ``ties`` fail).

Before the scan stitch change, the sign-off command's equiv, rtl, gatesim, structure, crossings, antenna,
placement, routing, electrical and slack checks passed at both levels with spares, and DRC and LVS at the
partition with the plan's first grid. The whole sign-off of both levels runs in the closing run.
