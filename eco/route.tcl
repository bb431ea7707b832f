set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
read_db $build_dir/e2_place.odb
set block [ord::get_db_block]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# INCREMENTAL ROUTING
# The router settings are those of the routing stage. Every net on a new cell, and every released
# net that lost a pin, loses its wires and is routed again; all other wires stay.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental

proc read_list {path} {
    set file [open $path]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}
set rerouted [dict create]
foreach name [read_list $report_dir/eco_added.txt] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach name [read_list $report_dir/eco_touched_nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set rerouted $name $net
    }
}
# The edits were made in an earlier session, and the incremental router takes up only nets that
# change after it starts. A net with wires loses them; a new net, which has none, is made again
# under its own name with the same pins.
foreach name [dict keys $rerouted] {
    set net [dict get $rerouted $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        continue
    }
    set pins [$net getITerms]
    set copy [odb::dbNet_create $block "${name}_eco_copy"]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    dict set rerouted $name $copy
}
set file [open $report_dir/eco_rerouted_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/e3_congestion.rpt

# The access points stored by the first route do not know the new cells, so they are found again.
# A pin that still has none stops the router (DRT-1231), and its net is then routed again too.
pin_access
set drc_report $report_dir/e3_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} break
    set log [open $build_dir/logs/e3_route.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $text]
    if {$attempt == 3 || ![llength $pins]} {
        error $message
    }
    lassign [lrange $pins end-2 end] -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: [$net getName] routed again, since $inst_name/$pin_name had no access point"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[check_antennas -report_file $report_dir/e3_antenna.txt]} {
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
set unrouted {}
foreach net [dict values $rerouted] {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets of the patch have no wires: [join [lrange $unrouted 0 9] {, }]"
}
if {$violations} {
    error "$violations DRC violations after the ECO route"
}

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
write_db $build_dir/e3_route.odb
write_def $build_dir/e3_route.def
