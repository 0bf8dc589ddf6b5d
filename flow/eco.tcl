# Timing ECO on the routed database

# The first round repairs the detailed route on its extraction, and each
# later round the round before on its own (TLP_ECO_ROUND, flow/eco.mk)
set eco_round $::env(TLP_ECO_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(TLP_ECO_CORNERS)
load_design [expr {$eco_round == 1 ? "5_2_route_drt.odb" : "5_2_route.odb"}] 3_place.sdc

# The global routes give the repair an estimate for the nets that it makes
# or changes. Without one it times them with no wire at all (EST-0027), and
# a buf_1 that it put on a long net came out at 5.6 ns of slew once routed.
# Every other net keeps the parasitics read over the estimate, which a
# session of its own extracted (flow/eco_extract.tcl).
# Later rounds time the nets that they change on the placement estimate,
# which is fitted to extraction (flow/rc.tcl). The global routes that the
# round before left stop the repair's estimate on a reset net whose pin has
# lost its access point (RSZ-0074 in a trial on run r17's layout), also
# after a fresh global route of the whole netlist.
if {$eco_round == 1} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set round [expr {$eco_round == 1 ? "before" : "after"}]
source flow/eco_timing.tcl
source flow/eco_paths.tcl
lassign [report_eco "round $eco_round, before"] setup_before hold_before slew_before cap_before
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/5_3_eco_paths_view* $::env(REPORTS_DIR)/5_3_eco_endpoints_view.txt \
                    $::env(REPORTS_DIR)/5_3_eco_touched.txt]

