# Routing

# Layer adjustments, conb_1 padding and antenna repair are in the hooks.
# Signals stay on met1 to met4 (flow/config.mk).
export PRE_GLOBAL_ROUTE_TCL = flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_post.tcl

# Antennas are repaired on the global routes (flow/route_post.tcl). The
# repair after detailed routing is left out in this pass, since each round
# routes the whole block again, which the iteration limit below cannot bound.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed routing stops after 8 iterations, clean or not, so that one pass
# ends in bounded time. At that point 119 violations were left, falling
# from 9,916 after the third iteration (run r09), so the next pass can let
# the router run to its end.
export DETAILED_ROUTE_END_ITERATION = 8

# Timing ECO on the routed database (flow/eco.tcl). Off until its incremental
# reroute has been tried on this design: the stage then only reports.
export TLP_ECO_REPAIR = 0

# The stage reports are left out. With port delays that follow the clock
# arrivals (-reference_pin), and scan_en selecting the clocks ahead of those
# pins, the report's path search does not end.
export SKIP_REPORT_METRICS = 1
