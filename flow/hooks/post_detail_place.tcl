# setup repair at placement
# Weak drivers left on long nets cost up to 1 ns here, and the clock tree step repairs only after
# the tree is built. Setup alone is repaired, since hold needs the real clock arrivals.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
