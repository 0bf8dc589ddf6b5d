# Hold buffers by cause, against the budget of 8% of standard-cell area

set odb_file build/orfs/results/sky130hd/tlp/base/6_final.odb
if {[info exists ::env(HOLD_ODB)]} {
    set odb_file $::env(HOLD_ODB)
}
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 8.0}]
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

# The Liberty tells sequential cells from combinational ones
read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $odb_file
set block [ord::get_db_block]

proc um2 {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Standard-cell area as the budget counts it: every standard cell, hold and
# clock buffers included, but no taps, fill or decap, which carry no logic.
# SRAMs are not standard cells.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {__(tap|tapvpwrvgnd|fill|decap|lpflow_decapkapwr)_} [$master getName]]}]
}
set cell_area 0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    set cell_area [expr {$cell_area + [um2 $master]}]
    # Hold repair names its buffers hold1, hold2 and so on, under the
    # module's own path in a hierarchical netlist
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers $inst
    }
}

# Endpoints of a buffer: the register, latch and SRAM inputs and the output
# ports in its fan-out cone, through any combinational logic
proc endpoints {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                lappend found [list port [$bterm getName]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    lappend found [list $iterm [$load getName]/[[$iterm getMTerm] getName]]
                } elseif {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend queue $load
                }
            }
        }
    }
    return $found
}

# Cause: an SRAM pin, else a scan input (SCD or SCE of a flop, the data input
# of a lockup latch), else a functional path. Scan paths within one clock
# domain count as shift paths too.
proc cause_of {endpoint} {
    lassign $endpoint iterm name
    if {$iterm eq "port"} {
        return functional
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return sram
    }
    if {[[$iterm getMTerm] getName] in {SCD SCE} || [string match *dlxtn* [$master getName]]} {
        return shift
    }
    return functional
}

set causes {shift sram functional}
foreach cause $causes {
    set count($cause) 0
    set area($cause) 0
}
set unclassified {}
set mixed 0
set masters [dict create]
foreach inst $hold_buffers {
    set kinds {}
    foreach endpoint [endpoints $inst] {
        set kind [cause_of $endpoint]
        if {$kind ni $kinds} {
            lappend kinds $kind
        }
    }
    if {![llength $kinds]} {
        lappend unclassified [$inst getName]
        continue
    }
    if {[llength $kinds] > 1} {
        incr mixed
    }
    foreach cause {sram shift functional} {
        if {$cause in $kinds} {
            break
        }
    }
    set master [$inst getMaster]
    incr count($cause)
    set area($cause) [expr {$area($cause) + [um2 $master]}]
    dict incr masters [$master getName]
}

# Table
set total_count [llength $hold_buffers]
set total_area 0
foreach inst $hold_buffers {
    set total_area [expr {$total_area + [um2 [$inst getMaster]]}]
}
proc share {value total} {
    return [expr {$total > 0 ? 100.0 * $value / $total : 0}]
}
set names {shift "shift paths" sram "SRAM pins" functional "functional paths"}
set report [list "hold buffers of $odb_file" \
    "standard-cell area [format %.1f $cell_area] um2 (no taps, fill, decap or SRAMs)" "" \
    [format "%-18s %7s %12s %10s" cause cells "area (um2)" "of cells"]]
foreach cause $causes {
    lappend report [format "%-18s %7d %12.1f %9.2f%%" [dict get $names $cause] $count($cause) $area($cause) [share $area($cause) $cell_area]]
}
lappend report [format "%-18s %7d %12.1f %9.2f%%" total $total_count $total_area [share $total_area $cell_area]] ""
lappend report "masters: [join [lmap {name number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {format "%s %d" $name $number}] {, }]"
if {$mixed} {
    lappend report "$mixed buffers reach endpoints of more than one cause, counted as SRAM, else shift"
}

set misses 0
if {$total_count == 0} {
    lappend report "MISS  no instances named hold<number>: no hold repair in this database, or the flow names its buffers otherwise"
    incr misses
}
if {$cell_area <= 0} {
    lappend report "MISS  no standard cells"
    incr misses
}
if {[llength $unclassified]} {
    lappend report "MISS  [llength $unclassified] hold buffers reach no endpoint, for example [lindex $unclassified 0]"
    incr misses
}
set percent [share $total_area $cell_area]
if {$percent >= $limit} {
    lappend report "MISS  hold buffers [format %.2f $percent]% of standard-cell area, limit under $limit%"
    incr misses
} else {
    lappend report "hold buffers [format %.2f $percent]% of standard-cell area, limit under $limit%"
}
lappend report [expr {$misses ? "$misses misses" : "hold buffers within budget"}]

puts [join $report "\n"]
if {[info exists ::env(HOLD_REPORT)]} {
    set channel [open $::env(HOLD_REPORT) w]
    puts $channel [join $report "\n"]
    close $channel
}
if {$misses} {
    exit 1
}
