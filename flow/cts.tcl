if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {SS FF}
}
source flow/setup.tcl
read_db $build_dir/3_scan.odb
read_sdc constraints/$mode.sdc
set_parasitic_estimates
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc only_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The tree builder's dummy loads are inverters with a floating output. They are neither sinks nor
# tree buffers, and a net that drives one is not a leaf net for that.
proc is_dummy_load {inst} {
    return [expr {[string match clkload* [$inst getName]] || [regexp {^CKINV} [[$inst getMaster] getName]]}]
}

# Moves the given loads of a net behind a new buffer beside them. The edit is made in the database
# with dont_touch lifted for it, since the resizer refuses dont_touch loads. The new net must not
# share the buffer's name, or a SPEF reader takes its nodes for the buffer's pins.
proc buffer_loads {net iterms master name x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $::block ${name}_net]
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set locked [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $local
        $inst setDoNotTouch $locked
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    return $local
}

proc place_near {inst x y} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}

# CLOCK STRUCTURE
# The core mux is the joining AO221 and the three gates on its inputs. Root gates are the clock
# gates on the core clock and on the clk_cap scan mux. Every other scan mux drives its domain
# directly.
set core_join [only_inst *core_join.ao221]
set core_clock [output_net $core_join]
set source_gates {}
foreach iterm [$core_join getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [driver_inst [$iterm getNet]]
        if {$inst ne "NULL" && [is_gate $inst]} {
            lappend source_gates $inst
        }
    }
}
if {[llength $source_gates] != 3} {
    error "the core mux has [llength $source_gates] gated sources, not 3"
}
set scan_muxes {}
foreach inst [$block getInsts] {
    if {[string match *_scan_mux.ao22 [$inst getName]]} {
        lappend scan_muxes $inst
    }
}
if {[llength $scan_muxes] != 4} {
    error "[llength $scan_muxes] scan clock muxes, not 4"
}
set cap_mux [only_inst *cap_scan_mux.ao22]
set cap_clock [output_net $cap_mux]
set root_gates {}
foreach net [list $core_clock $cap_clock] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
            lappend root_gates [$iterm getInst]
        }
    }
}
puts "cts: [llength $root_gates] root gates: [join [lmap gate $root_gates {$gate getName}] {, }]"

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers around them, so their clock pins leave their nets here and join the register tree
# after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    lappend sram_clocks $inst [$net getName]
    $iterm disconnect
}

# SINKS BELOW A NET
# Walks a clock net down through buffers and returns its leaf nets and their register and SRAM
# clock pins. Gates and muxes end the walk.
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_dummy_load $inst]} {
                continue
            }
            if {[is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {![is_gate $inst] && ![string match *scan_mux* [$inst getName]] && ![string match *core_join* [$inst getName]]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            lappend leaves $net $sinks
        }
    }
    return $leaves
}

