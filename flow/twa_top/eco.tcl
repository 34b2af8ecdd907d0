# Top placement repair

# Repair limits and timing
repair_design -max_utilization $max_utilization
detailed_placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
