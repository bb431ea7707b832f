set build_dir $::env(BUILD_DIR)
read_db $::env(ECO_START)
source $build_dir/eco_plan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name in the database"
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# NEW CELLS
# Flops become their scan twins at once, as the scan stage of the flow made every register.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set new_insts {}
set new_flops {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    if {[regexp {^(DFFHQNx[1-3])_ASAP7_75t_(.+)$} $master_name -> cell vt]} {
        set master_name "[dict get $twins $cell]_ASAP7_75t_$vt"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set created [odb::dbInst_create $block [master $master_name] $name]
    dict set new_insts $name $created
    if {[string match SDF* $master_name]} {
        lappend new_flops $created
    }
}
puts "eco: [dict size $new_insts] new cells, [llength $new_flops] of them flops"

# REFERENCES
# A port is taken behind its input buffer, so that the pin keeps a single load.
set new_nets [dict create]
set tie_nets [dict create]
proc reference_net {reference} {
    set kind [lindex $reference 0]
    switch $kind {
        net {
            set net [$::block findNet [lindex $reference 1]]
            if {$net eq "NULL" || [driver $net] eq "NULL"} {
                error "database net [lindex $reference 1] is missing or undriven"
            }
            return $net
        }
        pin {
            set iterm [[inst [lindex $reference 1]] findITerm [lindex $reference 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_[lindex $reference 1]_[lindex $reference 2]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "no port [lindex $reference 1]"
            }
            set net [$bterm getNet]
            set port_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $port_loads 0] getInst] findITerm Y]
                set net [$net getNet]
            }
            return $net
        }
        new {
            set name [lindex $reference 1]
            if {![dict exists $::new_nets $name]} {
                if {[$::block findNet $name] ne "NULL"} {
                    error "net $name exists already"
                }
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::new_nets $name]
        }
        tie {
            set value [lindex $reference 1]
            if {![dict exists $::tie_nets $value]} {
                set cell [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
                set tie [odb::dbInst_create $::block [master $cell] "eco_tie_$value"]
                dict set ::new_insts eco_tie_$value $tie
                set net [odb::dbNet_create $::block "eco_tie_${value}_net"]
                [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
                dict set ::tie_nets $value $net
            }
            return [dict get $::tie_nets $value]
        }
        default {
            error "unknown reference $reference"
        }
    }
}

# CONNECTIONS
set clock_pins {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set created [dict get $new_insts $name]
    foreach pin_reference $pins {
        lassign $pin_reference pin reference
        if {[lindex $reference 0] eq "clock"} {
            lappend clock_pins [list $created $name]
            continue
        }
        [$created findITerm $pin] connect [reference_net $reference]
    }
}

