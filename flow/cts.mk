# Clock tree

# The tree is built with ideal port budgets. The constraints are read again
# after the tree, so that port delays follow the clock arrivals, and only
# then is timing repaired (flow/cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export TLP_FLOW_SDC = constraints/flow.sdc

# Leaf clusters of up to 20 sinks within 100 um, and clkbuf_16 alone, keep
# the H-tree below the trunks to few, evenly loaded levels
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_16} \
	-sink_clustering_size 20 -sink_clustering_max_diameter 100 \
	-apply_ndr root_only

# Repair margins. The hold margin covers the gap between the flow's
# estimate and extracted timing at the fast corner.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.10
