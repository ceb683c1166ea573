# Flow settings for txdfe, read by every stage (Yosys and OpenROAD)

set design_top txdfe
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set threads $::env(THREADS)
file mkdir $report_dir

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_names {fakeram7_256x32 fakeram7_64x28 fakeram_256x64}

# LVT comes first because the flops and clock buffers take the first flavour.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

# Liberty of one corner (SS, TT or FF) for every flavour. The SRAMs only have
# a typical view, which serves every corner under a 10% derate.
proc cell_libs {corner} {
    global lib_dir vt_flavours vt_names
    set libs {}
    foreach vt $vt_flavours {
        set flavour [dict get $vt_names $vt]
        # The kit ships a later second copy of one library (SIMPLE RVT FF);
        # the first by date is the one that the sign-off corners read.
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]] 0]
        }
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
    }
    return $libs
}

# Cell choice
#
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap to
# SDFH before placement.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Outline, keep-outs and layers
#
# The outline was fixed at RTL freeze (specification, Floorplan section). The
# floorplan stops if the cells and macros fill more than max_utilization of
# this core, because the placer's density of 0.62 must still leave room for
# the taps, the tree and about six points of repair.
set core_width 180.576
set core_height 118.800
set core_margin 4.32
set max_utilization 0.56
set macro_halo 2.16
set signal_layers M2-M7
set clock_layers M4-M7

# Timing in the OpenROAD stages
set time_corner SS
set flow_sdc constraints/func.sdc
