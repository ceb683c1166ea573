# Rounding ECO, step 2: placement of the new cells and timing repair at SS and FF
#
# Every cell of the signed-off database is locked, so that the placer puts
# only the copied cones and the new flops into the free sites, which lie
# mostly where the old cones were, beside each lane's stage 5 to 7 registers.
source flow/settings.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

set corners {ss SS ff FF}
define_corners {*}[dict keys $corners]
dict for {corner name} $corners {
    foreach lib [concat [cell_libs $name] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/eco_patch.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_corners {file_name} {
    set report [open $file_name w]
    foreach corner [sta::scenes] {
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
            puts $report [format "%-3s %-6s worst %8.1f ps  total %10.1f ps" $corner $check $worst $total]
        }
    }
    close $report
    puts [exec cat $file_name]
}

# Worst setup slack into each stage of the predistortion lanes, with the
# registers that the patch added apart from the kept ones; stage 7 is timed
# from the stage 6 registers, since the reset reaches the port registers by
# another path
set added [dict create]
set input [open $build_dir/equiv/registers.txt]
while {[gets $input line] >= 0} {
    if {[llength $line] == 3 && [lindex $line 1] eq "new"} {
        dict set added [lindex $line 2] 1
    }
}
close $input

proc split_pins {pattern} {
    global added
    set kept {}
    set new {}
    foreach pin [get_pins $pattern] {
        regsub {/[^/]*$} [string map {\\ {}} [get_full_name $pin]] "" name
        if {[dict exists $added $name]} {
            lappend new $pin
        } else {
            lappend kept $pin
        }
    }
    return [list $kept $new]
}

proc report_stages {file_name} {
    set report [open $file_name w]
    lassign [split_pins {u_dpd*.*_5*/D u_dpd*.imaginary_level_1*/D}] stage5_kept stage5_new
    lassign [split_pins u_dpd*.sum_*_6*/D] stage6_kept stage6_new
    foreach {stage from to} [list \
        "5 kept" {} $stage5_kept \
        "5 new" {} $stage5_new \
        "6 kept" {} $stage6_kept \
        "6 new" {} $stage6_new \
        7 [get_pins u_dpd*.sum_*_6*/CLK] [get_pins u_dpd*.port_*/D]] {
        if {$from eq ""} {
            set path [find_timing_paths -to $to -path_delay max -group_path_count 1]
        } else {
            set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
        }
        puts $report [format "stage %-7s worst setup slack %7.1f ps at %s" $stage \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $report
    puts [exec cat $file_name]
}

# Lock the signed-off cells
#
# Every cell of the signed-off database stays where it is, the stage 5 to 7
# registers too, and is kept from repair together with the nets that reach no
# new cell, since estimated wires would only move slack that the routed
# design has already met.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set locked {}
set held_cells {}
set movable 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr movable
        continue
    }
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
    if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set held 1
    foreach term [$net getITerms] {
        if {![[$term getInst] isDoNotTouch]} {
            set held 0
            break
        }
    }
    if {$held} {
        $net setDoNotTouch 1
        lappend held_nets [$net getName]
    }
}
puts "[llength $locked] cells locked, $movable to place, [llength $held_nets] nets held"

# Room beside stages 5 to 7
#
# The new cells of a lane go into the free sites inside the box of its kept
# stage 5 to 7 registers. If they fill more than the free area there, they
# spread away from the stage 5 flops that drive both adders.
set room [open $report_dir/eco_room.txt w]
puts $room [format "%-10s %10s %10s %10s %6s" lane box_um2 free_um2 new_um2 fill]
set crowded 0
foreach chain {0 1} {
    foreach lane {0 1 2} {
        set lane u_dpd${chain}_$lane
        set box {}
        set new_area 0.0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match $lane.* $name]} continue
            if {![$inst isPlaced]} {
                set master [$inst getMaster]
                set new_area [expr {$new_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            } elseif {[regexp {\.(ii|iq|qi|qq)_(sum|carry)_5|\.imaginary_level_1|\.sum_[iq]_6|\.port_[iq]} $name]} {
                set bounds [$inst getBBox]
                if {$box eq ""} {
                    set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
                } else {
                    lassign $box x0 y0 x1 y1
                    set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
                        [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
                }
            }
        }
        lassign $box x0 y0 x1 y1
        set used 0.0
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set bounds [$inst getBBox]
            set width [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
            set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
            if {$width > 0 && $height > 0} {
                set used [expr {$used + double($width) * $height}]
            }
        }
        set box_area [expr {double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
        set free [expr {$box_area - $used / ($dbu * $dbu)}]
        set fill [expr {$free > 0 ? $new_area / $free : 99.0}]
        if {$fill > 1.0} {
            incr crowded
        }
        puts $room [format "%-10s %10.1f %10.1f %10.1f %5.0f%%" $lane $box_area $free $new_area [expr {100.0 * $fill}]]
    }
}
close $room
puts [exec cat $report_dir/eco_room.txt]
if {$crowded} {
    puts "WARNING: $crowded lanes have less free area beside stages 5 to 7 than their new cells"
}

# New cells, at the closed flow's placement density, since at 0.7 they
# crowded the sites between routed cells and left the router thousands of M2
# shorts
global_placement -skip_io -density 0.62
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners $report_dir/eco_placed_slack.txt
report_checks -path_delay max -group_path_count 10 -format end
report_stages $report_dir/eco_placed_stages.txt

# Repair at both corners; the new cells and buffers may move, the rest stays
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    puts "design repair stopped: $message"
}
repair_timing -setup -repair_tns 100
# Hold is repaired with 10 ps in hand, half the closed flow's margin, because
# most paths into the changed registers are long. The resizer can refuse a
# path whose loads it may not touch (RSZ-3009), which leaves the rest of the
# round undone, so such a refusal is reported and the slack read after it.
if {[catch {repair_timing -hold -hold_margin 10} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners $report_dir/eco_repaired_slack.txt
report_stages $report_dir/eco_repaired_stages.txt

foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 0
}
write_db $build_dir/eco_place.odb
