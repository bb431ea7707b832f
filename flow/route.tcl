if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {SS FF}
}
source flow/setup.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_parasitic_estimates
set_dont_use $dont_use_cells

# ROUTING LAYERS
# Signals stay on M1 to M7, since M8 and M9 carry only the supply mesh. M1 serves pin access only.
# Clocks use M4 to M7, where the tree's wire was estimated. The detailed router keeps to these too.
set_routing_layers -signal M2-M7 -clock M4-M7

# LAYER ADJUSTMENTS
# Capacity is held back most on M2 and M3, where the cell pins, the rails' vias and the SRAM pin
# channels crowd the detailed router, and least on M6 and M7, which are nearly free above the
# straps.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# GLOBAL ROUTE
# Overflow stops the flow here, with the congestion report, before hours go into detailed routing.
pin_access
set congestion_report $report_dir/5_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error "global route overflow, see $congestion_report: $message"
}
write_guides $build_dir/5_route.guide

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set summary [open $report_dir/5_global_route_$mode.txt w]
foreach {check delay} {setup max hold min} {
    puts $summary [format "%s WNS %.1f ps, TNS %.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
close $summary
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global_route"} {
    write_db $build_dir/5_1_grt.odb
    exit
}

# REPAIR AT GLOBAL ROUTE
# Setup reads some 30 ps worse on global-route parasitics than on placement estimates. One round of
# repair, legalization and incremental routing of the changed nets takes it back.
global_route -start_incremental
repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -repair_tns 100 -max_utilization 75
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
estimate_parasitics -global_routing
set summary [open $report_dir/5_global_route_${mode}_repaired.txt w]
foreach {check delay} {setup max hold min} {
    puts $summary [format "%s WNS %.1f ps, TNS %.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
close $summary

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check is expected to find nothing. Any
# violation is repaired with jumpers, since the kit has no diode cell.
if {[check_antennas -report_file $report_dir/5_antenna_global.txt]} {
    repair_antennas -jumper_only -iterations 3
    check_placement -verbose
}

# DETAILED ROUTE
set drc_report $report_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -drc_report_iter_step 10 -verbose 1
if {[check_antennas -report_file $report_dir/5_antenna.txt]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -verbose 1
}
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[string match "*violation type:*" $line]} {
            incr violations
        }
    }
    close $file
}
puts "route: $violations DRC violations after detailed route"
write_db $build_dir/5_2_droute.odb

# FILL
# Plain fillers only, so that no decap metal comes near a routed wire. The filler placer matches
# the implant of the neighbouring cells, so each Vt needs its own.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
