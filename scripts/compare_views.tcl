# Boundary of tlp at one corner, from its Liberty views in a parent or from its netlist

set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)

# Cells of the side under test. The standard cells are read on both sides,
# since the parent drives the ports through them.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$side eq "view"} {
    read_liberty -max $::env(COMPARE_LIBERTY)
    read_liberty -min $::env(COMPARE_EARLY)
} elseif {$side eq "netlist"} {
    set srams [glob -nocomplain $::env(HANDOFF_VIEWS)/*.lib]
    if {![llength $srams]} {
        error "compare_views: no SRAM Liberty in $::env(HANDOFF_VIEWS)"
    }
    foreach lib $srams {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF)/tlp.v
} else {
    error "compare_views: unknown side $side"
}

# The netlist is timed as the top. The parent joins its ports to ours without
# a wire, so the two are the same circuit, but a SPEF read below a parent
# with -path leaves every port net of tlp without parasitics.
if {$side eq "view"} {
    read_verilog $::env(COMPARE_PARENT)
    if {![link_design tlp_parent]} {
        error "compare_views: tlp_parent does not link"
    }
} elseif {![link_design tlp]} {
    error "compare_views: tlp does not link"
}

set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$side eq "view" && [get_pins -quiet u_tlp/$name] eq ""} {
        error "compare_views: u_tlp has no pin $name"
    }
    lappend ports $name
}

if {$side eq "netlist"} {
    read_spef $::env(HANDOFF)/tlp_$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
        error "compare_views: nets partly without parasitics: [string range $annotation 0 200]"
    }
}

# Parent clocks
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_lrx -period 18.821 [get_ports clk_lrx]
create_clock -name clk_ltx -period 18.821 [get_ports clk_ltx]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_propagated_clock [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports scan_en]

# Every port at the clock edge, so each slack reads as a requirement
set port_clocks {
    xbi_* clk_core xbo_* clk_core ahb_* clk_core scan_in* clk_core scan_out* clk_core
    lrx_* clk_lrx ltx_* clk_ltx
    rst_core_n clk_core rst_lrx_n clk_lrx rst_ltx_n clk_ltx
}
set port_clock [dict create]
foreach {pattern clock} $port_clocks {
    foreach port [get_ports $pattern] {
        dict set port_clock [get_full_name $port] $clock
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }
}

# Drivers and loads of the neighbours, as the block's own constraints assume.
# Another driver may be set at the data inputs, and the clock pins keep the
# buf_4, for which the views' clock arcs hold.
set data_inputs {}
foreach port [all_inputs] {
    if {![string match clk_* [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports clk_*]
set_driving_cell -lib_cell $::env(COMPARE_DRIVER) -pin X $data_inputs
set_load 0.010 [all_outputs]

# Resets as the block's own constraints bound them
set reset_bound 12.5
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_*]
set_false_path -hold -from [get_ports rst_*]

# The netlist takes the block's own exceptions. The view carries them in its
# arcs.
if {$side eq "netlist"} {
    set channel [open $::env(HANDOFF)/tlp_func.sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set exceptions 0
    foreach line [split $text \n] {
        if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_disable_timing)\s} $line]} {
            eval $line
            incr exceptions
        }
    }
    if {!$exceptions} {
        error "compare_views: no exception in $::env(HANDOFF)/tlp_func.sdc"
    }
}

# One line for each port: setup and hold requirement of an input, latest and
# earliest clock-to-output of an output, in ns, each with its path's far end,
# data arrival and capture clock latency, and - where no path is timed
proc worst_end {ends} {
    set worst {}
    foreach end $ends {
        if {$worst eq {} || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc far_pin {end side} {
    return [string map {" " _} [get_full_name [get_property $end $side]]]
}

proc requirement {end setup} {
    global reset_bound
    if {$end eq {}} {
        return {- - - -}
    }
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set latency [expr {[$end target_clk_delay] * 1e9}]
    set margin [expr {[$end margin] * 1e9}]
    if {[$end is_path_delay]} {
        set value [expr {$reset_bound - [$end slack] * 1e9}]
        set latency 0.0
    } elseif {$setup} {
        set value [expr {$arrival - $latency + $margin}]
    } else {
        set value [expr {$latency + $margin - $arrival}]
    }
    return "[format %.4f $value] [far_pin $end endpoint] [format %.4f $arrival] [format %.4f $latency]"
}

proc clock_to_output {end} {
    if {$end eq {}} {
        return {- - - -}
    }
    return "[format %.4f [expr {[$end data_arrival_time] * 1e9}]] [far_pin $end startpoint] - -"
}

set report [open $::env(COMPARE_REPORT) w]
puts $report "# port direction clock {setup or max, its end, arrival, latency} {hold or min, its end, arrival, latency}"
foreach name $ports {
    if {$name eq "scan_en"} {
        puts $report "$name input constant - - - - - - - -"
        continue
    }
    if {![dict exists $port_clock $name]} {
        continue
    }
    set port [get_ports $name]
    set clock [dict get $port_clock $name]

    # Each search frees the path ends of the one before
    if {[get_property $port direction] eq "input"} {
        set late [requirement [worst_end [find_timing_paths -from $port -path_delay max -group_path_count 1]] 1]
        set early [requirement [worst_end [find_timing_paths -from $port -path_delay min -group_path_count 1]] 0]
        puts $report "$name input $clock $late $early"
    } else {
        set late [clock_to_output [worst_end [find_timing_paths -to $port -path_delay max -group_path_count 1]]]
        set early [clock_to_output [worst_end [find_timing_paths -to $port -path_delay min -group_path_count 1]]]
        puts $report "$name output $clock $late $early"
    }
}
close $report
puts "compare_views: $side at $corner, [llength $ports] ports"
