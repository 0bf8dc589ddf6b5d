# Clock tree stage: own trees, padding, then timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock muxes beside their pins. Left to the placer they sit up to 2.7 mm
# east, and each port then drives the whole distance unbuffered.
set block [ord::get_db_block]
set core_left [[$block getCoreArea] xMin]
set site_width [[lindex [$block getRows] 0] getSpacing]
foreach {mux port} {u_clk_core_mux/u_cell clk_core u_clk_lrx_mux/u_cell clk_lrx u_clk_ltx_mux/u_cell clk_ltx} {
    set pin_y [[[$block findBTerm $port] getBBox] yMin]
    [$block findInst $mux] setLocation [expr {$core_left + 8 * $site_width}] $pin_y
    [$block findInst $mux] setPlacementStatus PLACED
}

source flow/clock_tree.tcl

# clk_core: a spine of about 1 mm stages along the west band, north of the
# SRAM row to its east end and south of it to x 3,500 um, and a shallower
# branch of its own for the west band, whose taps are padded anyway
build_clock clk_core u_clk_core_mux/u_cell {
    {c0 root clkinv_16 25 515 0}
    {e1 c0 clkinv_16 1050 577 0}
    {e2 e1 clkinv_16 1450 960 1}
    {e3 e2 clkinv_16 2450 960 1}
    {e4 e3 clkinv_16 3450 960 1}
    {e5 e4 clkinv_16 4450 960 1}
    {s1 e1 clkinv_16 1500 190 1}
    {s2 s1 clkinv_16 2500 190 1}
    {s3 s2 clkinv_16 3500 190 1}
    {w0 c0 clkinv_16 30 540 0}
    {w1 w0 clkinv_16 650 577 1}
    {w2 w1 clkinv_16 300 577 1}
    {w3 w1 clkinv_16 1100 577 1}
    {w4 w3 clkinv_16 1250 950 1}
    {w5 w1 clkinv_16 650 200 1}
    {w6 w3 clkinv_16 1100 200 1}
}

# Loop clocks: east through the west band, then into the south-west
# quarter where their sinks lie
build_clock clk_lrx u_clk_lrx_mux/u_cell {
    {r0 root clkinv_16 25 505 0}
    {r1 r0 clkinv_16 900 470 0}
    {r2 r1 clkinv_16 1250 150 1}
    {r3 r2 clkinv_16 1650 150 1}
}
build_clock clk_ltx u_clk_ltx_mux/u_cell {
    {t0 root clkinv_16 25 500 0}
    {t1 t0 clkinv_16 900 450 0}
    {t2 t1 clkinv_16 1300 200 1}
    {t3 t2 clkinv_16 1750 150 1}
    {t4 t3 clkinv_16 2250 150 1}
}
puts "clock tree: [llength $tree_cells] cells, [dict size $taps] taps"

detailed_placement
set ::clock_tree_built 1
source $::env(TLP_FLOW_SDC)
estimate_parasitics -placement

# Padding. Each tap is brought up to its clock's latest tap at the slow
# corner, never past it, so padding adds nothing to the insertion delay.
# The loop clocks are padded to the same target, within their own
# insertion budget, so that the trees meet in the shift mode.
set pad_delay 0.2
set arrivals [dict create]

# The clock muxes select on scan_en, whose input delay would otherwise
# reach the clock pins as a late arrival
proc measure_taps {} {
    set_case_analysis 0 [get_ports scan_en]
    dict for {name tap} $::taps {
        dict set ::arrivals $name [tap_arrival $name]
    }
    unset_case_analysis [get_ports scan_en]
}

measure_taps
set targets [dict create]
dict for {name tap} $taps {
    set clock [dict get $tap clock]
    set arrival [dict get $arrivals $name]
    if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
        dict set targets $clock $arrival
    }
}
set core_target [dict get $targets clk_core]
foreach clock {clk_lrx clk_ltx} {
    dict set targets $clock [expr {max([dict get $targets $clock], min($core_target, 2.8))}]
}
puts "clock tree: targets $targets"
set order [lsort -real -decreasing -stride 2 -index 1 $arrivals]
puts "clock tree: latest taps [lrange $order 0 9]"

foreach step {1 2} {
    set added 0
    dict for {name tap} $taps {
        set gap [expr {[dict get $targets [dict get $tap clock]] - [dict get $arrivals $name]}]
        set count [expr {int(floor($gap / $pad_delay))}]
        if {$count > 0} {
            pad_tap $name $count $step
            incr added $count
        }
    }
    puts "clock tree: step $step, $added pad buffers"
    detailed_placement
    estimate_parasitics -placement
    measure_taps
}

# Arrival of each tap after padding
foreach clock {clk_core clk_lrx clk_ltx} {
    set values {}
    dict for {name tap} $taps {
        if {[dict get $tap clock] eq $clock} {
            lappend values [dict get $arrivals $name]
        }
    }
    puts [format "clock tree: %s taps %d, latest %.3f ns, earliest %.3f ns" $clock [llength $values] \
        [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}
foreach cell $tree_cells {
    $cell setPlacementStatus FIRM
}
foreach mux {u_clk_core_mux/u_cell u_clk_lrx_mux/u_cell u_clk_ltx_mux/u_cell} {
    [$block findInst $mux] setPlacementStatus FIRM
}
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair with the port budgets of the built tree
repair_timing_helper
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
