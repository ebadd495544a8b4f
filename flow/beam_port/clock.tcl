# Beam-port clock tree

# Leaf clusters
# IHP's Liberty limits every net to a fanout of 8, the clock too, so no leaf cluster may hold more.
set cts(cluster_size) 8
set cts(max_fanout) 8

# Tree cells
# The tree builder places its own repeaters on long branches. A distance between buffers of 160 um, or a
# cluster diameter of 60 um, made a tree of 23 levels and 3.2 ns, whose derates cost the pin paths 0.3 ns.
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Root cells
# The tree builder starts the branch behind every clock gate with the root cell, and most of the partition's
# gates drive a single leaf cluster. With buf_16 roots there, release 1.3's first layouts had 284 of them
# behind the gates that synthesis infers, and leakage above release 1.2.1's. A buf_4 root cell for the whole
# tree made the partition's insertion delay 0.25 ns longer, which the top's tree passed on to the east-edge
# port registers, so only the roots behind gates become buf_8 once the tree is built.
set cts(root_buffer) sg13g2_buf_16
set cts(gate_master) sg13g2_slgcp_1
set cts(gated_root_buffer) sg13g2_buf_8

# Skew bound
# The tree builder would otherwise spend skew on timing.
set cts(max_skew) 0.15

# Gated branches
# Balance the branches behind clock gates against the free ones. The clock levels check allows 0.1 ns
# between the mean insertion of the gated and the free registers, and the balanced tree keeps about 30 ps.
set cts(balance_gated) 1

# SRAM clock pins
# The tree builder would put the SRAMs on a branch of their own and clock them well ahead of the registers,
# so their pins are taken off while the tree is built and hung on leaf nets of the register tree after it.
set cts(macro_masters) [list $sram]
set cts(macro_clock_pins) {A_CLK B_CLK}

# Repair setup with 0.1 ns in hand
# The routed partition timed alone and timed in context, with the same Liberty, differ by less than 10 ps in
# setup, so the margin covers only the gap between the flow's estimates and the sign-off extraction.
set cts(setup_margin) 0.1

# Repair hold with 0.1 ns in hand
# Hold into the SRAMs needs 0.1 ns at the fast corner, and the same margin is kept everywhere.
set cts(hold_margin) 0.1
