# Clock trees of clk_core, clk_lrx and clk_ltx, built by hand
#
# Each clock runs from its mux beside the west pins along a spine of
# clkinv_16 stages on met3 and met4. Spine nodes feed tap drivers, one for
# each group of up to tap_size sinks, and each tap driver feeds clkbuf_16
# leaves of up to leaf_size sinks. A clock gate is fed from a spine node
# like a tap driver and drives leaves of its own. Once placed, every tap is
# padded with buffers up to the latest tap's arrival at the slow corner.

set tree_block [ord::get_db_block]
set tree_dbu [$tree_block getDbUnitsPerMicron]
set tree_db [ord::get_db]
set tree_cells {}

set tap_size 160
set leaf_size 20

# The central SRAM row splits the block east of the west band into a north
# and a south zone, and no tree wire crosses it
set row_west 1428.0
set row_middle 578.0

proc zone_of {x y} {
    if {$x < $::row_west} {
        return west
    }
    return [expr {$y >= $::row_middle ? "north" : "south"}]
}

# New cell at (x, y) um driven by net input; returns its output net
proc tree_cell {kind name x y input} {
    set master [$::tree_db findMaster sky130_fd_sc_hd__$kind]
    if {$master eq "NULL"} {
        error "no cell $kind"
    }
    set inst [odb::dbInst_create $::tree_block $master $name]
    set output [odb::dbNet_create $::tree_block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm [expr {[string match clkinv* $kind] ? "Y" : "X"}]] connect $output
    $inst setLocation [expr {round($x * $::tree_dbu)}] [expr {round($y * $::tree_dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $inst
    return $output
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [expr {double($x) / $::tree_dbu}] [expr {double($y) / $::tree_dbu}]]
}

# Groups of at most size items ({iterm x y}), split at the median of the
# longer side
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [bisect [lrange $sorted $half end] $size]]
}

proc centroid {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    set n [llength $items]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Leaves of up to leaf_size sinks under net, named prefix_leaf_N
proc build_leaves {net items prefix} {
    set index 0
    set leaves {}
    foreach group [bisect $items $::leaf_size] {
        lassign [centroid $group] x y
        set leaf [tree_cell clkbuf_16 ${prefix}_leaf_$index $x $y $net]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        lappend leaves $leaf
        incr index
    }
    return $leaves
}

# Spine: nodes {name parent kind x y host}, parents first. An edge longer
# than segment um gets clkinv_16 repeaters, first along x, then along y.
# A node marked host feeds tap drivers and gates: directly where its output
# has the clock's polarity, else through a clkinv_16 beside it. Nodes on
# the way to the far end carry only their next stage and their host cell,
# so that each stage drives about a millimetre of wire.
set segment 1100.0

proc build_spine {clock root_net nodes} {
    set nets [dict create root $root_net]
    set place [dict create]
    set parity [dict create root 0]
    set hosts {}
    foreach node $nodes {
        lassign $node name parent kind x y host_flag
        set net [dict get $nets $parent]
        set inversions [dict get $parity $parent]
        if {[dict exists $place $parent]} {
            lassign [dict get $place $parent] px py
            set length [expr {abs($x - $px) + abs($y - $py)}]
            set repeaters [expr {int(ceil($length / $::segment)) - 1}]
            for {set i 1} {$i <= $repeaters} {incr i} {
                set d [expr {$length * $i / ($repeaters + 1)}]
                set dx [expr {abs($x - $px)}]
                if {$d <= $dx} {
                    set rx [expr {$px + ($x > $px ? $d : -$d)}]
                    set ry $py
                } else {
                    set rx $x
                    set ry [expr {$py + ($y > $py ? 1 : -1) * ($d - $dx)}]
                }
                set net [tree_cell clkinv_16 ${clock}_${name}_repeater$i $rx $ry $net]
                incr inversions
            }
        }
        set net [tree_cell $kind ${clock}_$name $x $y $net]
        if {[string match clkinv* $kind]} {
            incr inversions
        }
        dict set nets $name $net
        dict set place $name [list $x $y]
        dict set parity $name $inversions
        if {!$host_flag} {
            continue
        }
        set host $net
        if {$inversions % 2} {
            set host [tree_cell clkinv_16 ${clock}_${name}_host [expr {$x + 5.0}] [expr {$y + 5.0}] $net]
        }
        lappend hosts [list $name $x $y $host]
    }
    return $hosts
}

# Sinks of one clock: register and SRAM clock pins on the mux output, and
# clock gates, whose own sinks follow them
proc clock_sinks {root_net} {
    set sinks {}
    set gates {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match *dlclkp* [$master getName]]} {
            lappend gates $iterm
        } else {
            lappend sinks [list $iterm {*}[iterm_xy $iterm]]
        }
    }
    return [list $sinks $gates]
}

