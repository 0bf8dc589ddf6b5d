# Extraction for the timing ECO

# extract_parasitics drops the router's patches from the database in memory,
# so the layout is extracted here, in a session that writes no database.
# TLP_ECO_EXTRACT names the database: before is the detailed route, which
# the ECO session reads, after is the ECO's own result.
set round $::env(TLP_ECO_EXTRACT)
set design [dict get {before 5_2_route_drt.odb after 5_2_route.odb} $round]

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(TLP_ECO_CORNERS)
load_design $design 3_place.sdc

# The technology LEF has no cut resistance, so the kit's values are set first
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner name model} $::env(TLP_ECO_CORNER_FILES) {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
    write_spef $::env(RESULTS_DIR)/5_3_eco_${round}_$name.spef
}

source flow/eco_timing.tcl
lassign [report_eco "$round, extracted"] setup hold slews caps

# The repair's worst paths, extracted after rerouting
source flow/eco_paths.tcl
write_eco_paths $round
set pairs $::env(REPORTS_DIR)/5_3_eco_paths_view.pairs
if {$round eq "after" && [file exists $pairs]} {
    write_eco_paths after_view $pairs
}

# The stage runs another round while setup misses the view's target or hold
# its margin on the extracted layout
if {$round eq "after"} {
    write_eco_endpoints after $::env(TLP_ECO_ENDPOINT_BOUND)
    set target [expr {$::env(TLP_ECO_SETUP_MARGIN) + $::env(TLP_ECO_VIEW_TOLERANCE)}]
    set met [expr {$setup >= $target && $hold >= $::env(TLP_ECO_HOLD_MARGIN) && $slews == 0 && $caps == 0}]
    set verdict [format "%s setup %.3f ns against %.3f, hold %.3f ns against %.3f, %d slew and %d capacitance violations" \
        [expr {$met ? "met" : "short"}] $setup $target $hold $::env(TLP_ECO_HOLD_MARGIN) $slews $caps]
    set channel [open $::env(REPORTS_DIR)/5_3_eco_after.verdict w]
    puts $channel $verdict
    close $channel
    puts "eco: $verdict"
}
