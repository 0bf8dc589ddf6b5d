# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

# Parasitics at both corners. Sign-off's own SPEF is read where a sign-off
# run has left it (TLP_ECO_SPEF_DIR). Otherwise the layout is extracted
# with the kit's rules. The technology LEF has no cut resistance, so the
# kit's values are set first.
set corner_files {slow ss_100C_1v60 fast ff_n40C_1v95}
set rcx_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc extract_corners {stem} {
    dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {![info exists ::rcx_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::rcx_corner X
    }
    set files {}
    foreach {corner name} $::corner_files {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::env(RESULTS_DIR)/${stem}_$name.spef
        lappend files $corner $::env(RESULTS_DIR)/${stem}_$name.spef
    }
    return $files
}

proc read_corners {files} {
    foreach {corner file} $files {
        read_spef -corner $corner $file
    }
}

set spef_dir [expr {[info exists ::env(TLP_ECO_SPEF_DIR)] ? $::env(TLP_ECO_SPEF_DIR) : ""}]
set spef_files {}
foreach {corner name} $corner_files {
    if {$spef_dir ne "" && [file exists $spef_dir/$name.spef]} {
        lappend spef_files $corner $spef_dir/$name.spef
    }
}
if {[llength $spef_files] != 4} {
    set spef_files [extract_corners 5_3_eco_before]
}

# The global routes give the repair an estimate for the nets that it makes
# or changes. Without one it times them with no wire at all (EST-0027), and
# a buf_1 that it put on a long net came out at 5.6 ns of slew once routed.
# Every other net keeps the parasitics read over the estimate.
estimate_parasitics -global_routing

# Port budgets follow the built tree, as after clock tree synthesis. The
# constraints pick each port's reference register by its clock arrival, so
# the parasitics are read before them, and again after them, since a load
# set by the constraints is timed wrongly until the SPEF is read again.
read_corners $spef_files
set ::clock_tree_built 1
source $::env(TLP_FLOW_SDC)
set_propagated_clock [all_clocks]
read_corners $spef_files

# The timer gives slack in seconds
proc report_eco {stage} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $stage $setup $hold \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [report_eco before] setup_before hold_before slew_before cap_before

# Repair only where the stage is switched on (TLP_ECO_REPAIR, flow/route.mk)
# and something misses. The routed database is written unchanged otherwise.
set repair [expr {[info exists ::env(TLP_ECO_REPAIR)] && $::env(TLP_ECO_REPAIR)}]
set misses [expr {$setup_before < 0 || $hold_before < 0 || $slew_before > 0 || $cap_before > 0}]
if {$repair && $misses} {
    set block [ord::get_db_block]
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

    # Cells and nets as routed, to find what the repair changes
    set old_cells [dict create]
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        return [lsort $pins]
    }
    set old_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set old_nets [$net getName] [net_pins $net]
        }
    }

    global_route -start_incremental
    repair_design_helper
    report_eco "after repair_design"
    repair_timing_helper -setup
    report_eco "after setup repair"
    repair_timing_helper -hold
    report_eco "after hold repair"

    # Only new and resized cells move in legalization
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name]} {
            continue
        }
        lassign [dict get $old_cells $name] master location orient status
        if {$status eq "PLACED" && $master eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Nets of new, resized or moved cells, and nets whose pins changed, are
    # routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name]} {
            lassign [dict get $old_cells $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
            continue
        }
        if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    set cleared 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    set added [expr {[llength [$block getInsts]] - [dict size $old_cells]}]
    puts "eco: $added cells added, [dict size $touched] nets touched, $cleared routed nets cleared"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args

    # Rerouted long nets can break the antenna rule again
    if {[check_antennas] > 0 && [repair_antennas]} {
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
    if {![design_is_routed]} {
        error "eco: unrouted nets after the ECO"
    }
    global_connect

    read_corners [extract_corners 5_3_eco_after]
    report_eco "after rerouting (extracted)"
} elseif {$repair} {
    puts "eco: nothing to repair"
} else {
    puts "eco: repair switched off, database unchanged"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
