# SETUP REPAIR
# The placement is repaired for setup before the tree, so that the long paths left are those of
# the logic itself. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
