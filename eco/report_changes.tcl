# Cells and routes changed by the ECO, which must leave every cell outside the lanes in place

set start_path $::env(START_DB)
set eco_path $::env(ECO_DB)
set report_path $::env(CHANGE_REPORT)

set lanes {}
foreach chain {0 1} {
    foreach lane {0 1 2} {
        lappend lanes u_dpd${chain}_$lane
    }
}
set regions [concat $lanes outside]

proc read_block {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no block"
    }
    return [$chip getBlock]
}

# Fill, taps and endcaps connect to no signal, and the ECO takes the fill out
# and puts it back under new names, so they are left out.
proc physical_only {master} {
    set type [$master getType]
    return [expr {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]}]
}

# Region of a name: its lane, "outside" for any other hierarchy, or empty for
# a top-level cell (repair, port and scan buffers, clock tree, glue logic)
proc name_region {name} {
    if {[regexp {^(u_dpd[01]_[0-2])\.} $name -> lane]} {
        return $lane
    }
    if {[string first . $name] >= 0} {
        return outside
    }
    return ""
}

# A top-level cell belongs to a lane when every hierarchical cell that it
# reaches, directly or through other top-level cells, is in that lane. Ports,
# supplies and scan pins (SI, SE) do not count, because the chains run from
# lane to lane. The walk stops at the first cell of a second region, which
# keeps it short on clock nets.
proc region_of {inst} {
    set region [name_region [$inst getName]]
    if {$region ne ""} {
        return $region
    }
    set found ""
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach term [$cell getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getName] in {SI SE}} continue
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set region [name_region $name]
                if {$region eq ""} {
                    lappend queue $neighbour
                } elseif {$region eq "outside" || ($found ne "" && $region ne $found)} {
                    return outside
                } else {
                    set found $region
                }
            }
        }
    }
    if {$found eq ""} {
        return outside
    }
    return $found
}

# Name, master, location, orientation and placement of every cell
proc read_instances {block} {
    set instances [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        dict set instances [$inst getName] [list $inst [$master getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst isPlaced]]
    }
    return $instances
}

# Route signature of a net: the sorted list of its segments, vias and patches,
# each with the non-default rule of its path, reduced to a count and a CRC. It
# does not depend on the order in which the router wrote the shapes. The rule
# counts because a clock net can be written again with the same shapes and its
# pin stubs moved from the default rule to the tree's.
set decoder [odb::dbWireDecoder]
set opcodes [dict create]
foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$opcode] $opcode
}
array set layer_names {}
proc layer_name {layer} {
    global layer_names
    if {![info exists layer_names($layer)]} {
        set layer_names($layer) [$layer getName]
    }
    return $layer_names($layer)
}

proc route_signature {wire} {
    global decoder opcodes
    if {$wire eq "NULL"} {
        return none
    }
    set shapes {}
    set layer ""
    set rule default
    set last ""
    $decoder begin $wire
    while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
        switch -- $opcode {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [layer_name [$decoder getLayer]]
                set rule default
                set last ""
            }
            RULE {
                set rule [[[$decoder getRule] getNonDefaultRule] getName]
            }
            POINT - POINT_EXT {
                set point [$decoder getPoint]
                if {[llength $point] > 2} {
                    lappend shapes "extension $layer $rule $point"
                    set point [lrange $point 0 1]
                }
                if {$last ne "" && $point ne $last} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    if {$x1 < $x0 || ($x1 == $x0 && $y1 < $y0)} {
                        lappend shapes "$layer $rule $x1 $y1 $x0 $y0"
                    } else {
                        lappend shapes "$layer $rule $x0 $y0 $x1 $y1"
                    }
                }
                set last $point
            }
            VIA {
                lappend shapes "via [[$decoder getVia] getName] $last"
                set layer [layer_name [$decoder getLayer]]
            }
            TECH_VIA {
                lappend shapes "via [[$decoder getTechVia] getName] $last"
                set layer [layer_name [$decoder getLayer]]
            }
            RECT {
                # The decoder's patch offsets are not reachable from Tcl, so
                # they are read from the four wire entries of the opcode.
                set index [$decoder getJunctionId]
                set offsets {}
                for {set k 0} {$k < 4} {incr k} {
                    lappend offsets [$wire getData [expr {$index + $k}]]
                }
                lappend shapes "patch $layer $last $offsets"
            }
        }
    }
    set shapes [lsort $shapes]
    return "[llength $shapes] [zlib crc32 [join $shapes \n]]"
}

proc read_routes {block} {
    set routes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set routes [$net getName] [route_signature [$net getWire]]
    }
    return $routes
}

proc micron {dbu} {
    global dbu_per_micron
    return [format %.3f [expr {double($dbu) / $dbu_per_micron}]]
}

proc place_text {x y orient placed} {
    if {!$placed} {
        return unplaced
    }
    return "[micron $x] [micron $y] $orient"
}

