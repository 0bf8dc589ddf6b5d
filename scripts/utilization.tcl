# Utilization of the core, and the outline that gives the target

set odb_file build/orfs/results/sky130hd/tlp/base/6_final.odb
if {[info exists ::env(UTILIZATION_ODB)]} {
    set odb_file $::env(UTILIZATION_ODB)
}
set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 46.0}]
read_db $odb_file
set block [ord::get_db_block]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc um2 {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Standard cells, taps and SRAMs over the core. Fill and decap are left out:
# they carry no logic and only take up the space that placement left, so
# the figure is the same before and after filling.
set area(cells) 0
set area(taps) 0
set area(srams) 0
set area(left_out) 0
set count(taps) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind srams
    } elseif {[$master getType] eq "CORE_WELLTAP" || [regexp {__(tap|tapvpwrvgnd)_} $name]} {
        set kind taps
        incr count(taps)
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap|lpflow_decapkapwr)_} $name]} {
        set kind left_out
    } else {
        set kind cells
    }
    set area($kind) [expr {$area($kind) + [um2 $master]}]
}
set core [$block getCoreArea]
set core_width [expr {[um [$core xMax]] - [um [$core xMin]]}]
set core_height [expr {[um [$core yMax]] - [um [$core yMin]]}]
set core_area [expr {$core_width * $core_height}]
set used [expr {$area(cells) + $area(taps) + $area(srams)}]

if {$area(cells) <= 0 || $area(srams) <= 0 || $count(taps) == 0 || $core_area <= 0} {
    puts "MISS  cells, taps, SRAMs or core area not found in $odb_file"
    exit 1
}
set utilization [expr {100.0 * $used / $core_area}]

puts "utilization of $odb_file"
puts [format "%-26s %12s %8s" item "area (um2)" "of core"]
foreach {kind label} [list cells "standard cells" taps "taps ($count(taps))" srams SRAMs] {
    puts [format "%-26s %12.1f %7.2f%%" $label $area($kind) [expr {100.0 * $area($kind) / $core_area}]]
}
puts [format "%-26s %12.1f %7.2f%%" "fill and decap (left out)" $area(left_out) [expr {100.0 * $area(left_out) / $core_area}]]
puts [format "%-26s %12.1f" "core [format %.2f $core_width] x [format %.2f $core_height] um" $core_area]
puts ""

# Outline for exactly the limit at 4.5:1, from the measured areas. The taps
# scale with the row area, which is the core less what the SRAMs and their
# keep-outs cut out, so their density over the rows is kept.
set target [expr {$limit / 100.0}]
set ratio 4.5
set site 0.46
set row 2.72
set row_area 0
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set tap_density [expr {$area(taps) / $row_area}]
set blocked [expr {$core_area - $row_area}]
set new_core_area [expr {($area(cells) + $area(srams) - $tap_density * $blocked) / ($target - $tap_density)}]
set new_width [expr {ceil(sqrt($new_core_area * $ratio) / $site - 1e-9) * $site}]
set new_height [expr {ceil(sqrt($new_core_area / $ratio) / $row - 1e-9) * $row}]
set margin_x 5.52
set margin_y 5.44
set die_width [expr {$new_width + 2 * $margin_x}]
set die_height [expr {$new_height + 2 * $margin_y}]
set new_used [expr {$area(cells) + $area(srams) + $tap_density * ($new_width * $new_height - $blocked)}]
puts "outline for $limit% at $ratio:1, taps at [format %.2f [expr {100 * $tap_density}]]% of the row area"
puts [format "core width %.2f um (%d sites), height %.2f um (%d rows), %.1f um2, %.2f%%" \
    $new_width [expr {round($new_width / $site)}] $new_height [expr {round($new_height / $row)}] \
    [expr {$new_width * $new_height}] [expr {100.0 * $new_used / ($new_width * $new_height)}]]
puts [format "die width %.2f um, height %.2f um, die_area_um2 %.1f" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $new_width}] [expr {$margin_y + $new_height}]]
puts [format "DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts ""

if {$utilization > $limit} {
    puts [format "MISS  utilization %.2f%%, limit %.1f%%" $utilization $limit]
    exit 1
}
puts [format "utilization %.2f%%, limit %.1f%%" $utilization $limit]
