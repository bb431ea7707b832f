if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) SS
}
source flow/setup.tcl
read_db $build_dir/7_final.odb
set view_dir $build_dir/views
file mkdir $view_dir

# MODE CONSTRAINTS
# Each mode's constraints are written out as read, with the tree built, so that the hand-off SDC
# needs neither the project's Tcl nor its queries.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $view_dir/${design_top}_$mode.sdc

if {$mode eq "fast"} {

    # NETLIST
    # Taps and fillers have no function and stay out of the netlist.
    set physical_only TAPCELL_ASAP7_75t_L
    foreach vt {L R SL} {
        lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    write_verilog -remove_cells $physical_only $build_dir/7_final.v

    # NAME CLASHES
    # A netlist reader refuses an instance that shares its name with a net or port, so no name of
    # the written netlist may be both.
    set file [open $build_dir/7_final.v]
    set nets [dict create]
    set clashes {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?\\?(\S+?)\s*;} $line -> name]} {
            dict set nets $name 1
        } elseif {[regexp {^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(} $line -> name] && [dict exists $nets $name]} {
            lappend clashes $name
        }
    }
    close $file
    if {[llength $clashes]} {
        file delete $build_dir/7_final.v
        error "[llength $clashes] instances share a net's name in 7_final.v: [join [lrange $clashes 0 9] {, }]"
    }
    if {![dict size $nets]} {
        error "no net found in 7_final.v"
    }

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
