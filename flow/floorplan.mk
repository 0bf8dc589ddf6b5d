# Floorplan: a core of 11,171 sites (0.46 um) by 420 rows (2.72 um), 5,138.66
# um by 1,142.40 um, which the first pass's cell area after the clock tree
# fills to 46% at 4.5:1 (runs r07 and r09), in a die 5.52 um and 5.44 um
# larger on each side
export CORE_AREA = 5.52 5.44 5144.18 1147.84
export DIE_AREA = 0 0 5149.70 1153.28

export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/sram_power.tcl