# Repair only where the stage is switched on (TLP_ECO_REPAIR, flow/route.mk)
# and setup misses the view's target or hold its margin. The routed database
# is written unchanged otherwise.
set setup_view_target [expr {$::env(TLP_ECO_SETUP_MARGIN) + $::env(TLP_ECO_VIEW_TOLERANCE)}]
set repair [expr {[info exists ::env(TLP_ECO_REPAIR)] && $::env(TLP_ECO_REPAIR)}]
set misses [expr {$setup_before < $setup_view_target || $hold_before < $::env(TLP_ECO_HOLD_MARGIN) ||
                  $slew_before > 0 || $cap_before > 0}]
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
    # Setup is repaired to the view's target, since a later round starts
    # above the margin itself. A later round only resizes and swaps pins:
    # buffering and cloning build their trees from the global routes, which
    # the round before left stale, and stopped there with RSZ-0074 in a
    # trial on the result of trial r18t.
    set margins [list -setup_margin $setup_view_target -hold_margin $::env(TLP_ECO_HOLD_MARGIN)]
    set moves [expr {$eco_round == 1 ? {} : {-skip_buffering -skip_gate_cloning -skip_buffer_removal}}]
    repair_timing -setup {*}$margins {*}$moves -verbose
    report_eco "after setup repair"
    repair_timing -hold {*}$margins -verbose
    report_eco "after hold repair"

    # The repair's view
    # The repair times every net that it changes on the estimate from then
    # on, and on run r15's layout the global routes read the AHB read data
    # 0.14 ns faster than the same cells on their extracted wires. A resized
    # cell keeps its nets and their guides, and the router lays them again
    # much as before, so the view puts every net whose pins are unchanged
    # back on its extracted wires. A net whose pins changed (a new net, a net
    # split by a buffer or a pin swap) stays on the estimate, since its old
    # wire no longer fits: with it, a pin swap in a trial on run r17's layout
    # read 0.037 ns better than its extraction after rerouting. Each read of
    # a SPEF at a corner drops the estimates of every net that it lacks, so
    # those nets are estimated again after it. Until run r17 they were timed
    # with no wire at all, and a path through three new buffers read
    # 0.464 ns better than its extraction (run record "r17: the ECO's view by
    # endpoint"). The view must clear the margin by the tolerance that
    # rerouting may cost (TLP_ECO_VIEW_TOLERANCE). Where it falls short, the
    # next pass aims over that target by the shortfall, which is what the
    # estimate missed.
    set view_nets $::env(RESULTS_DIR)/5_3_eco_view_nets.txt
    set setup_aim $setup_view_target
    for {set pass 1} {$pass <= 5} {incr pass} {
        set changed_nets {}
        foreach net [$block getNets] {
            set name [$net getName]
            if {[$net getSigType] ni {POWER GROUND} &&
                (![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net])} {
                lappend changed_nets $name
            }
        }
        set channel [open $view_nets w]
        puts $channel [join $changed_nets \n]
        close $channel
        foreach {corner file} $spef_files {
            set view_spef $::env(RESULTS_DIR)/5_3_eco_view_$corner.spef
            puts [exec python3 scripts/spef_without.py $view_nets $file $view_spef]
            read_spef -corner $corner $view_spef
        }
        foreach name $changed_nets {
            est::estimate_parasitic_net [get_nets $name]
        }
        lassign [report_eco "pass $pass, [llength $changed_nets] changed nets on the estimate, the rest extracted"] \
            setup_view hold_view slew_view cap_view
        if {$setup_view >= $setup_view_target && $hold_view >= $::env(TLP_ECO_HOLD_MARGIN)} {
            break
        }
        if {$pass == 5} {
            puts [format "eco: the view stays %.3f ns short of %.3f ns after five passes" \
                [expr {$setup_view_target - $setup_view}] $setup_view_target]
            break
        }
        set setup_aim [expr {$setup_aim + max(0.0, $setup_view_target - $setup_view)}]
        puts [format "eco: pass %d aims at %.3f ns of setup on the estimate" [expr {$pass + 1}] $setup_aim]
        repair_timing -setup -setup_margin $setup_aim -hold_margin $::env(TLP_ECO_HOLD_MARGIN) {*}$moves -verbose
        repair_timing -hold {*}$margins -verbose
    }
    file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/5_3_eco_view_*.spef]
    write_eco_paths view
    write_eco_endpoints view $::env(TLP_ECO_ENDPOINT_BOUND)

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

    # The tie cells' padding is left out of the check. The router's antenna
    # pass puts diodes beside them without it, and the ECO moves neither.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose

    # Nets of new, resized or moved cells, and nets whose pins changed, are
    # routed again
    set touched [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name]} {
            lassign [dict get $old_cells $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
                continue
            }
        }
        lappend changed $inst
    }

    # Nets of cells within 2 um of a changed one are routed again as well,
    # since a moved cell can take the access point of a neighbour's pin
    set reach [ord::microns_to_dbu 2.0]
    set boxes [lmap inst $changed {$inst getBBox}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || $inst in $changed} {
            continue
        }
        set box [$inst getBBox]
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] + $reach && [$box xMax] > [$other xMin] - $reach &&
                [$box yMin] < [$other yMax] + $reach && [$box yMax] > [$other yMin] - $reach} {
                lappend changed $inst
                break
            }
        }
    }

    foreach inst $changed {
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
    set channel [open $::env(REPORTS_DIR)/5_3_eco_touched.txt w]
    puts $channel [join [lsort [dict keys $touched]] \n]
    close $channel
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    # The detailed route stored a wire that crossed an edge of the router's
    # first-pass tiles (seven gcells) as two segments with a bare end on that
    # edge, and a router that reads routed wires back takes a bare end on a
    # pin for that pin's connection. Where the end lies on a pin that reaches
    # just past the edge (55 nm of the met1 RESET_B bar of sdfrbp_1 in runs
    # r14 and r15), the tile beyond holds none of the pin's access points,
    # and the router stops with DRT-1231. The nets of those pins are routed
    # again before each route. A stop on any other pin still clears that
    # pin's net and routes again, and the log names it.
    proc route_eco {route_args} {
        set block [ord::get_db_block]

        # Tile edges of the first pass
        set grid [$block getGCellGrid]
        set edges [dict create]
        foreach axis {X Y} {
            set lines [$grid getGrid$axis]
            for {set i 0} {$i < [llength $lines]} {incr i 7} {
                dict set edges $axis,[lindex $lines $i] 1
            }
        }

        # Bare wire ends on a tile edge that lie on a pin of the same net
        set edge_nets [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
                continue
            }
            set decoder [odb::new_dbWireDecoder]
            $decoder begin [$net getWire]
            set ends {}
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y extension
                    if {$extension == 0 && ([dict exists $edges X,$x] || [dict exists $edges Y,$y])} {
                        lappend ends [list [$decoder getLayer] $x $y]
                    }
                }
            }
            odb::delete_dbWireDecoder $decoder
            foreach end $ends {
                lassign $end layer x y
                foreach iterm [$net getITerms] {
                    set box [[$iterm getInst] getBBox]
                    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                        continue
                    }
                    foreach geometry [$iterm getGeometries] {
                        lassign $geometry shape_layer rect
                        if {$shape_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] &&
                            [$rect yMin] <= $y && $y <= [$rect yMax]} {
                            dict lappend edge_nets [$net getName] [$iterm getName]
                            break
                        }
                    }
                }
            }
        }
        dict for {name pins} $edge_nets {
            odb::dbWire_destroy [[$block findNet $name] getWire]
            puts "eco: [join [lsort -unique $pins] {, }] has a wire end on a tile edge, its net $name is routed again"
        }
        puts "eco: [dict size $edge_nets] nets with a wire end on a pin at a tile edge are routed again"

        # Only what the router prints from here on is searched for stopped pins
        set log $::env(LOG_DIR)/[expr {$::env(TLP_ECO_ROUND) == 1 ? "5_3_eco" : "5_3_eco_round$::env(TLP_ECO_ROUND)"}].log
        set start [expr {[file exists $log] ? [file size $log] : 0}]
        set retried {}
        for {set round 1} {$round <= 8} {incr round} {
            if {![catch {detailed_route {*}$route_args} message]} {
                if {$retried eq {}} {
                    puts "eco: routed in one pass"
                } else {
                    puts "eco: pin-access retry used on: [join $retried {, }]"
                }
                return
            }
            if {![regexp {DRT-1231|does not have access point} $message] || ![file exists $log]} {
                error $message
            }

            # Every pin that the router named in this call, as the log
            # escapes it and the database stores it
            set channel [open $log]
            seek $channel $start
            set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $channel]]]
            close $channel
            set cleared 0
            foreach line $pins {
                regexp {^Pin (\S+) } $line -> pin
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "eco: no pin $pin in the database after DRT-1231"
                }
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    puts "eco: round $round, $pin has no access point, its net [$net getName] is routed again"
                    odb::dbWire_destroy [$net getWire]
                    lappend retried $pin
                    incr cleared
                }
            }
            if {$cleared == 0} {
                error "eco: DRT-1231 again with no routed net left to clear at [llength $pins] pins"
            }
        }
        error "eco: detailed routing still stops on pin access after eight rounds, retried on: [join $retried {, }]"
    }
    route_eco $route_args

    # Rerouted long nets can break the antenna rule again. A larger ECO
    # (1,758 nets rerouted on the detailed route of 10b69d8) left one net
    # over the rule after one round of diodes, so up to three are made.
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        if {![repair_antennas]} {
            break
        }
        route_eco $route_args
    }
    puts "eco: [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log] antenna nets after rerouting"
    if {![design_is_routed]} {
        error "eco: unrouted nets after the ECO"
    }
    global_connect
} elseif {$repair} {
    puts "eco: nothing to repair"
} else {
    puts "eco: repair switched off, database unchanged"
}

# Nothing in this session may extract before this write, or the router's
# patches are lost. The result is timed again in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
