if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {SS FF}
}
source flow/setup.tcl

# The clock stage repairs the main mode. Each other mode repairs the result of the one before.
set stages {mon {4_1_cts 4_2_cts} shift {4_2_cts 4_cts}}
if {![dict exists $stages $mode]} {
    error "no clock-stage repair for mode $mode"
}
lassign [dict get $stages $mode] input output
read_db $build_dir/$input.odb

# Shift is repaired first with the test pins free, which also times the capture paths that
# scan_en opens.
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set flow_free_test_pins 1
}
read_sdc constraints/$mode.sdc
set_parasitic_estimates
set_dont_use $dont_use_cells

# TIMING REPAIR
estimate_parasitics -placement
# The kit's delay cells, barred from synthesis and repair by *xp*, serve hold here: the capture
# inputs need about the clk_cap insertion as data delay.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -max_utilization 75

# SHIFT AS SIGNED OFF
# With the test pins free, every scan mux also passes its functional clock, and the scan domains
# get latencies that no shift cycle has. Held at test_mode = 1 and scan_en = 1, as in sign-off, the
# scan ports and chain links see their real clock arrival, so hold is repaired again on that view.
if {$mode eq "shift"} {
    set flow_free_test_pins 0
    read_sdc constraints/$mode.sdc
    estimate_parasitics -placement
    repair_timing -setup -hold -setup_margin 10 -hold_margin 15 -repair_tns 100 -max_utilization 75
    puts [format "cts_repair: shift as signed off, setup WNS %.1f ps, hold WNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/$output.odb
