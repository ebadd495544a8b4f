# Routed repair hook

# Move no standing cell and place no crowded region again, so that only the cells the repair adds or sizes
# need new wires
lappend ::flow::repair_options -skip_cell_moves -skip_placing_again
