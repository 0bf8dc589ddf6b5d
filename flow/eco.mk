# Timing ECO

# Repair on the routed database (flow/eco.tcl), on parasitics that a
# session of its own extracts at each corner (flow/eco_extract.tcl). The
# typical corner is loaded here only, for hold.
# Before it routes, the stage clears the nets whose stored wire ends bare on a
# pin at an edge of the router's first-pass tiles, where the router would
# stop with DRT-1231 (flow/eco.tcl). A stop on any other pin still clears
# that pin's net and routes again, and the log names the pins.
export TLP_ECO_REPAIR = 1
export TLP_ECO_CORNERS = slow fast typical
export TYPICAL_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
export TLP_ECO_CORNER_FILES = slow ss_100C_1v60 max fast ff_n40C_1v95 min typical tt_025C_1v80 nom

# Margins of the ECO's repair. The parasitics are extracted as sign-off
# extracts them, but a net that the repair changes is timed on its global
# route until it is routed again. Hold lost 14 ps that way in run r09, which
# 0.05 ns covers. In a trial on run r12's layout, with the platform's
# estimate, the repair read +0.10 ns and extraction after rerouting -0.44 ns,
# since the drivers it resized on long nets were timed on an estimate that
# undervalued their wires. The estimate is now fitted to extraction
# (flow/rc.tcl), but on run r15's layout it still read the repaired AHB read
# data 0.14 ns fast, so the repair is judged again with every net whose pins
# it left alone on its extracted wires (flow/eco.tcl).
export TLP_ECO_SETUP_MARGIN = 0.10

# What rerouting may take from the repair's view of a setup path, as the
# ECO's own check allows it (scripts/eco_view.sh). The view must clear the
# setup margin by as much, so that the margin holds once rerouted.
export TLP_ECO_VIEW_TOLERANCE = 0.03
export TLP_ECO_HOLD_MARGIN = 0.05

# Rounds count from 1, which repairs the detailed route, and another can run
# while the extraction misses the target (Makefile, ECO_ROUNDS). The view
# and the extraction after it are compared by endpoint over every endpoint
# below the bound (ns at ss).
export TLP_ECO_ROUND ?= 1
export TLP_ECO_ENDPOINT_BOUND = 0.6
