# Setup slack of the predistortion stages at SS on the final layout, against
# the 250 ps that the rounding change needs on stages 5 to 7 (DPD_NEEDED
# overrides it: the rounding ECO's own database needs only positive slack)
source flow/settings.tcl
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_sdc constraints/func.sdc
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

set needed [expr {[info exists ::env(DPD_NEEDED)] ? double($::env(DPD_NEEDED)) : 250.0}]
set short 0

# Stage 7 is timed from the stage 6 registers. The reset also reaches the
# port registers, but through none of the logic that the rounding change
# adds, so it is reported apart.
foreach {stage from to} {
    1 {}                  u_dpd*.square_*_1*/D
    5 {}                  u_dpd*.*_5*/D
    6 {}                  u_dpd*.sum_*_6*/D
    7 u_dpd*.sum_*_6*/CLK u_dpd*.port_*/D
    port  {}              u_dpd*.port_*/D
} {
    set pins [get_pins $to]
    if {[llength $pins] == 0} {
        error "no endpoint matches $to"
    }
    if {$from eq ""} {
        set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    } else {
        set path [find_timing_paths -from [get_pins $from] -to $pins -path_delay max -group_path_count 1]
    }
    if {$path eq ""} {
        error "no path to $to"
    }
    set slack [get_property $path slack]
    set verdict ""
    if {$stage in {5 6 7} && $slack < $needed} {
        set verdict "  short of $needed ps"
        incr short
    }
    puts [format "stage %-5s %7.1f ps%s" $stage $slack $verdict]
}
if {$short} {
    error "$short of the stages 5 to 7 have less than $needed ps of setup slack"
}