proc centroid {net} {
    set x 0.0
    set y 0.0
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_gate $inst] || [is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
                continue
            }
            lassign [$inst getLocation] x_pin y_pin
            set x [expr {$x + $x_pin}]
            set y [expr {$y + $y_pin}]
            incr count
        }
    }
    if {!$count} {
        error "no sinks below [$net getName]"
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# FREE SPOT
# The core mux goes to the free point nearest the die centre, clear of the SRAMs by 3 um.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - [um 3]}] [expr {[$box yMin] - [um 3]}] \
            [expr {[$box xMax] + [um 3]}] [expr {[$box yMax] + [um 3]}]]
    }
}
proc free_spot {x y} {
    for {set radius 0} {$radius < [um 60]} {incr radius [um 1]} {
        foreach {dx dy} [list 0 0 $radius 0 -$radius 0 0 $radius 0 -$radius] {
            set free 1
            foreach box $::blocked {
                lassign $box x0 y0 x1 y1
                if {$x + $dx > $x0 && $x + $dx < $x1 && $y + $dy > $y0 && $y + $dy < $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    error "no free spot near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

# CORE MUX AND ROOT GATES
# The clock ports enter at the middle of the south edge. The core mux sits at the die centre and
# every root gate of the core clock beside it, moved a little toward its own sinks, so that each
# gated tree starts at the centre. The clk_cap gate sits beside the clk_cap scan mux.
set die [$block getDieArea]
lassign [free_spot [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]] centre_x centre_y
place_near $core_join $centre_x $centre_y
set row [um 0.27]
set offset 0
foreach gate $source_gates {
    place_near $gate [expr {$centre_x - [um 2]}] [expr {$centre_y + ($offset - 1) * $row}]
    incr offset
}

# SCAN MUXES
# Each scan mux and its select inverter sit at the centroid of the domain that they clock.
foreach mux $scan_muxes {
    lassign [centroid [output_net $mux]] x y
    lassign [free_spot $x $y] x y
    place_near $mux $x $y
    set inverter [only_inst [string map {.ao22 .select_inverter} [$mux getName]]]
    place_near $inverter [expr {$x - [um 1]}] $y
}
lassign [$cap_mux getLocation] cap_x cap_y

set reach [um 6]
foreach gate $root_gates {
    lassign [centroid [output_net $gate]] x y
    if {[[[$gate findITerm CLK] getNet] getName] eq [$cap_clock getName]} {
        set origin_x $cap_x
        set origin_y $cap_y
    } else {
        set origin_x $centre_x
        set origin_y $centre_y
    }
    set distance [expr {max(1.0, hypot($x - $origin_x, $y - $origin_y))}]
    set step [expr {min(1.0, $reach / $distance)}]
    lassign [free_spot [expr {round($origin_x + ($x - $origin_x) * $step)}] \
        [expr {round($origin_y + ($y - $origin_y) * $step)}]] x y
    place_near $gate $x $y
}
detailed_placement
set inverters [lmap mux $scan_muxes {only_inst [string map {.ao22 .select_inverter} [$mux getName]]}]
foreach inst [concat $core_join $source_gates $scan_muxes $inverters $root_gates] {
    $inst setPlacementStatus FIRM
}

# ENABLE AND SELECT BUFFERS
# The gates and muxes are dont_touch, and repair stops with an error on a net that ends on one of
# their pins. Each enable, mask and select pin gets a buffer of its own beside it, so that the
# net behind it can be repaired like any other.
set isolated 0
foreach inst [concat $core_join $source_gates $scan_muxes $inverters $root_gates] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK A1 B1 C}} continue
        set net [$iterm getNet]
        set driver [driver_inst $net]
        if {$driver ne "NULL" && ([string match TIE* [[$driver getMaster] getName]] || [$driver isDoNotTouch])} continue
        lassign [$inst getLocation] x y
        buffer_loads $net [list $iterm] BUFx2_ASAP7_75t_L clock_cell_input_$isolated $x [expr {$y + $row}]
        incr isolated
    }
}
puts "cts: $isolated enable and select buffers"

# CLOCK PORT BUFFERS
# scan_clk reaches the scan gate at the centre and all four scan muxes, and clk_fast and clk_safe
# their gates and clock monitors, so an SLVT buffer at each port drives it and no clock pin meets
# logic straight from the pad.
foreach clock_port {scan_clk clk_fast clk_safe} {
    set port_box [[$block findBTerm $clock_port] getBBox]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $clock_port -buffer_name ${clock_port}_buffer \
        -net_name ${clock_port}_buffered \
        -location [list [expr {[$port_box xMin] / $dbu}] [expr {[[$block getCoreArea] yMin] / $dbu + 0.5}]]
}

# CORE TRUNK
# An SLVT buffer beside the joining cell drives the root gates, which would load the AO221 with
# about 25 fF.
lassign [$core_join getLocation] x y
set core_loads [lmap iterm [$core_clock getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set core_clock [buffer_loads $core_clock $core_loads BUFx16f_ASAP7_75t_SL core_trunk $x [expr {$y + $row}]]

# FREE-RUNNING TAPS
# The registers on the core clock and on clk_cap that no root gate serves move behind one SLVT
# buffer each, beside the mux, so that their tree is built and padded like a gated one. The tap
# buffer is a BUFx16f: the tree builder skips a net whose driver is one of its own tree buffers.
set taps {}
foreach {net name} [list $core_clock core_free $cap_clock cap_free] {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_gate [$iterm getInst]]} {
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set moved $iterm
        }
    }
    lassign [[driver_inst $net] getLocation] x y
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
        -buffer_name ${name}_buffer -net_name clk_$name -location [list [expr {$x / $dbu}] [expr {$y / $dbu + 0.54}]]
    lappend taps [$moved getNet]
}
foreach gate $root_gates {
    lappend taps [output_net $gate]
}
foreach mux $scan_muxes {
    if {$mux ne $cap_mux} {
        lappend taps [output_net $mux]
    }
}
detailed_placement

