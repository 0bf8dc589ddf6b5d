# Port budgets after the tree
set ::clock_tree_built 1
source $::env(TLP_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
