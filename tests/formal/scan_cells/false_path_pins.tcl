# Endpoints of the hold false paths in the crossing constraints, written as
# "instance pin" lines. The design is a database or a netlist.

set design $::env(SHIFT_DESIGN)
if {[string match *.odb $design]} {
    read_db $design
} else {
    foreach lef $::env(SHIFT_LEFS) {
        read_lef $lef
    }
    read_verilog $design
    link_design tlp
}

# The constraint commands are replaced so that sourcing the file only records
# the endpoints of each -hold false path
set endpoints {}
rename set_false_path set_false_path_of_sta
rename set_max_delay set_max_delay_of_sta
proc set_max_delay {args} {}
proc set_false_path {args} {
    global endpoints
    if {[lsearch -exact $args -hold] < 0} {
        return
    }
    set to [lsearch -exact $args -to]
    if {$to < 0} {
        error "set_false_path -hold without -to: $args"
    }
    foreach pin [lindex $args [expr {$to + 1}]] {
        lappend endpoints $pin
    }
}
source $::env(SHIFT_SDC)

set out [open $::env(SHIFT_PINS) w]
foreach pin $endpoints {
    set inst [get_cells -of_objects $pin]
    puts $out "[get_full_name $inst] [get_property $pin lib_pin_name]"
}
close $out
puts "shift_proof: [llength $endpoints] hold false path endpoints"
