# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock muxes beside their pins. Left to the placer they sit up to 2.7 mm
# east, and each port then drives the whole distance unbuffered.
set block [ord::get_db_block]
set site_width 460
set core_left [[$block getCoreArea] xMin]
foreach {mux port} {u_clk_core_mux/u_cell clk_core u_clk_lrx_mux/u_cell clk_lrx u_clk_ltx_mux/u_cell clk_ltx} {
    set pin_y [[[$block findBTerm $port] getBBox] yMin]
    [$block findInst $mux] setLocation [expr {$core_left + 8 * $site_width}] $pin_y
    [$block findInst $mux] setPlacementStatus PLACED
}

# Trunks. Each clock runs from its mux through strong buffers to where the
# tree builder takes over: clk_core along the middle of the west band to
# x 1,200 um, the loop clocks south-east into the south-west quarter.
# The tree builder treats each trunk net as a one-sink net and builds the
# tree from the last one.
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_cells {}
proc clock_trunk {block master mux prefix points} {
    set net [[[$block findInst $mux] findITerm X] getNet]
    set index 0
    set cells {}
    foreach {x y} $points {
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set next [odb::dbNet_create $block ${prefix}_net_$index]
        $next setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $next
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        $buffer setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
        $buffer setPlacementStatus PLACED
        lappend cells $buffer
        set net $next
        incr index
    }
    return $cells
}
lappend trunk_cells {*}[clock_trunk $block $trunk_master u_clk_core_mux/u_cell clk_core_trunk {600 530 1180 530}]
lappend trunk_cells {*}[clock_trunk $block $trunk_master u_clk_lrx_mux/u_cell clk_lrx_trunk {700 300}]
lappend trunk_cells {*}[clock_trunk $block $trunk_master u_clk_ltx_mux/u_cell clk_ltx_trunk {700 280}]
global_connect

detailed_placement
foreach mux {u_clk_core_mux/u_cell u_clk_lrx_mux/u_cell u_clk_ltx_mux/u_cell} {
    [$block findInst $mux] setPlacementStatus FIRM
}
foreach buffer $trunk_cells {
    $buffer setPlacementStatus FIRM
}
