# Antenna repair on the global routes. A margin of 30% leaves room for the
# detailed router's detours.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# Repair again after the diodes. They load the nets that the flow's repair
# had just sized, and in run r09 they took the estimated setup slack at ss
# from +0.01 to -0.98 ns and left 859 slew faults. The margins cover
# extraction, which reads up to 29% more capacitance on long nets.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30 -verbose
repair_timing -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
