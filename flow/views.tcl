source flow/setup.tcl

# A timing view written with several corners loaded takes the slow corner's clock to output, so
# each corner and mode has a session of its own.
if {[llength $corners] != 1} {
    error "views are written one corner a session, not for $corners"
}
set corner [lindex $corners 0]
if {$mode ni {fast mon}} {
    error "timing views are written for fast and mon, not for $mode"
}
read_db $build_dir/7_final.odb
set view_dir $build_dir/views
file mkdir $view_dir

# PARASITICS
# The parasitics do not depend on the mode, so the fast session extracts and writes the corner's
# SPEF and the mon session reads that file. The platform has one set of extraction rules, used at
# every corner.
set spef $view_dir/${design_top}_$corner.spef
if {$mode eq "fast"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
} elseif {![file isfile $spef]} {
    error "parasitics $spef not found, the fast session of $corner writes them"
} elseif {[file mtime $spef] < [file mtime $build_dir/7_final.odb]} {
    error "parasitics $spef are older than 7_final.odb"
}
read_spef $spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the ports' driving cell into every arc, so set_driving_cell is
# made a no-op while the mode's constraints are read.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
check_parasitics

# TIMING MODEL
# The model carries the block's own insertion delay, and no source latency.
set_clock_latency -source 0 [all_clocks]
set model ${design_top}_${mode}_$corner
write_timing_model -library_name $model -cell_name $design_top $view_dir/$model.lib
