# Timing model of the final layout at one corner

# Only this corner is loaded. With several corners in one session the fast
# view gets the slow corner's clock-to-output, which hides hold at the chip.
set corner $::env(HANDOFF_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(HANDOFF_VIEWS)/*.lib] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_DIR)/tlp_$corner.spef

# The functional constraints, with the buf_4 that they put behind every input.
# scripts/handoff_liberty.py takes that driver's delay into the view's pin
# capacitance back out of the arcs, since the chip's STA adds its own.
read_sdc $::env(HANDOFF_DIR)/tlp_func.sdc

set model $::env(HANDOFF_DIR)/tlp_$corner.lib.raw
write_timing_model -library_name tlp_$corner -cell_name tlp $model

# Earliest and latest arrival at each output, as write_timing_model sees them:
# no port loads and no derates. The model keeps only the latest, and the early
# view is shifted by the difference.
set_load 0.0 [concat [all_inputs] [all_outputs]]
unset_timing_derate
sta::find_timing_cmd 1
set channel [open $::env(HANDOFF_DIR)/tlp_${corner}_arrivals.txt w]
puts $channel "# port kind clock, then in ns the latest and earliest rise and fall of an output or the bound of a reset"
foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arrivals {}
    foreach min_max {max min} {
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
            if {$path eq "NULL"} {
                lappend arrivals -
            } else {
                lappend arrivals [format %.5f [expr {[$path arrival] * 1e9}]]
            }
        }
    }
    puts $channel "[get_full_name $port] output - [join $arrivals]"
}

# Reset arcs as the block bounds them. write_timing_model subtracts the
# capture clock latency from each reset path, but the block's 12.5 ns bound
# ignores latency, so a chip that keeps the bound would see the resets early.
# Each arc here is the latest arrival at a reset end plus its check, from
# the port's edge at 0 ns.
foreach {name clock} {rst_core_n clk_core rst_lrx_n clk_lrx rst_ltx_n clk_ltx} {
    unset_input_delay [get_ports $name]
    set_input_delay 0.0 -clock $clock [get_ports $name]
}
foreach name {rst_core_n rst_lrx_n rst_ltx_n} {
    foreach capture [all_clocks] {
        set bounds {}
        foreach edge {rise fall} {
            set worst -
            foreach end [find_timing_paths -${edge}_from [get_ports $name] -to $capture \
                             -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                set bound [expr {([$end data_arrival_time] + [$end margin]) * 1e9}]
                if {$worst eq "-" || $bound > $worst} {
                    set worst $bound
                }
            }
            lappend bounds [expr {$worst eq "-" ? "-" : [format %.5f $worst]}]
        }
        puts $channel "$name reset [get_name $capture] [join $bounds]"
    }
}
close $channel

# The same checks behind weaker and stronger drivers, so that the view's
# check arcs follow the edge at the pin. The clock pins keep the buf_4. The
# reset bounds are found behind the buf_4 only, since a search from the reset
# ports behind another driver did not end within ten minutes.
set data_inputs {}
foreach port [all_inputs] {
    if {![string match clk_* [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
foreach driver {buf_1 buf_2 buf_8 buf_16} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__$driver -pin X \
        -input_transition_rise 0.0 -input_transition_fall 0.0 $data_inputs
    write_timing_model -library_name tlp_$corner -cell_name tlp \
        $::env(HANDOFF_DIR)/tlp_${corner}_model_sky130_fd_sc_hd__$driver.lib
}

# The timer lists VDD and VSS as signal inputs, so they are written as the
# supply pins that they are
set channel [open $model]
set text [read $channel]
close $channel
file delete $model
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "handoff_liberty: no nom_voltage in the timing model"
}
set supplies "nom_voltage                    : $voltage;\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
regsub {nom_voltage\s*:\s*[0-9.]+\s*;} $text $supplies text
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pin text]} {
        error "handoff_liberty: no pin $name in the timing model"
    }
}

set channel [open $::env(HANDOFF_DIR)/tlp_${corner}_model.lib w]
puts -nonewline $channel $text
close $channel
