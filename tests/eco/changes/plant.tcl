# Copy of the start database with planted changes for eco/report_changes.tcl
set db [odb::dbDatabase_create]
odb::read_db $db $::env(START_DB)
set block [[$db getChip] getBlock]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set planted [open $::env(PLANTED_LIST) w]

proc find_cell {pattern {master_pattern *}} {
    global block
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no cell matches $pattern"
}

proc shift {inst sites} {
    global site_width
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $site_width}] $y
}

# Region by name, with top-level cells left empty
proc name_region {name} {
    if {[regexp {^(u_dpd[01]_[0-2])\.} $name -> lane]} {
        return $lane
    }
    return [expr {[string first . $name] >= 0 ? "outside" : ""}]
}

# Hold buffer whose every neighbour but scan pins is in one lane
proc lane_buffer {} {
    global block
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set regions {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SI SE}} continue
                lappend regions [name_region [[$other getInst] getName]]
            }
        }
        set regions [lsort -unique $regions]
        if {[llength $regions] == 1 && [string match u_dpd* $regions]} {
            return [list $inst $regions]
        }
    }
    error "no hold buffer inside one lane"
}

# The one fault: a filter cell three sites to the right
set inst [find_cell {^u_fir0\._[0-9]+_$}]
shift $inst 3
puts $planted "moved outside [$inst getName]"

# Allowed changes: a lane's hold buffer moved, a lane cell removed and a
# mapper inverter resized
lassign [lane_buffer] inst lane
shift $inst -2
puts $planted "moved $lane [$inst getName]"

set inst [find_cell {^u_dpd1_2\._[0-9]+_$}]
puts $planted "removed u_dpd1_2 [$inst getName]"
odb::dbInst_destroy $inst

set inst [find_cell {^u_mapper1\._[0-9]+_$} INVx1_*]
regsub INVx1 [[$inst getMaster] getName] INVx2 bigger
$inst swapMaster [$db findMaster $bigger]
puts $planted "resized outside [$inst getName]"

# One route taken off
set routed {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend routed $net
    }
}
set net [lindex $routed 0]
odb::dbWire_destroy [$net getWire]
puts $planted "rerouted [$net getName]"

# A route written again with its paths in the opposite order, which is the
# same wiring and must not count
proc route_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            lappend paths [list [list newPath [$decoder getLayer] [$decoder getWireType]]]
            continue
        }
        if {$opcode == $::odb::dbWireDecoder_RULE} {
            lset paths end 0 end+1 [$decoder getRule]
            continue
        }
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            set step [list addPoint {*}[$decoder getPoint]]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set step [list addTechVia [$decoder getTechVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set step [list addVia [$decoder getVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            set step addRect
            for {set k 0} {$k < 4} {incr k} {
                lappend step [$wire getData [expr {$index + $k}]]
            }
        } else {
            return {}
        }
        lset paths end end+1 $step
    }
    return $paths
}
foreach net [lrange $routed 1 end] {
    set paths [route_paths [$net getWire]]
    if {[llength $paths] > 1} break
}
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
foreach path [lreverse $paths] {
    foreach step $path {
        $encoder {*}$step
    }
}
$encoder end
puts $planted "reordered [$net getName]"
set reordered $net

# A clock route with the same shapes, one path of which drops the tree's
# non-default rule, which the router does to pin stubs; it must count
set rule_net ""
foreach net [$block getNets] {
    if {$net eq $reordered || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set paths [route_paths [$net getWire]]
    for {set index 0} {$index < [llength $paths]} {incr index} {
        if {[llength [lindex $paths $index 0]] == 4} {
            set rule_net $net
            break
        }
    }
    if {$rule_net ne ""} break
}
if {$rule_net eq ""} {
    error "no clock route with a non-default rule"
}
lset paths $index 0 [lrange [lindex $paths $index 0] 0 2]
$encoder begin [$rule_net getWire]
foreach path $paths {
    foreach step $path {
        $encoder {*}$step
    }
}
$encoder end
puts $planted "rerouted [$rule_net getName]"

close $planted
odb::write_db $db $::env(PLANTED_DB)
