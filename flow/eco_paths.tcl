# Worst setup paths at ss for the ECO's run record

package require json

# The 20 worst endpoints of the setup checks at ss, each with its worst path,
# go to REPORTS_DIR as JSON, and their start and end points to a pairs file.
# Given a pairs file, the same start and end points are reported instead, so
# that a path of the repair's view can be set beside the same path after
# rerouting.
proc write_eco_paths {name {pairs_file ""}} {
    set fields {capacitance slew fanout input_pin net}
    if {$pairs_file eq ""} {
        sta::with_output_to_variable text {
            report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format json
        }
        set checks [dict get [json::json2dict $text] checks]
        set checks [lrange [lsort -real -command eco_compare_slack $checks] 0 19]
        set pairs [lmap check $checks {list [dict get $check startpoint] [dict get $check endpoint]}]
    } else {
        set channel [open $pairs_file]
        set pairs [split [string trim [read $channel]] \n]
        close $channel
    }

    set paths {}
    foreach pair $pairs {
        lassign $pair start end
        set from [eco_path_point $start -from -through]
        set to [eco_path_point $end -to -to]
        # The body is run at the global level, so it is given as a list
        sta::with_output_to_variable text [list report_checks -path_delay max -scenes slow \
            {*}$from {*}$to -format json -fields $fields]
        lappend paths [string trim $text]
    }

    set file $::env(REPORTS_DIR)/5_3_eco_paths_$name.json
    set channel [open $file w]
    puts $channel "\[\n[join $paths ,\n]\n\]"
    close $channel
    set channel [open $::env(REPORTS_DIR)/5_3_eco_paths_$name.pairs w]
    puts $channel [join $pairs \n]
    close $channel
    puts "eco: [llength $pairs] worst setup paths at ss written to $file"
}

proc eco_compare_slack {a b} {
    return [expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}]
}

# A port is named with the port option, a pin with the pin option
proc eco_path_point {name port_option pin_option} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return [list $port_option $port]
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "eco: no port or pin $name for the path report"
    }
    return [list $pin_option $pin]
}

# Worst setup slack at ss of every endpoint below a bound, from any start
# point, for the comparison of the view with the extraction by endpoint
proc write_eco_endpoints {name bound} {
    set file $::env(REPORTS_DIR)/5_3_eco_endpoints_$name.txt
    set channel [open $file w]
    puts $channel "# worst setup slack at ss in ns of each endpoint below $bound ns"
    set count 0
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $bound -sort_by_slack] {
        puts $channel "[get_full_name [get_property $end endpoint]] [format %.4f [expr {[$end slack] * 1e9}]]"
        incr count
    }
    close $channel
    puts "eco: $count endpoints below $bound ns at ss written to $file"
}
