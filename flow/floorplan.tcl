# Floorplan of txdfe: outline, macros, pins, taps and power grid
source flow/settings.tcl
set input_netlist $build_dir/1_synth.v
source flow/load.tcl

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
proc on_grid {value grid} {
    return [expr {abs($value / $grid - round($value / $grid)) < 1e-6}]
}

# A macro flipped in y keeps its M4 pins on their tracks only half a track
# off the 2.16 um grid, which is 1.08 um from the core origin.
proc macro_y {y orientation} {
    global grid_y
    set offset [expr {$orientation in {MX R180} ? $grid_y / 2 : 0.0}]
    return [expr {[snap [expr {$y - $offset}] $grid_y] + $offset}]
}

# Outline, fixed at RTL freeze
#
# Macro positions are multiples of 0.432 um in x (sites and M5 tracks) and
# 2.16 um in y (rows and M4 tracks) from the core origin, and the core is
# sized in the same steps.
set grid_x 0.432
set grid_y 2.16
if {![on_grid $core_width $grid_x] || ![on_grid $core_height $grid_y]} {
    error "core $core_width x $core_height um is off the 0.432 x 2.16 um macro grid"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
set outline [open $report_dir/floorplan_outline.txt w]
puts $outline [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $outline [format "core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% used" $core_width $core_height \
    $die_width $die_height [expr {100 * $utilization}]]
close $outline
puts [read [open $report_dir/floorplan_outline.txt]]
if {$utilization > $max_utilization} {
    error [format "cells and macros fill %.1f%% of the frozen core, more than %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro sizes
foreach macro $macro_names {
    set master [[ord::get_db] findMaster $macro]
    set width($macro) [expr {double([$master getWidth]) / $dbu}]
    set height($macro) [expr {double([$master getHeight]) / $dbu}]
}

# Macro plan
#
# Every SRAM has its pins on its west edge. Data flows west to east, stream
# and chain 0 in the north half and 1 in the south, the south a mirror image
# of the north. Each entry is an instance, its lower left corner from the
# core origin and its orientation. Bands and channels are wide enough that
# the rows beside a macro stay longer than 14 um, so that they still get taps.
set pin_channel 19.44
set capture_east_gap 16.416
set dpd_setback 45.36
set dpd_margin 4.32
set macro_plan {}

# Stream buffers: the pair stands flush with the west edge, its pin edges
# facing a channel that also takes the input registers. The ping half goes
# west, the pong half east.
proc macros_under {prefix} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != 2} {
        error "expected two SRAMs under $prefix, found [llength $names]"
    }
    return [lsort $names]
}
lassign [macros_under u_buffer0] ping0 pong0
lassign [macros_under u_buffer1] ping1 pong1
set buffer_height $height(fakeram7_256x32)
set buffer_west 0.0
set buffer_east [snap_up [expr {$buffer_west + $width(fakeram7_256x32) + $pin_channel}] $grid_x]
set buffer_north [macro_y [expr {0.75 * $core_height - $buffer_height / 2}] R0]
set buffer_south [macro_y [expr {$core_height - $buffer_north - $buffer_height}] MX]
lappend macro_plan \
    $ping0 $buffer_west $buffer_north MY \
    $pong0 $buffer_east $buffer_north R0 \
    $ping1 $buffer_west $buffer_south R180 \
    $pong1 $buffer_east $buffer_south MX

# Capture memories: a row across the mid-line, observation nearest the east
# edge, each pair with its pin edges facing a channel.
set capture_width $width(fakeram_256x64)
set capture_pair [snap_up [expr {$capture_width + $pin_channel}] $grid_x]
set capture_step [snap_up $capture_width $grid_x]
set capture_row [expr {2 * $capture_pair + $capture_step + $capture_width}]
set capture_west [expr {$core_width - [snap_up [expr {$capture_east_gap + $capture_row}] $grid_x]}]
set capture_x1 [expr {$capture_west + $capture_pair}]
set capture_x2 [expr {$capture_x1 + $capture_step}]
set capture_x3 [expr {$capture_x2 + $capture_pair}]
set capture_south [macro_y [expr {($core_height - $height(fakeram_256x64)) / 2}] R0]
set mapper_band [expr {$capture_west - $buffer_east - $width(fakeram7_256x32)}]
if {$mapper_band < 2 * $macro_halo + 14} {
    error [format "only %.1f um between the stream buffers and the capture row, too little for tapped rows" $mapper_band]
}
lappend macro_plan \
    u_capture.u_fir_ram0.u_macro $capture_west $capture_south MY \
    u_capture.u_fir_ram1.u_macro $capture_x1 $capture_south R0 \
    u_capture.u_obs_ram0.u_macro $capture_x2 $capture_south MY \
    u_capture.u_obs_ram1.u_macro $capture_x3 $capture_south R0

# DPD tables: a column per chain, set back from the east edge so that the
# gain, multiply and port stages fit between the tables and the pins. Lane 0
# is outermost, in line with its own port bits.
set table_height $height(fakeram7_64x28)
set table_x [snap [expr {$core_width - $dpd_setback - $width(fakeram7_64x28)}] $grid_x]
set table_floor [expr {$capture_south + $height(fakeram_256x64) + $macro_halo + $dpd_margin}]
set table_pitch [expr {($core_height - $dpd_margin - $table_floor) / 3}]
foreach lane {0 1 2} {
    set y [macro_y [expr {$core_height - $dpd_margin - ($lane + 0.5) * $table_pitch - $table_height / 2}] R0]
    lappend macro_plan \
        u_dpd0_$lane.u_table.u_macro $table_x $y R0 \
        u_dpd1_$lane.u_table.u_macro $table_x [macro_y [expr {$core_height - $y - $table_height}] MX] MX
}

foreach {name x y orientation} $macro_plan {
    if {[$block findInst $name] eq "NULL"} {
        error "macro $name is not in the netlist"
    }
    place_macro -macro_name $name -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]] \
        -orientation $orientation
}
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "macro [$inst getName] has no place in the plan"
        }
        $inst setPlacementStatus FIRM
        incr placed
    }
}
puts "Placed $placed macros"

# Taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
#
# Pins of a group are spread evenly along one edge between two offsets from
# the core origin, in the order given.
proc spread_pins {names edge from to} {
    global core_margin die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set offset [expr {$core_margin + $from + ($index + 0.5) * $step}]
        switch $edge {
            west { set location [list 0 $offset]; set layer M4 }
            east { set location [list $die_width $offset]; set layer M4 }
            north { set location [list $offset $die_height]; set layer M5 }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
proc bus {name first last} {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# West: stream 0 in the north half, stream 1 mirrored in the south half
set half [expr {$core_height / 2}]
set stream0 [concat desc0_ready desc0_valid [bus desc0_data 15 0] enc0_ready enc0_valid [bus enc0_data 31 0]]
set stream1 [concat [bus enc1_data 0 31] enc1_valid enc1_ready [bus desc1_data 0 15] desc1_valid desc1_ready]
spread_pins [lreverse $stream0] west [expr {$half + 2}] [expr {$core_height - 2}]
spread_pins $stream1 west 2 [expr {$half - 2}]

# East: chain 0 in the north third, observation in the middle, chain 1 in
# the south third. Each lane's I and Q bytes lie in its own third of the
# chain's third, outermost lane 0.
set third [expr {$core_height / 3}]
set lane_band [expr {$third / 3}]
foreach lane {0 1 2} {
    set north_bits [bus afe_tx_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]
    set south_bits [bus afe_tx_data [expr {48 + 16 * $lane}] [expr {48 + 16 * $lane + 15}]]
    spread_pins $north_bits east [expr {$core_height - ($lane + 1) * $lane_band}] [expr {$core_height - $lane * $lane_band}]
    spread_pins $south_bits east [expr {$lane * $lane_band}] [expr {($lane + 1) * $lane_band}]
}
spread_pins [concat [bus afe_obs_data 0 23] afe_obs_valid afe_tx_valid [bus afe_obs_data 24 47]] east $third [expr {2 * $third}]

# North: scan chains 0 to 7 at the west, the register port and its clock and
# reset west of centre, the core clock at the centre, test controls and scan
# chains 8 to 15 to the east.
set register_pins [concat rst_ctl_n clk_ctl reg_req reg_write reg_ack reg_err [bus reg_addr 15 0] \
    [bus reg_wdata 31 0] [bus reg_rdata 31 0]]
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend scan_east "scan_in\[[expr {$chain + 8}]\]" "scan_out\[[expr {$chain + 8}]\]"
}
spread_pins $scan_west north [expr {0.04 * $core_width}] [expr {0.2 * $core_width}]
spread_pins $register_pins north [expr {0.22 * $core_width}] [expr {0.47 * $core_width}]
spread_pins {clk_core rst_core_n} north [expr {0.49 * $core_width}] [expr {0.51 * $core_width}]
spread_pins {test_mode scan_en} north [expr {0.53 * $core_width}] [expr {0.56 * $core_width}]
spread_pins $scan_east north [expr {0.58 * $core_width}] [expr {0.8 * $core_width}]

foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} {
        error "port [$term getName] has no place in the pin plan"
    }
}

# Power grid
source flow/pdn.tcl

# Density by band
source flow/regions.tcl
report_regions $report_dir/floorplan_regions.txt

write_db $build_dir/2_floorplan.odb