# Each changed endpoint is driven by its patched cone, and what drove it before is swept below.
set swept_nets {}
set touched_nets {}
foreach move $eco_endpoints {
    lassign $move owner pin reference
    if {$owner eq "port"} {
        error "a changed output port is not handled"
    }
    set iterm [[inst $owner] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    puts "eco: $owner/$pin now driven by [[reference_net $reference] getName]"
    if {$old ne "NULL"} {
        lappend swept_nets [$old getName]
        lappend touched_nets [$old getName]
    }
}

# INITIAL PLACES
# Each new cell starts at the mean of the released cells that it connects to, over nets of
# ordinary fanout, and cells with only new neighbours take the mean of those in a second pass.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lappend points [$other_inst getLocation]
        }
    }
    return $points
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [dict values $new_insts] {
        set points [neighbours $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst [dict values $new_insts] {
    if {![$inst isPlaced]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

# CLOCKS
# A new flop takes the leaf clock net of the nearest released register on its clock in the patched
# netlist, and the nearest released register in the register file where there is one.
set like_of [dict create]
foreach entry $eco_clock_like {
    dict set like_of [lindex $entry 0] [lindex $entry 1]
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set anchor_of [dict create]
foreach item $clock_pins {
    lassign $item created name
    set best ""
    set prefix [lindex [split $name .] 0]
    set like [dict get $like_of $name]
    set same_unit [lmap other $like {expr {[string match $prefix.* $other] ? $other : [continue]}}]
    if {[llength $same_unit]} {
        set like $same_unit
    }
    foreach other $like {
        set other_inst [inst $other]
        set d [distance $created $other_inst]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $other_inst]
        }
    }
    set anchor [lindex $best 1]
    [$created findITerm CLK] connect [[$anchor findITerm CLK] getNet]
    dict set anchor_of $name $anchor
    puts "eco: $name clocked from [[[$anchor findITerm CLK] getNet] getName], beside [$anchor getName]"
}

# SCAN
# The new flops join one chain as a group, behind the released flop nearest to them whose
# successor is on the same clock root, so the chain changes no domain and gains no latch.
set chains [open $::env(ECO_CHAINS)]
gets $chains header
set rows {}
while {[gets $chains line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend rows $line
    }
}
close $chains
set x 0
set y 0
foreach inst $new_flops {
    lassign [$inst getLocation] fx fy
    incr x $fx
    incr y $fy
}
set center_x [expr {$x / [llength $new_flops]}]
set center_y [expr {$y / [llength $new_flops]}]
set best ""
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [split [lindex $rows $index] " "] chain position name cell root
    lassign [split [lindex $rows [expr {$index + 1}]] " "] next_chain next_position next_name next_cell next_root
    if {$chain ne $next_chain || $root ne $next_root || ![string match SDF* $cell] || ![string match SDF* $next_cell]} continue
    if {![string match registers.* $name]} continue
    lassign [[inst $name] getLocation] ax ay
    set d [expr {abs($ax - $center_x) + abs($ay - $center_y)}]
    if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $index]
    }
}
if {$best eq ""} {
    error "no chain link in the register file to insert the new flops"
}
set index [lindex $best 1]
lassign [split [lindex $rows $index] " "] chain position previous_name cell root
set previous [inst $previous_name]
set next [inst [lindex [split [lindex $rows [expr {$index + 1}]] " "] 2]]

# Nearest-neighbour order from the flop ahead of the group
set order {}
set remaining $new_flops
set here $previous
while {[llength $remaining]} {
    set best ""
    foreach inst $remaining {
        set d [distance $here $inst]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $inst]
        }
    }
    set here [lindex $best 1]
    lappend order $here
    set remaining [lsearch -all -inline -not -exact $remaining $here]
}
set scan_enable [[$previous findITerm SE] getNet]
set next_si [$next findITerm SI]
set net [$next_si getNet]
lappend touched_nets [$net getName]
$next_si disconnect
set inserted {}
foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_scan_[llength $inserted]"]
        [$inst findITerm QN] connect $net
    }
    lappend inserted "$chain 0 [$inst getName] [[$inst getMaster] getName] $root"
}
$next_si connect $net
puts "eco: [llength $order] flops join chain $chain behind $previous_name"

set rows [linsert $rows [expr {$index + 1}] {*}$inserted]
set report [open $build_dir/scan_chains.txt w]
puts $report $header
set counts [dict create]
foreach row $rows {
    lassign [split $row " "] chain position name cell root
    dict incr counts $chain
    puts $report "$chain [expr {[dict get $counts $chain] - 1}] $name $cell $root"
}
close $report

# SWEEP
# A released cell whose output has lost every load goes, and so in turn do its inputs' drivers.
set removed {}
while {[llength $swept_nets]} {
    set net [$block findNet [lindex $swept_nets 0]]
    set swept_nets [lrange $swept_nets 1 end]
    if {$net eq "NULL" || [loads $net] > 0 || [$net isSpecial]} continue
    set iterm [driver $net]
    if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram|TIE)} $master_name]} continue
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {[$input isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
                lappend swept_nets [$input_net getName]
                lappend touched_nets [$input_net getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
set file [open $build_dir/reports/eco_removed.txt w]
puts $file [join $removed "\n"]
close $file
set file [open $build_dir/reports/eco_added.txt w]
puts $file [join [lsort [dict keys $new_insts]] "\n"]
close $file
puts "eco: [llength $removed] released cells swept: [join $removed {, }]"

# Released nets that lost a pin keep wires to it, so they are routed again.
set file [open $build_dir/reports/eco_touched_nets.txt w]
foreach name [lsort -unique $touched_nets] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file $name
    }
}
close $file

write_db $build_dir/e1_netlist.odb
