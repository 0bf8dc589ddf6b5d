# Clock arrival at every register and SRAM clock pin at ss, without OCV
# derates, with the driver of its net. CLOCK_ODB is the database; with
# CLOCK_SPEF the parasitics are read from it, else they are estimated from
# placement with the flow's wire values (flow/rc.tcl, slow corner).

foreach name {CLOCK_ODB CLOCK_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate

# Parasitics
# The flow's file sets each value for a named corner, and this session has
# one corner, so its slow-corner lines are read without the corner name.
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    set channel [open flow/rc.tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(set_layer_rc|set_wire_rc) .*-corner slow } $line]} {
            eval [string map {"-corner slow " ""} $line]
        }
    }
    close $channel
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set channel [open $::env(CLOCK_OUT) w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {CLK clk0 clk1} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
            }
        }
        set arrival [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
        if {$arrival ne ""} {
            puts $channel "[$inst getName]/$pin_name $driver $arrival"
        }
    }
}
close $channel
