# Clock tree hook

# Bound the skew, which the tree builder would else spend on timing, and clone no gate
lappend ::flow::cts_options -max_skew $::cts(max_skew) -no_gate_clones
