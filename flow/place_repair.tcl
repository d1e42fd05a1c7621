# TIMING REPAIR AFTER LEGALIZATION
# The flow repairs setup only after the clock tree. Repairing here, on legal positions, lets the
# placed design meet the slow corner before the tree is built, so the tree step starts from it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
