# Timing ECO

# Repair on the routed database (flow/eco.tcl), on parasitics that a
# session of its own extracts at each corner (flow/eco_extract.tcl). The
# typical corner is loaded here only, for hold.
# The router can stop on a pin of a net that the repair did not touch, with
# no access point (DRT-1231). The stage then clears that net's wires and
# routes again: on run r13's layout one round of that routed the repair
# clean.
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
# (flow/rc.tcl), and the setup margin is kept small until a run shows what
# is left of that gap.
export TLP_ECO_SETUP_MARGIN = 0.10
export TLP_ECO_HOLD_MARGIN = 0.05
