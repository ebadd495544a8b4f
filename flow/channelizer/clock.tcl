# Channelizer clock tree

# Leaf clusters
# IHP's Liberty limits every net to a fanout of 8, the clock too, so no leaf cluster may hold more.
set cts(cluster_size) 8
set cts(max_fanout) 8

# Tree cells
# These are the partition's tree cells, so that the insertion delays of both levels follow each other
# from corner to corner.
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(root_buffer) sg13g2_buf_16

# Delay ahead of the tree
# The east-edge port registers must keep release 1.2.1's mean clock arrival within 50 ps (2.227 ns at slow,
# 0.956 ns at fast), since the integrator balances the converter interface's clock to it. The tree of release
# 1.3 arrives earlier there, because the partitions' own insertion delay is shorter, so a buffer between the
# clock port and the tree delays every sink alike. Each buf_8 adds about 85 ps at slow and 38 ps at fast: with
# two, the sign-off extraction put the mean 61 ps late at slow and 33 ps late at fast.
set cts(source_pad) {sg13g2_buf_8 1}

# Skew bound
# A partition's mean register insertion may lie at most 0.15 ns from the spine's, and the partitions' clock
# pins are sinks of this tree.
set cts(max_skew) 0.15

# Gated branches
# Balance the branches behind the top's own clock gates against the free ones, as in the partition.
set cts(balance_gated) 1

# Clock pins of the partitions and the banks
# The partitions' clock pins are sinks with the insertion delay of their views, so the tree builder balances
# them against the spine's registers. It would clock the banks well ahead of the registers, so their pins are
# taken off while the tree is built and hung on leaf nets of the register tree after it.
set cts(macro_masters) [list $sram]
set cts(macro_clock_pins) {A_CLK B_CLK}

# Repair setup with 0.05 ns in hand
# The top keeps about 0.5 ns of setup slack after the tree, so a small margin serves.
set cts(setup_margin) 0.05

# Repair hold with 0.1 ns in hand
# Hold into the banks needs 0.1 ns at the fast corner, as in the partition.
set cts(hold_margin) 0.1
