set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set design_top gusli_cal
if {[info exists ::env(DESIGN_TOP)]} {
    set design_top $::env(DESIGN_TOP)
}
set build_dir build/flow
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count [expr {min($threads, 8)}]

set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram7_128x64}

# LIBERTY BY CORNER
# The fakeram views are typical only, so one file stands in at every corner. The constraints
# derate those cells by 10%.
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
} elseif {![info exists corners]} {
    set corners {SS TT FF}
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# CELLS KEPT OUT OF REPAIR
# DFFHQx4 has no scan twin, and SDFH and ICG cells enter only by the scan swap and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# PARASITIC ESTIMATES
# Layer values come from the platform's correlation. Clock nets are estimated on M5, where the
# trunk and tree run, in place of the platform's averaged 51 ohm/um. M8 and M9 carry only the
# supply mesh and get the extraction rules' resistance, so that grid analysis can run.
proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# MODE
# The flow times shift with test_mode and scan_en free, because OpenSTA passes no edge through an
# ICG whose enable is held at 1 (the constraints explain it).
set mode fast
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}
set flow_free_test_pins [expr {$mode eq "shift"}]