# Both databases
set started [clock milliseconds]
set start_block [read_block $start_path]
set eco_block [read_block $eco_path]
set dbu_per_micron [$start_block getDbUnitsPerMicron]
if {[$eco_block getDbUnitsPerMicron] != $dbu_per_micron} {
    error "the databases differ in units per micron"
}
set start_instances [read_instances $start_block]
set eco_instances [read_instances $eco_block]
set start_routes [read_routes $start_block]
set eco_routes [read_routes $eco_block]

# Every lane must be found by name, or the regions mean nothing.
foreach lane $lanes {
    if {[llength [dict keys $start_instances $lane.*]] == 0} {
        error "no cell of $lane in $start_path"
    }
}

# Compare cells
foreach region $regions {
    foreach kind {added removed resized moved} {
        set count($region,$kind) 0
    }
}
set added {}
set removed {}
set resized {}
set moved {}
set violations {}
dict for {name start} $start_instances {
    lassign $start inst master x y orient placed
    if {![dict exists $eco_instances $name]} {
        set region [region_of $inst]
        incr count($region,removed)
        lappend removed [list $region $name $master [place_text $x $y $orient $placed]]
        if {$region eq "outside"} {
            lappend violations [list removed $name]
        }
        continue
    }
    lassign [dict get $eco_instances $name] eco_inst eco_master eco_x eco_y eco_orient eco_placed
    if {$eco_master eq $master && $eco_x == $x && $eco_y == $y && $eco_orient eq $orient &&
        $eco_placed == $placed} continue
    set region [region_of $inst]
    if {$eco_master ne $master} {
        incr count($region,resized)
        lappend resized [list $region $name $master $eco_master]
    }
    if {$eco_x != $x || $eco_y != $y || $eco_orient ne $orient || $eco_placed != $placed} {
        incr count($region,moved)
        lappend moved [list $region $name $eco_master [place_text $x $y $orient $placed] -> \
            [place_text $eco_x $eco_y $eco_orient $eco_placed]]
        if {$region eq "outside"} {
            lappend violations [list moved $name]
        }
    }
}
dict for {name eco} $eco_instances {
    if {[dict exists $start_instances $name]} continue
    lassign $eco inst master x y orient placed
    set region [region_of $inst]
    incr count($region,added)
    lappend added [list $region $name $master [place_text $x $y $orient $placed]]
}

# Compare routes
set nets_added 0
set nets_removed 0
set nets_rerouted 0
dict for {name signature} $start_routes {
    if {![dict exists $eco_routes $name]} {
        incr nets_removed
    } elseif {[dict get $eco_routes $name] ne $signature} {
        incr nets_rerouted
    }
}
dict for {name signature} $eco_routes {
    if {![dict exists $start_routes $name]} {
        incr nets_added
    }
}

# Summary
set summary {}
lappend summary "Start database  $start_path" "ECO database    $eco_path" ""
lappend summary "Cells, fill and taps left out"
lappend summary [format "%-10s %8s %8s %8s %8s" region added removed resized moved]
foreach kind {added removed resized moved} {
    set total($kind) 0
}
foreach region $regions {
    set row [format %-10s $region]
    foreach kind {added removed resized moved} {
        append row [format " %8d" $count($region,$kind)]
        incr total($kind) $count($region,$kind)
    }
    lappend summary $row
}
lappend summary [format "%-10s %8d %8d %8d %8d" total $total(added) $total(removed) $total(resized) $total(moved)]
lappend summary "" "Nets other than supplies"
lappend summary "nets_added $nets_added" "nets_removed $nets_removed" "nets_rerouted $nets_rerouted"

set violation_count [llength $violations]
if {$violation_count == 0} {
    set verdict "ECO CHANGES PASS"
} else {
    set verdict "ECO CHANGES FAIL: $violation_count start cells outside the lanes moved or removed"
}

# Report
proc write_list {report title entries} {
    puts $report "\n$title"
    if {[llength $entries] == 0} {
        puts $report none
    }
    foreach entry [lsort -index 0 [lsort -dictionary -index 1 $entries]] {
        puts $report [join $entry " "]
    }
}
set report [open $report_path w]
puts $report [join $summary \n]
write_list $report "Added cells (region, name, master, x and y in um, orientation)" $added
write_list $report "Removed cells (region, name, master, x and y in um, orientation)" $removed
write_list $report "Resized cells (region, name, start master, ECO master)" $resized
write_list $report "Moved cells (region, name, master, start place, ECO place)" $moved
write_list $report "Start cells outside the lanes that were moved or removed" $violations
puts $report "\n$verdict"
close $report

puts [join $summary \n]
foreach entry [lrange [lsort -dictionary -index 1 $violations] 0 19] {
    puts [join $entry " "]
}
puts "Compared in [expr {([clock milliseconds] - $started) / 1000.0}] s, full lists in $report_path"
puts $verdict
if {$violation_count} {
    exit 1
}
