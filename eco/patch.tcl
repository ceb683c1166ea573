# Rounding ECO, step 1: the functional patch on the signed-off database
#
# No tool computes a functional patch, so the changed RTL is synthesized with
# the frozen settings and the registers whose next state differs, or which are
# new, are taken from the equivalence run of the two syntheses
# (build/eco/equiv/registers.txt). Only their fan-in cones are copied from the
# changed netlist into the signed-off database. A cone starts at the D pin of
# such a register and stops at any register or SRAM output and at the lane's
# edge. Registers keep their names in both netlists, which ties the cones to
# the database. Cells left without loads are swept. Fillers are taken out here
# and put back at the end.
source flow/settings.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
set start_dir $::env(START_DIR)

set lanes {}
foreach chain {0 1} {
    foreach lane {0 1 2} {
        lappend lanes u_dpd${chain}_$lane
    }
}

# Changed and new registers
set changed [dict create]
set input [open $build_dir/equiv/registers.txt]
while {[gets $input line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {[llength $line] != 3} {
        error "registers.txt: cannot read '$line'"
    }
    lassign $line group status name
    if {$status ni {equal unproven new removed}} {
        error "registers.txt: unknown status in '$line'"
    }
    if {$status ni {unproven new}} continue
    if {$group ni $lanes} {
        error "$name outside the predistortion lanes changes ($status), which the patch does not cover"
    }
    dict set changed $name [list $group $status]
}
close $input
proc changed_register {name} {
    global changed
    set name [string map {\\ {}} $name]
    if {[dict exists $changed $name]} {
        return [lindex [dict get $changed $name] 0]
    }
    return ""
}

# Register group, for the counts
proc register_group {name status} {
    set name [string map {\\ {}} $name]
    if {[regexp {\.port_[iq]} $name]} {
        return port
    }
    if {[regexp {_6\[} $name]} {
        return "stage 6 $status"
    }
    return "stage 5 $status"
}

# Cones in the changed netlist
foreach lib [concat [cell_libs $time_corner] $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design_top
set synth_block [ord::get_db_block]

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

# For each lane: its registers (name, master, pins and nets), the cone cells
# (name, master, pins and nets) and, for each net that enters a cone, the
# register or SRAM pin that drives it.
set registers [dict create]
set cells [dict create]
set sources [dict create]
set cell_group [dict create]
set found 0
foreach inst [$synth_block getInsts] {
    set lane [changed_register [$inst getName]]
    if {$lane eq ""} continue
    if {![is_register $inst]} {
        error "[$inst getName] is listed as a register but is not one in the changed netlist"
    }
    incr found
    set group [register_group [$inst getName] [lindex [dict get $changed [string map {\\ {}} [$inst getName]]] 1]]
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
            lappend pins [[$term getMTerm] getName] [[$term getNet] getName]
        }
    }
    dict set registers $lane [$inst getName] [list [[$inst getMaster] getName] $pins $group]
    set queue [list [[$inst findITerm D] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} {
                dict set sources $lane [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
                continue
            }
            error "net [$net getName] in the cone of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        if {[is_register $cell] || ![string match $lane.* [$cell getName]]} {
            dict set sources $lane [$net getName] [list pin [$cell getName] [[$driver getMTerm] getName]]
            continue
        }
        if {[dict exists $cells $lane [$cell getName]]} continue
        set pins {}
        foreach term [$cell getITerms] {
            if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
            lappend pins [[$term getMTerm] getName] [[$term getNet] getName]
            if {[$term isInputSignal]} {
                lappend queue [$term getNet]
            }
        }
        dict set cells $lane [$cell getName] [list [[$cell getMaster] getName] $pins]
        dict set cell_group $lane [$cell getName] $group
    }
}
if {$found != [dict size $changed]} {
    error "[dict size $changed] changed registers listed, $found of them in the changed netlist"
}
foreach lane $lanes {
    if {![dict exists $registers $lane]} {
        error "$lane has no changed register"
    }
    puts [format "%s: %d changed or new registers, %d cone cells, %d nets into the cones" $lane \
        [dict size [dict get $registers $lane]] [dict size [dict get $cells $lane]] [dict size [dict get $sources $lane]]]
}

# The signed-off database
set db [odb::dbDatabase_create]
odb::read_db $db $start_dir/6_final.odb
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set removed_fill 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "Removed $removed_fill fillers"

# New names for the copied cells and nets, in the lane's own name space
proc eco_name {lane name} {
    regsub "^[string map {. \\.} $lane]\\." $name "" local
    regsub -all {[\\\[\]$]} $local "" local
    regsub -all {[^A-Za-z0-9_]} $local "_" local
    return "$lane.eco[string trimleft $local _]"
}

# The lane's nets: a cone's internal net is created once, a net that enters
# it is the database's net on the same register or SRAM pin.
# A net from outside the lane (the core reset) is taken from the leaf of its
# buffer tree that already feeds the lane's old port cones, so the new loads
# add no buffer level to the reset path. Without such a leaf the nearest one
# with loads in the lane is used.
proc old_port_cone {lane} {
    global block changed
    set cone [dict create]
    set queue {}
    dict for {name entry} $changed {
        if {[lindex $entry 0] ne $lane || [lindex $entry 1] ne "unproven"} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} continue
        lappend queue [[$inst findITerm D] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$cell getName]]} continue
        dict set cone [$cell getName] 1
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend queue [$term getNet]
            }
        }
    }
    return $cone
}

