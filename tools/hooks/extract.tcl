# Extraction hook

# Price every net exactly, not only those that timing picks
lappend ::flow::extract_options -exact
