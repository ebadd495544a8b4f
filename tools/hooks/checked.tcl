# Final check hook

# Count the router's violations on the final layout
detailed_route -check_only -output_drc [flow::path final drc.rpt]
