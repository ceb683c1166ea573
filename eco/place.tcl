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

# Worst setup slack into each stage of the predistortion lanes; stage 7 is
# timed from the stage 6 registers, since the reset reaches the port
# registers by another path
proc report_stages {file_name} {
    set report [open $file_name w]
    foreach {stage from to} {
        5 {}                  {u_dpd*.*_5*/D u_dpd*.imaginary_level_1*/D}
        6 {}                  u_dpd*.sum_*_6*/D
        7 u_dpd*.sum_*_6*/CLK u_dpd*.port_*/D
    } {
        if {$from eq ""} {
            set path [find_timing_paths -to [get_pins $to] -path_delay max -group_path_count 1]
        } else {
            set path [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max -group_path_count 1]
        }
        puts $report [format "stage %d  worst setup slack %7.1f ps at %s" $stage \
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

# New cells
global_placement -skip_io -density 0.7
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
