# Repair hook

# Buffer scan_en and test_mode too, which case analysis holds constant
lappend ::flow::repair_options -case_ports