# TREES BELOW THE TAPS
# One tree for each tap, on SLVT BUFx12f: in LVT the lane trees alone took about 170 ps of the
# 350 ps insertion. The few hundred tree buffers are a small part of the SLVT share. Clock wires
# are estimated on M5, where they run.
set tap_names [lmap net $taps {$net getName}]
puts "cts: trees below [join $tap_names {, }]"
clock_tree_synthesis -clk_nets $tap_names -buf_list {BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -repair_clock_nets
set taps [lmap name $tap_names {$block findNet $name}]

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads 25 fF, as much as a whole leaf cluster, so each SRAM gets a leaf buffer
# of its own beside its pin, driven by the parent of the nearest leaf of its own tree. It is then
# clocked with the registers around it.
foreach {inst name} $sram_clocks {
    set iterm [$inst findITerm clk]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach {leaf sinks} [clock_leaves [$block findNet $name]] {
        set driver [driver_inst $leaf]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    if {![is_buffer $best]} {
        set parent [$block findNet $name]
    }
    set leaf_name "sram_clock_[string map {. _ \\ {} [ {} ] {}} [$inst getName]]"
    set leaf [buffer_loads $parent {} BUFx12f_ASAP7_75t_SL $leaf_name $pin_x $pin_y]
    $iterm connect $leaf
    puts [format "cts: %s below %s" [$inst getName] [$parent getName]]
}
detailed_placement

# PROPAGATED CLOCKS
# The constraints are read again with the tree in place, so that port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# BRANCH PADDING
# Branches of one clock root are padded with buffers at their tap until their latest sink is
# within one pad delay of the root's longest branch, so that short gated branches near the root
# do not set the skew.
proc tap_root {net} {
    while {1} {
        set inst [driver_inst $net]
        if {$inst eq "NULL"} {
            return [$net getName]
        }
        if {[is_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}
proc branch_latency {net} {
    set arrivals {}
    foreach {leaf sinks} [clock_leaves $net] {
        foreach iterm $sinks {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e6} {
                lappend arrivals $arrival
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]]
}

set unpadded [dict create]
foreach net $taps {
    dict set unpadded [$net getName] [branch_latency $net]
}

# The median sink of each branch is brought to within a pad delay below the latest median of its
# root before padding, one pad a round. The target stays fixed, so that a pad that overshoots does
# not raise every other branch after it.
set target [dict create]
foreach net $taps {
    set root [tap_root $net]
    set middle [lindex [dict get $unpadded [$net getName]] 1]
    if {![dict exists $target $root] || [dict get $target $root] < $middle} {
        dict set target $root $middle
    }
}
set pad_cell BUFx2_ASAP7_75t_L
set pad_delay 20.0
set pads 0
for {set round 0} {$round < 8} {incr round} {
    set padded 0
    foreach net $taps {
        set short [expr {[dict get $target [tap_root $net]] - [lindex [branch_latency $net] 1]}]
        if {$short < $pad_delay} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        buffer_loads $net $loads $pad_cell clock_pad_$pads $x [expr {$y + $row}]
        incr pads
        incr padded
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $pads pad buffers"
set report [open $report_dir/cts_branches.txt w]
foreach net $taps {
    puts $report [format "%-40s %-28s %s  padded %s" [$net getName] [tap_root $net] \
        [join [lmap value [dict get $unpadded [$net getName]] {format %6.1f $value}]] \
        [join [lmap value [branch_latency $net] {format %6.1f $value}]]]
}
close $report

write_db $build_dir/4_0_tree.odb
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "tree"} {
    exit
}

# TIMING REPAIR
# Slew and capacitance first, then setup and hold together at SS and FF, with a hold margin for
# the difference between estimated and extracted parasitics.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
# The kit's delay cells, barred from synthesis and repair by *xp*, serve hold here: the capture
# inputs need about the clk_cap insertion as data delay.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -max_utilization 75
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_1_cts.odb
