if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {SS FF}
}
source flow/setup.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set step [expr {[info exists ::env(FLOW_STEP)] ? $::env(FLOW_STEP) : "repair"}]
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set spef $build_dir/$input.spef

# EXTRACTION
# Extraction rewrites the wires of the database that it reads, so it has a session of its own and
# leaves only the SPEF behind.
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

# CLOCK SINKS ON BRANCH NETS
# The tree builder can leave a register or SRAM clock pin on a branch net that also drives leaf
# buffers across the core, whose long wire gives that pin a slow edge. Each such pin moves to the
# leaf net on that branch whose sinks arrive closest to the pin's own arrival, so that the move
# changes neither the skew nor the pin's paths by more than the spread of that branch's leaves.
proc is_tree_buffer {inst} {
    return [string match clkbuf_* [$inst getName]]
}
proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    return [expr {([regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] && $pin eq "CLK") ||
                  ([string match fakeram* [$master getName]] && $pin eq "clk")}]
}
proc leaf_net {inst} {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
            return NULL
        }
    }
    return $net
}
set branch_sinks {}
foreach net [$block getNets] {
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_tree_buffer [$iterm getInst]]} {
            set leaf [leaf_net [$iterm getInst]]
            if {$leaf ne "NULL"} {
                lappend leaves $leaf
            }
        } elseif {[is_clock_sink $iterm]} {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        if {[llength $leaves]} {
            lappend branch_sinks [list $iterm $net $leaves]
        }
    }
}
puts "eco: [llength $branch_sinks] clock sinks on branch nets"

# TIMING AS SIGNED OFF
# Shift is timed with test_mode and scan_en held, as sign-off does, since the run-time copy of the
# sequential library passes the clock through an open clock gate.
set ::clock_tree_built 1
set flow_free_test_pins 0
read_sdc constraints/$mode.sdc
set_parasitic_estimates
foreach corner $corners {
    read_spef -corner $corner $spef
}
check_parasitics

proc slack_summary {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "eco %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $::mode $label \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    set file [open $::report_dir/6_eco_$::mode.txt a]
    puts $file $line
    close $file
    return [list $setup $hold]
}
file delete $report_dir/6_eco_$mode.txt
lassign [slack_summary extracted] setup_slack hold_slack

# LEAF OF MATCHING LATENCY
proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
        return ""
    }
    return $arrival
}
proc leaf_latency {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_sink $iterm]} {
            set arrival [pin_arrival $iterm]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set branch_moves {}
foreach item $branch_sinks {
    lassign $item iterm net leaves
    set arrival [pin_arrival $iterm]
    set best ""
    foreach leaf $leaves {
        set latency [leaf_latency $leaf]
        if {$latency eq ""} continue
        set difference [expr {$arrival eq "" ? 0.0 : abs($latency - $arrival)}]
        if {$best eq "" || $difference < [lindex $best 0]} {
            set best [list $difference $leaf $latency]
        }
    }
    if {$best eq ""} {
        error "no leaf net with timed sinks below [$net getName] for [[$iterm getInst] getName]"
    }
    lappend branch_moves [list $iterm $net [lindex $best 1]]
    puts [format "eco: %s at %s ps goes to %s, whose sinks arrive at %.1f ps" [[$iterm getInst] getName] \
        [expr {$arrival eq "" ? "untimed" : [format %.1f $arrival]}] \
        [[lindex $best 1] getName] [lindex $best 2]]
}
report_checks -path_delay max -group_path_count 3 -format end > $report_dir/6_eco_${mode}_setup_before.txt
report_checks -path_delay min -group_path_count 3 -format end > $report_dir/6_eco_${mode}_hold_before.txt

# A mode that meets both checks with a few picoseconds to spare passes the database on unchanged.
set margin 3
if {$setup_slack >= $margin && $hold_slack >= $margin && ![llength $branch_moves]} {
    puts "eco: $mode meets timing, database passed on unchanged"
    write_db $build_dir/$output.odb
    write_def $build_dir/$output.def
    exit
}

# REPAIR
# Fillers come out first to free the sites. The router settings are those of the routing stage.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set moved_nets {}
foreach move $branch_moves {
    lassign $move iterm from to
    set inst [$iterm getInst]
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $inst setDoNotTouch $locked
    lappend moved_nets $from $to
    puts "eco: [$inst getName] moved from [$from getName] to [$to getName]"
}
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -setup -hold -setup_margin 8 -hold_margin 8 -repair_tns 100 -max_utilization 80

# LEGALIZATION OF NEW AND RESIZED CELLS
# Untouched cells are locked, so that only the cells of the repair move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, moved or resized cell loses its wires and is routed again.
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net $moved_nets {
    dict set rerouted [$net getName] $net
}
foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] new or changed cells, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_${mode}_congestion.rpt

# ROUTING
# The access points stored by the first route do not know the new cells, so they are found again.
# A pin that still has none stops the router (DRT-1231), and its net is then routed again too.
pin_access
set drc_report $report_dir/6_eco_${mode}_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} break
    # The router names the pin only in its log, which make writes to this file.
    set log [open $build_dir/logs/$output.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $text]
    if {$attempt == 3 || ![llength $pins]} {
        error $message
    }
    lassign [lrange $pins end-2 end] -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    puts "eco: [$net getName] routed again, since $inst_name/$pin_name had no access point"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[check_antennas -report_file $report_dir/6_eco_${mode}_antenna.txt]} {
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
puts "eco: $violations DRC violations after detailed route"

# FILL
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -global_routing
slack_summary "repaired, global-route estimate"
write_db $build_dir/$output.odb
write_def $build_dir/$output.def