proc nearest_host {hosts x y} {
    set zone [zone_of $x $y]
    set best ""
    set best_distance 1e12
    foreach host $hosts {
        lassign $host name hx hy
        if {[zone_of $hx $hy] ne $zone} {
            continue
        }
        set distance [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$distance < $best_distance} {
            set best $host
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spine node in the $zone zone for a sink at $x $y"
    }
    return $best
}

# Taps by name: clock, the net it is fed from, its entry pin (the first
# cell's clock input) and its leaf nets
set taps [dict create]

proc add_tap {clock name input entry leaves} {
    dict set ::taps $name [dict create clock $clock input $input entry $entry leaves $leaves]
}

# Tap drivers stand beside their spine node, so the spine carries only
# their inputs, and each drives the wire out to its leaves
proc build_clock {clock mux nodes} {
    set root_net [[[$::tree_block findInst $mux] findITerm X] getNet]
    lassign [clock_sinks $root_net] sinks gates
    set hosts [build_spine $clock $root_net $nodes]

    set by_host [dict create]
    foreach sink $sinks {
        set host [nearest_host $hosts [lindex $sink 1] [lindex $sink 2]]
        dict lappend by_host [lindex $host 0] $sink
    }
    foreach host $hosts {
        lassign $host host_name hx hy host_net
        if {![dict exists $by_host $host_name]} {
            continue
        }
        set index 0
        foreach group [bisect [dict get $by_host $host_name] $::tap_size] {
            set name ${clock}_${host_name}_tap$index
            set tap_net [tree_cell clkbuf_16 $name [expr {$hx + 10.0 * ($index % 4)}] [expr {$hy - 10.0 - 5.0 * ($index / 4)}] $host_net]
            set leaves [build_leaves $tap_net $group $name]
            add_tap $clock $name $host_net [[$::tree_block findInst $name] findITerm A] $leaves
            incr index
        }
    }

    set index 0
    foreach gate $gates {
        lassign [iterm_xy $gate] x y
        lassign [nearest_host $hosts $x $y] host_name hx hy host_net
        set name ${clock}_gate$index
        $gate disconnect
        $gate connect $host_net
        set gated_net [[[$gate getInst] findITerm GCLK] getNet]
        set items {}
        foreach iterm [$gated_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend items [list $iterm {*}[iterm_xy $iterm]]
            }
        }
        set leaves [build_leaves $gated_net $items $name]
        add_tap $clock $name $host_net $gate $leaves
        incr index
    }
}

# Latest arrival at the sinks of a tap, in ns
proc tap_arrival {name} {
    set latest 0.0
    foreach leaf [dict get $::taps $name leaves] {
        foreach pin [get_pins -of_objects [get_nets [$leaf getName]]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            # The earlier edge is the rising clock edge at every sink,
            # which the tree reaches uninverted
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {$rise eq "" || $fall eq ""} {
                continue
            }
            set arrival [expr {min($rise, $fall)}]
            if {$arrival > $latest} {
                set latest $arrival
            }
        }
    }
    return $latest
}

# Padding: count buffers between the tap's input net and its entry pin,
# beside the entry cell
proc pad_tap {name count step} {
    set entry [dict get $::taps $name entry]
    lassign [iterm_xy $entry] x y
    set net [dict get $::taps $name input]
    set first ""
    for {set i 0} {$i < $count} {incr i} {
        set pad ${name}_pad${step}_$i
        set net [tree_cell clkbuf_2 $pad [expr {$x - 4.0 * ($i + 1)}] $y $net]
        if {$first eq ""} {
            set first [[$::tree_block findInst $pad] findITerm A]
        }
    }
    if {$count > 0} {
        $entry disconnect
        $entry connect $net
        dict set ::taps $name entry $first
    }
}
