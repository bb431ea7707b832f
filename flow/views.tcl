source flow/setup.tcl

# A timing view written with several corners loaded takes the slow corner's clock to output, so
# each corner has a session of its own.
if {[llength $corners] != 1} {
    error "views are written one corner a session, not for $corners"
}
set corner [lindex $corners 0]
read_db $build_dir/7_eco.odb
set view_dir $build_dir/views
file mkdir $view_dir

# PARASITICS
# The platform has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design_top}_$corner.spef
read_spef $view_dir/${design_top}_$corner.spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the ports' driving cell into every arc, so set_driving_cell is
# made a no-op while the main mode's constraints are read.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/fast.sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
check_parasitics

# TIMING MODEL
# The model carries the block's own insertion delay, and no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_dir/${design_top}_$corner.lib
