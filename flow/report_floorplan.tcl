# Floorplan facts of the floorplan and placed databases, for check_floorplan.py
source flow/settings.tcl

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}
proc box_of {block box} {
    return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
        [microns $block [$box xMax]] [microns $block [$box yMax]]]
}
proc json_list {items} {
    return "\[[join $items {, }]\]"
}
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc load_block {file_name} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file_name
    return [[$db getChip] getBlock]
}

# Areas of a database's instances
proc areas {block} {
    set cells 0.0
    set macros 0.0
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros $taps]
}

proc outline {block} {
    set core [$block getCoreArea]
    lassign [areas $block] cells macros taps
    return [format {"die": %s, "core": %s, "cell_area": %.3f, "macro_area": %.3f, "tap_area": %.3f} \
        [json_list [box_of $block [$block getDieArea]]] [json_list [box_of $block $core]] $cells $macros $taps]
}

set floorplan [load_block $build_dir/2_floorplan.odb]
set placed [load_block $build_dir/3_place.odb]
set dbu [$placed getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# Macros, with the rows and cells that reach into their halos
set macros {}
foreach inst [$placed getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $halo + 1}]
    set y_low [expr {[$box yMin] - $halo + 1}]
    set x_high [expr {[$box xMax] + $halo - 1}]
    set y_high [expr {[$box yMax] + $halo - 1}]
    set rows 0
    foreach row [$placed getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x_high && [$row_box xMax] > $x_low && [$row_box yMin] < $y_high && [$row_box yMax] > $y_low} {
            incr rows
        }
    }
    set cells 0
    foreach other [$placed getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x_high && [$other_box xMax] > $x_low && [$other_box yMin] < $y_high && [$other_box yMax] > $y_low} {
            incr cells
        }
    }
    lappend macros [format {{"name": %s, "master": %s, "orient": %s, "status": %s, "box": %s, "rows_in_halo": %d, "cells_in_halo": %d}} \
        [json_string [$inst getName]] [json_string [[$inst getMaster] getName]] [json_string [$inst getOrient]] \
        [json_string [$inst getPlacementStatus]] [json_list [box_of $placed $box]] $rows $cells]
}

# Pins of the signal ports, and the layers of the supply pins
set pins {}
set supply_pins {}
foreach term [$placed getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supply_pins [format {{"name": %s, "layer": %s}} [json_string [$term getName]] [json_string $layer]]
            } else {
                lappend pins [format {{"name": %s, "layer": %s, "box": %s}} \
                    [json_string [$term getName]] [json_string $layer] [json_list [box_of $placed $shape]]]
            }
        }
    }
}

# Layers that carry each net's wires
set wire_layers {}
foreach net [$placed getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set wire_layers $kind [[$shape getTechLayer] getName] 1
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia]} {
                dict set wire_layers $kind [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set layer_lists {}
foreach kind {signal supply} {
    set layers [expr {[dict exists $wire_layers $kind] ? [dict keys [dict get $wire_layers $kind]] : {}}]
    lappend layer_lists [format {%s: %s} [json_string $kind] [json_list [lmap layer [lsort $layers] {json_string $layer}]]]
}

# Sequential cells by master
set sequential {}
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
        dict lappend sequential [$master getName] [$inst getName]
    }
}
set flops {}
dict for {master names} $sequential {
    lappend flops [format {%s: {"count": %d, "instances": %s}} [json_string $master] [llength $names] \
        [json_list [lmap name [lrange [lsort $names] 0 19] {json_string $name}]]]
}

set out [open $report_dir/floorplan_check.json w]
puts $out "\{"
puts $out "  \"settings\": \{\"core_width\": $core_width, \"core_height\": $core_height, \"core_margin\": $core_margin, \"macro_halo\": $macro_halo,"
puts $out "    \"signal_layers\": [json_string $signal_layers], \"clock_layers\": [json_string $clock_layers],"
puts $out "    \"site_width\": [microns $placed [[[lindex [$placed getRows] 0] getSite] getWidth]],"
puts $out "    \"row_height\": [microns $placed [[[lindex [$placed getRows] 0] getSite] getHeight]]\},"
puts $out "  \"floorplan\": \{[outline $floorplan]\},"
puts $out "  \"placed\": \{[outline $placed]\},"
puts $out "  \"macros\": [json_list $macros],"
puts $out "  \"pins\": [json_list $pins],"
puts $out "  \"supply_pins\": [json_list $supply_pins],"
puts $out "  \"wire_layers\": \{[join $layer_lists {, }]\},"
puts $out "  \"sequential\": \{[join $flops {, }]\}"
puts $out "\}"
close $out
puts "Wrote $report_dir/floorplan_check.json"
