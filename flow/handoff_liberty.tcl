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

# The functional constraints without their input drivers. write_timing_model
# counts the clock port's driving cell into every arc, and the chip's own
# driver would then be counted twice.
set channel [open $::env(HANDOFF_DIR)/tlp_func.sdc]
set sdc_lines {}
foreach line [split [read $channel] \n] {
    if {![string match set_driving_cell* $line]} {
        lappend sdc_lines $line
    }
}
close $channel
set sdc_file $::env(HANDOFF_DIR)/tlp_func_model_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $sdc_lines \n]
close $channel
read_sdc $sdc_file
file delete $sdc_file

set model $::env(HANDOFF_DIR)/tlp_$corner.lib.raw
write_timing_model -library_name tlp_$corner -cell_name tlp $model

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

# The SRAMs have a typical view only, which stands in at this corner too.
# write_timing_model leaves the constraints' derates out of the arcs: on run
# r13's layout a model written with them and one written after
# unset_timing_derate came out identical.
set note [list \
    "/* Timing model of tlp at $corner in the functional mode, from the final" \
    "   layout with parasitics extracted at this corner. The SRAMs have a typical" \
    "   view only (TT 1.8 V 25 C), which stands in at every corner, so every arc" \
    "   through an SRAM is an estimate at ss and ff. The arcs carry no OCV" \
    "   derate: the block's own timing used 5% on cells and nets and 10% on the" \
    "   SRAMs, which the chip applies to these arcs as to its own cells. */"]
set channel [open $::env(HANDOFF_DIR)/tlp_$corner.lib w]
puts $channel [join $note \n]
puts -nonewline $channel $text
close $channel
