if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) SS
}
source flow/setup.tcl
set stage place
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
set stage_db [dict get {global 3_1_global place 3_place} $stage]
read_db $build_dir/$stage_db.odb
read_sdc constraints/$mode.sdc
set_parasitic_estimates
estimate_parasitics -placement
set name [string tolower "${stage}_${mode}_[join $corners _]"]

# CONSTRAINT CHECKS
check_setup -verbose > $report_dir/${name}_check_setup.txt

# SLACK
set summary [open $report_dir/${name}_summary.txt w]
puts $summary "stage $stage, mode $mode, corners $corners"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
puts $summary "violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"

# AREA AND CELLS
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area 0.0
set cells 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
    }
}
puts $summary [format "utilization %.1f%% of %.1f um2 core, %d cells without taps and macros" \
    [expr {100 * $area / $core_area}] $core_area $cells]
dict for {vt count} $vt_count {
    puts $summary [format "  %-3s %6d  %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $summary

# PATHS
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${name}_setup_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${name}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${name}_hold_paths.txt
report_check_types -max_slew -max_capacitance -clock_gating_setup -clock_gating_hold \
    -max_delay -violators > $report_dir/${name}_violators.txt

# CROSSINGS
# Every path between two clocks must be bounded by an exception. One timed by clock edges is listed.
set crossing [open $report_dir/${name}_crossings.txt w]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from eq $to} continue
        foreach path_end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 20] {
            if {![$path_end is_path_delay]} {
                puts $crossing [format "%s -> %s: %s %.1f" [get_name $from] [get_name $to] \
                    [get_full_name [$path_end pin]] [$path_end slack]]
            }
        }
    }
}
close $crossing
