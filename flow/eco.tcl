# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Parasitics: sign-off's own SPEF where a sign-off run has left it, else the
# flow's extraction at both corners
set spef_dir [expr {[info exists ::env(TLP_ECO_SPEF_DIR)] ? $::env(TLP_ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/ss.spef] && [file exists $spef_dir/ff.spef]} {
    read_spef -corner slow $spef_dir/ss.spef
    read_spef -corner fast $spef_dir/ff.spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# The timer gives slack in seconds
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "eco: before, setup [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns"

# Repair only what misses, and only where the stage is switched on
# (TLP_ECO_REPAIR, flow/route.mk). The routed database is written unchanged
# otherwise.
set margin [expr {[info exists ::env(TLP_ECO_MARGIN)] ? $::env(TLP_ECO_MARGIN) : 0.0}]
set repair [expr {[info exists ::env(TLP_ECO_REPAIR)] && $::env(TLP_ECO_REPAIR)}]
if {$repair && ($setup_before < $margin || $hold_before < $margin)} {
    set_dont_use $::env(DONT_USE_CELLS)
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    set before [llength [[ord::get_db_block] getInsts]]
    set old_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set old_names [$inst getName] 1
    }

    global_route -start_incremental
    if {$hold_before < $margin} {
        repair_timing -hold -hold_margin $margin -verbose
    }
    if {$setup_before < $margin} {
        repair_timing -setup -setup_margin $margin -verbose
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net that a new cell touches are routed again
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $old_names [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
    puts "eco: $added cells added"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "eco: unrouted nets after the ECO"
    }
    global_connect

    estimate_parasitics -global_routing
    puts "eco: after (global route estimate), setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
} elseif {$repair} {
    puts "eco: nothing to repair"
} else {
    puts "eco: repair switched off, database unchanged"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
