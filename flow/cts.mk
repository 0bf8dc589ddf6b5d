# Clock tree
#
# The trees are built by flow/cts.tcl, which the Makefile runs in place of
# the flow's own clock tree step. It reads the constraints again with
# clock_tree_built set, so that port delays follow the clock arrivals, and
# only then repairs timing.
export TLP_FLOW_SDC = constraints/flow.sdc

# Repair margins. The hold margin covers the gap between the flow's
# estimate and extracted timing at the fast corner.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.10
