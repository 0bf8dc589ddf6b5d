# Clock tree stage: own trees, padding, then timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock muxes beside their pins. Left to the placer they sit up to 2.7 mm
# east, and each port then drives the whole distance unbuffered. The
# mux2_4 took 0.44 ns at ss to drive the first spine inverter (run r12).
# A mux2_8 takes 0.37 ns and gives that inverter a faster edge.
set block [ord::get_db_block]
set core_left [[$block getCoreArea] xMin]
set site_width [[lindex [$block getRows] 0] getSpacing]
set mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
foreach {mux port} {u_clk_core_mux/u_cell clk_core u_clk_lrx_mux/u_cell clk_lrx u_clk_ltx_mux/u_cell clk_ltx} {
    set pin_y [[[$block findBTerm $port] getBBox] yMin]
    [$block findInst $mux] swapMaster $mux_master
    [$block findInst $mux] setLocation [expr {$core_left + 8 * $site_width}] $pin_y
    [$block findInst $mux] setPlacementStatus PLACED
}

# Buffer at the clk_scan port, which otherwise drives the three clock
# muxes directly. Its delay adds to every tree in the shift mode, and a
# buf_8 rises 0.18 ns after clk_scan at ss against 0.24 ns for a clkbuf_8.
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] clk_scan_port_buffer]
set scan_buffered [odb::dbNet_create $block clk_scan_buffered]
$scan_buffered setSigType CLOCK
foreach iterm [$scan_net getITerms] {
    $iterm disconnect
    $iterm connect $scan_buffered
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm X] connect $scan_buffered
$scan_buffer setLocation [expr {$core_left + 2 * $site_width}] [[[$block findBTerm clk_scan] getBBox] yMin]
$scan_buffer setPlacementStatus PLACED

source flow/clock_tree.tcl

# clk_core: a spine of about 1 mm stages along the west band, north of the
# SRAM row to its east end and south of it to x 4,200 um, and a shallower
# branch of its own for the west band, whose taps are padded anyway. The
# south spine has a node at x 2,200 um beside the eight clock gates of the
# down FIFO, which loaded the stage before by 300 um of wire and 0.09 ns
# at ss when they hung on a node at x 2,500 um.
build_clock clk_core u_clk_core_mux/u_cell {
    {c0 root clkinv_16 25 515 0}
    {e1 c0 clkinv_16 1050 577 0}
    {s0 c0 clkinv_16 1050 557 0}
    {e2 e1 clkinv_16 1450 960 1}
    {e3 e2 clkinv_16 2450 960 2}
    {e4 e3 clkinv_16 3450 960 1}
    {e5 e4 clkinv_16 4450 960 1}
    {s1 s0 clkinv_16 1500 190 1}
    {s2 s1 clkinv_16 2200 190 2}
    {s3 s2 clkinv_16 3200 190 1}
    {s4 s3 clkinv_16 4200 190 1}
    {w0 c0 clkinv_16 30 540 0}
    {w1 w0 clkinv_16 650 577 1}
    {w2 w1 clkinv_16 300 577 1}
    {w3 w1 clkinv_16 1100 577 2}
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
# SRAM clock pins are padded the same way, on taps of their own.
# The loop clocks are padded towards the same target, so that the trees
# come close in the shift mode, but to 2.3 ns at most: the clk_scan port
# buffer adds 0.18 ns to each tree there, and the loop trees must stay
# within 3.0 ns after extraction. The estimate reads the loop taps about
# 0.2 ns early at ss and this figure carries the 5% derate (flow/rc.tcl).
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
    set arrival [expr {[dict get $arrivals $name] - [dict get $tap offset]}]
    if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
        dict set targets $clock $arrival
    }
}
set core_target [dict get $targets clk_core]
foreach clock {clk_lrx clk_ltx} {
    dict set targets $clock [expr {max([dict get $targets $clock], min($core_target, 2.3))}]
}
puts "clock tree: targets $targets"
set order [lsort -real -decreasing -stride 2 -index 1 $arrivals]
puts "clock tree: latest taps [lrange $order 0 9]"
set tap_order [dict filter [dict create {*}$order] script {name arrival} {expr {![string match *_gate* $name]}}]
puts "clock tree: latest tap drivers [lrange $tap_order 0 9]"

foreach step {1 2} {
    set added 0
    dict for {name tap} $taps {
        set gap [expr {[dict get $targets [dict get $tap clock]] + [dict get $tap offset] - [dict get $arrivals $name]}]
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
dict for {name tap} $taps {
    if {[dict get $tap macro]} {
        puts [format "clock tree: %s at %.3f ns, offset %.2f ns" $name [dict get $arrivals $name] [dict get $tap offset]]
    }
}
set_case_analysis 0 [get_ports scan_en]
report_spine $spine_cells
unset_case_analysis [get_ports scan_en]

foreach cell $tree_cells {
    $cell setPlacementStatus FIRM
}
foreach mux {u_clk_core_mux/u_cell u_clk_lrx_mux/u_cell u_clk_ltx_mux/u_cell clk_scan_port_buffer} {
    [$block findInst $mux] setPlacementStatus FIRM
}
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair with the port budgets of the built tree
repair_timing_helper
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