proc lane_tap {lane root} {
    global block
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $lane.port_* [$inst getName]]} {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
            incr count
        }
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]

    set tree {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend tree $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }

    global old_cones
    set cone [dict get $old_cones $lane]
    foreach rule {cone lane} {
        set best ""
        set nearest ""
        foreach net $tree {
            set used 0
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set name [[$term getInst] getName]
                if {($rule eq "cone" && [dict exists $cone $name]) || ($rule eq "lane" && [string match $lane.* $name])} {
                    set used 1
                    break
                }
            }
            if {!$used} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set distance 0
            } else {
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            }
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set best $net
            }
        }
        if {$best ne ""} {
            puts [format "%s takes %s from %s, the leaf that feeds its old %s, %.1f um from its port registers" \
                $lane [$root getName] [$best getName] [expr {$rule eq "cone" ? "port cones" : "cells"}] [expr {$nearest / 1000.0}]]
            return $best
        }
    }
    error "no leaf of [$root getName] reaches $lane"
}

proc lane_net {lane name} {
    global block sources net_map outside_nets
    if {[dict exists $net_map $name]} {
        return [dict get $net_map $name]
    }
    if {[dict exists $sources $lane $name]} {
        set source [dict get $sources $lane $name]
        if {[lindex $source 0] eq "port"} {
            set net [[$block findBTerm [lindex $source 1]] getNet]
        } else {
            lassign $source kind inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "$inst_name, which drives $name in $lane, is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [eco_name $lane $name]]
                [$inst findITerm $pin] connect $net
            } elseif {![string match $lane.* $inst_name]} {
                set net [lane_tap $lane $net]
                dict set outside_nets $lane [$net getName] 1
            }
        }
    } else {
        set net [odb::dbNet_create $block [eco_name $lane $name]]
    }
    dict set net_map $name $net
    return $net
}

# Scan: a new flop joins its lane's chain just ahead of the old flop with the
# nearest bit of the same register, and takes that flop's clock and scan
# enable nets. The chain reports are rewritten.
proc read_scan_order {file_name} {
    set order [dict create]
    set input [open $file_name]
    while {[gets $input line] >= 0} {
        set fields [split $line " "]
        dict lappend order [lindex $fields 0] [join [lrange $fields 1 end] " "]
    }
    close $input
    return $order
}
set scan_order [read_scan_order $start_dir/reports/scan_order.txt]
proc chain_of {name} {
    global scan_order
    dict for {chain names} $scan_order {
        set index [lsearch -exact $names $name]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    error "$name is on no scan chain"
}

# Nearest bit of the same register that the database holds, below or above;
# a new bit 12 of a stage 6 sum has only bits above it
proc neighbour {name} {
    global block
    if {![regexp {^(.*)\\\[([0-9]+)\\\](.*)$} $name -> base bit tail]} {
        error "$name is not a bit of a register"
    }
    for {set step 1} {$step < 64} {incr step} {
        foreach other [list [expr {$bit - $step}] [expr {$bit + $step}]] {
            if {$other < 0} continue
            set inst [$block findInst "$base\\\[$other\\\]$tail"]
            if {$inst ne "NULL"} {
                return $inst
            }
        }
    }
    error "no other bit of $name in the database"
}

# Old port cones, read before any register is rewired
set old_cones [dict create]
foreach lane $lanes {
    dict set old_cones $lane [old_port_cone $lane]
}

set changes [open $report_dir/eco_patch.txt w]
set net_map [dict create]
set outside_nets [dict create]
set new_cells [dict create]
set added_registers {}
set rewired 0
set copied 0
foreach lane $lanes {
    set net_map [dict create]

    # A register that the database holds keeps its output nets, which may
    # also feed logic outside the cones.
    dict for {name entry} [dict get $registers $lane] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach {pin net_name} [lindex $entry 1] {
            if {[[$inst findITerm $pin] isOutputSignal] && [[$inst findITerm $pin] getNet] ne "NULL"} {
                dict set net_map $net_name [[$inst findITerm $pin] getNet]
            }
        }
    }

    # Registers
    set new_flops {}
    dict for {name entry} [dict get $registers $lane] {
        lassign $entry master pins
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            regexp {^([A-Za-z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour
            set twin [$db findMaster [dict get $twins $kind]_$flavour]
            set old [neighbour $name]
            set inst [odb::dbInst_create $block $twin $name]
            dict set new_cells $lane $name 1
            [$inst findITerm CLK] connect [[$old findITerm CLK] getNet]
            [$inst findITerm SE] connect [[$old findITerm SE] getNet]
            lappend new_flops $name [$old getName]
            lappend added_registers $name
            puts $changes "added register $name ([$twin getName]) beside [$old getName]"
        }
        foreach {pin net_name} $pins {
            if {$pin eq "CLK"} continue
            set term [$inst findITerm $pin]
            set net [lane_net $lane $net_name]
            if {[$term getNet] ne $net} {
                $term disconnect
                $term connect $net
            }
        }
        incr rewired
    }

    # Cone cells
    dict for {name entry} [dict get $cells $lane] {
        lassign $entry master pins
        set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $lane $name]]
        dict set new_cells $lane [$inst getName] 1
        foreach {pin net_name} $pins {
            [$inst findITerm $pin] connect [lane_net $lane $net_name]
        }
        incr copied
    }

    # Scan links of the new flops
    foreach {name old_name} $new_flops {
        lassign [chain_of $old_name] chain index
        set old [$block findInst $old_name]
        set new [$block findInst $name]
        set link [[$old findITerm SI] getNet]
        [$old findITerm SI] disconnect
        [$new findITerm SI] connect $link
        [$old findITerm SI] connect [[$new findITerm QN] getNet]
        dict set scan_order $chain [linsert [dict get $scan_order $chain] $index $name]
    }
}

