if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {SS FF}
}
source flow/setup.tcl
read_db $build_dir/2_pdn.odb
read_sdc constraints/$mode.sdc
set_parasitic_estimates
set_dont_use $dont_use_cells

# CLOCK CELLS OF THE RTL
# The gates, scan muxes and joining cell are sized in the RTL for the clock budget and stay as
# they are.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_dont_touch [get_cells -hierarchical {*_scan_mux.ao22 *_scan_mux.select_inverter *.core_join.ao221}]

# PORT BUFFERS AND TIES
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# GLOBAL PLACEMENT
# The only change from release 1.0's placement, whose script holds its density. The synthesized
# cells with one site of padding on each side take 62% of the area left for cells here, against
# 55% in release 1.0, and the target keeps the same ratio to it.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# INPUTS UNDER CASE ANALYSIS
# buffer_ports and repair_design leave test_mode and scan_en alone, because they are constant in
# this mode. Each gets a buffer at the centre of its loads, which sit around the clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {test_mode scan_en} {
    set x 0.0
    set y 0.0
    set loads [[$block findNet $port] getITerms]
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + double($load_x) / $dbu / [llength $loads]}]
        set y [expr {$y + double($load_y) / $dbu / [llength $loads]}]
    }
    insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# New buffers and ties join the supply nets by the rules that the power grid stage stored.
global_connect
write_db $build_dir/3_1_global.odb
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global"} {
    exit
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# SETUP REPAIR
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75

# LEGALIZATION
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/3_place.odb
