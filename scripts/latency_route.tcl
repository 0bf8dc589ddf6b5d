# Route of the down FIFO's write pointer into its synchronizer, at ss in the
# functional mode, on the final layout with extracted wires

set odb_file build/orfs/results/sky130hd/tlp/base/6_final.odb
if {[info exists ::env(ROUTE_ODB)]} {
    set odb_file $::env(ROUTE_ODB)
}
# The bound that constraints/crossings.sdc sets, and the limit that the route
# is judged against (ROUTE_LIMIT, to see the check fail)
set bound 5.0
set limit $bound
if {[info exists ::env(ROUTE_LIMIT)]} {
    set limit $::env(ROUTE_LIMIT)
}
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set spef_file [file rootname $::env(ROUTE_REPORT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# The figure is the bound less the slack, so it counts the synchronizer's setup
# time and the OCV derate as sign-off does
set pins [get_pins u_dn_fifo/u_sync_wptr/stage1*/D]
if {[llength $pins] == 0} {
    error "no synchronizer pins of the down write pointer"
}
set report [open $::env(ROUTE_REPORT) w]
set worst ""
foreach pin $pins {
    set path [find_timing_paths -to $pin -path_delay max]
    if {[llength $path] != 1} {
        error "no timed path to [get_full_name $pin]"
    }
    set route [expr {$bound - [get_property $path slack]}]
    puts $report [format "%-40s %6.3f ns  from %s" [get_full_name $pin] $route \
        [get_full_name [get_property $path startpoint]]]
    if {$worst eq "" || $route > $worst} {
        set worst $route
    }
}
set verdict [expr {$worst <= $limit ? "met" : "MISSED"}]
puts $report [format "down write pointer route at ss: %.3f ns worst over %d pins, limit %.2f ns, %s" \
    $worst [llength $pins] $limit $verdict]
close $report
if {$verdict ne "met"} {
    exit 1
}