# Sweep
#
# Every cell whose outputs drive nothing is dead, and taking it out can leave
# its drivers dead in turn. Clock cells, taps and SRAMs are left alone.
proc drives_nothing {inst} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
proc on_clock {inst} {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match clk* [$inst getName]]
}
set swept 0
set swept_cells {}
set candidates {}
foreach inst [$block getInsts] {
    lappend candidates [$inst getName]
}
while {[llength $candidates]} {
    set next {}
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        if {[on_clock $inst] || ![drives_nothing $inst]} continue
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        puts $changes "removed $name ([$master getName])"
        lappend swept_cells $name
        odb::dbInst_destroy $inst
        incr swept
        foreach net $inputs {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend next [[$driver getInst] getName]
            }
        }
    }
    set candidates [lsort -unique $next]
}
set empty 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty
    }
}
close $changes
puts "Rewired $rewired registers, added [llength $added_registers] of them, copied $copied cone cells, swept $swept dead cells and $empty empty nets"

# Counts by lane and register group
set counts [dict create]
dict for {lane entries} $registers {
    dict for {name entry} $entries {
        set group [lindex $entry 2]
        if {[lsearch -exact $added_registers $name] >= 0} {
            dict incr counts "$lane {$group} registers"
        }
    }
    dict for {name group} [dict get $cell_group $lane] {
        dict incr counts "$lane {$group} cells"
    }
}
foreach name $swept_cells {
    set lane top
    regexp {^(u_dpd[01]_[0-2])\.} $name -> lane
    dict incr counts "$lane swept cells"
}
set report [open $report_dir/eco_patch_counts.txt w]
puts $report [format "%-10s %-18s %-10s %6s" lane group kind count]
foreach key [lsort -dictionary [dict keys $counts]] {
    lassign $key lane group kind
    puts $report [format "%-10s %-18s %-10s %6d" $lane $group $kind [dict get $counts $key]]
}
puts $report [format "%-10s %-18s %-10s %6d" all all added [expr {[llength $added_registers] + $copied}]]
puts $report [format "%-10s %-18s %-10s %6d" all all removed $swept]
close $report
puts [exec cat $report_dir/eco_patch_counts.txt]

# The frozen table of the ECO's sign-off names the registers that gain new
# bits, which join the clock tree, and each swept cell. Its patterns may hold
# only '*', so a register's bits are matched by its name and a '*'.
set list [open $report_dir/frozen_except.toml w]
puts $list "# Cells of the rounding change in the six predistortion lanes, for the \[frozen\]"
puts $list "# table of signoff/txdfe_eco.toml. Written by eco/patch.tcl and copied here by"
puts $list "# make eco-except; make eco-signoff fails if the two differ."
puts $list "\[frozen\]"
puts $list "except = \["
set patterns {}
foreach name $added_registers {
    regexp {^([^\\\[]*)} $name -> base
    dict set patterns "$base*" 1
}
foreach pattern [lsort -dictionary [dict keys $patterns]] {
    puts $list "    \"$pattern\","
}
foreach name [lsort -dictionary $swept_cells] {
    puts $list "    \"[string map {\\ {}} $name]\","
}
puts $list "\]"
close $list

# Chain reports for the scan simulation of the changed netlist
set report [open $report_dir/scan_order.txt w]
dict for {chain names} $scan_order {
    foreach name $names {
        puts $report "$chain $name"
    }
}
close $report
set input [open $start_dir/reports/scan_chains.txt]
set header [gets $input]
close $input
set report [open $report_dir/scan_chains.txt w]
puts $report $header
dict for {chain names} $scan_order {
    set length [llength $names]
    puts $report [format "%-5d %-8s %6d  %-9s  %-40s  %s" $chain \
        [expr {$chain == [dict size $scan_order] - 1 ? "clk_ctl" : "clk_core"}] $length \
        [expr {$length % 2 ? "yes" : "no"}] [lindex $names 0] [lindex $names end]]
}
close $report

odb::write_db $db $build_dir/eco_patch.odb
