# Setup slack of predistortion stages 5 to 7 at SS on the ECO's final layout,
# with the registers that the patch added reported apart from the kept ones
source flow/settings.tcl
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_sdc constraints/func.sdc
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# Registers that the patch added
set added [dict create]
set input [open $build_dir/equiv/registers.txt]
while {[gets $input line] >= 0} {
    if {[llength $line] == 3 && [lindex $line 1] eq "new"} {
        dict set added [lindex $line 2] 1
    }
}
close $input
if {[dict size $added] == 0} {
    error "no new register in $build_dir/equiv/registers.txt"
}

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

set report [open $build_dir/reports/dpd_slack.txt w]
set short 0
lassign [split_pins {u_dpd*.*_5*/D u_dpd*.imaginary_level_1*/D}] stage5_kept stage5_new
lassign [split_pins u_dpd*.sum_*_6*/D] stage6_kept stage6_new
set stage6_clocks [get_pins u_dpd*.sum_*_6*/CLK]
foreach {stage from to} [list \
    "5 kept" {} $stage5_kept \
    "5 new" {} $stage5_new \
    "6 kept" {} $stage6_kept \
    "6 new" {} $stage6_new \
    7 $stage6_clocks [get_pins u_dpd*.port_*/D] \
    port {} [get_pins u_dpd*.port_*/D]] {
    if {[llength $to] == 0} {
        error "stage $stage has no endpoint"
    }
    if {$from eq ""} {
        set path [find_timing_paths -to $to -path_delay max -group_path_count 1]
    } else {
        set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    }
    if {$path eq ""} {
        error "no path to stage $stage"
    }
    set slack [get_property $path slack]
    set verdict ""
    if {$stage ne "port" && $slack <= 0} {
        set verdict "  negative"
        incr short
    }
    set line [format "stage %-7s %4d endpoints  %7.1f ps at %s%s" $stage [llength $to] $slack \
        [get_full_name [get_property $path endpoint]] $verdict]
    puts $line
    puts $report $line
}
close $report
if {$short} {
    error "$short of the stages 5 to 7 have no setup slack"
}
