# Routing

# Layer adjustments, conb_1 padding and antenna repair are in the hooks.
# Signals stay on met1 to met4 (flow/config.mk).
export PRE_GLOBAL_ROUTE_TCL = flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_post.tcl

# The SRAM pins carry the antenna gate area of the run-time LEF copies, so the
# router's own repair after detailed routing sees them too
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Timing ECO on the routed database (flow/eco.tcl). Off until its incremental
# reroute has been tried on this design: the stage then only reports.
export TLP_ECO_REPAIR = 0

# The stage reports are left out. With port delays that follow the clock
# arrivals (-reference_pin), and scan_en selecting the clocks ahead of those
# pins, the report's path search does not end.
export SKIP_REPORT_METRICS = 1
