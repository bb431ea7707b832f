if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) SS
}
source flow/setup.tcl
read_db $build_dir/3_place.odb

# Shift constraints with the test pins free, so that repair sees scan_en and test_mode as signals
# and not as constants.
set flow_free_test_pins 1
read_sdc constraints/shift.sdc
set_parasitic_estimates
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set chain_limit 1500

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Bus bits keep the escaped brackets of the netlist.
proc port {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [$::block findBTerm $candidate]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    error "no port $name"
}

# A port's net past the input buffer that buffer_ports gave it, if any
proc port_net {name} {
    set bterm [port $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    return $net
}

# A scan input's net behind a buffer beside its port. The port's loads, if any, move behind the
# buffer, so that no chain input meets logic straight from the pin.
proc scan_input {chain} {
    set bterm [port "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] has no net"
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    set core [$::block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [::um 2])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [::um 1])}]
    set buffer [new_inst BUFx4_ASAP7_75t_L scan_in_buffer_$chain $x $y]
    set buffered [new_net scan_in_buffered_$chain]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    return $buffered
}

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_inst {master_name name x y} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# SCAN TWINS
# SDFH keeps DFFHQN's function, since both store the inverse of D on QN; SE and SI are added. In
# shift, QN gives the inverse of SI, so every stage of a chain inverts. The swap keeps each flop's
# name, place and drive strength.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[1-3])_ASAP7_75t_(.+)$} $master_name -> cell vt]} continue
    set twin [master "[dict get $twins $cell]_ASAP7_75t_$vt"]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}

# Every register must now be a scan flop. Latches of the kit and clock gates are not registers.
set flops {}
set strays {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDL)} $master_name]} {
        lappend strays "[$inst getName] ($master_name)"
    }
}
if {[llength $strays]} {
    error "registers without a scan twin: [join [lrange $strays 0 9] {, }]"
}
if {[llength $flops] > $chain_count * $chain_limit} {
    error "[llength $flops] scan flops do not fit $chain_count chains of $chain_limit"
}
puts "scan: $swapped flops swapped, [llength $flops] scan flops"

# CLOCK ROOTS
# Each flop belongs to the clock root that drives its CLK net, found by walking back through
# buffers, inverters and clock gates to the core mux's joining cell, a scan clock mux or a port.
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                return [[lindex $bterms 0] getName]
            }
            error "clock net [$net getName] has no driver"
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [pin_net $inst CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            set net [pin_net $inst A]
        } else {
            return [$inst getName]
        }
    }
    error "clock net [$net getName] is deeper than 16 cells"
}
set root_of_net [dict create]
set members [dict create]
foreach inst $flops {
    set net [pin_net $inst CLK]
    if {![dict exists $root_of_net $net]} {
        dict set root_of_net $net [clock_root $net]
    }
    dict lappend members [dict get $root_of_net $net] $inst
}

# CHAIN ORDER
# The small domains go first and the core tree last, so a chain changes domain at most where the
# order moves on to the next root. Within a root, the flops of each leaf clock net stay together,
# so that neighbours in a chain share a branch of the tree and differ little in clock arrival.
# Each group is ordered along vertical strips from west to east, up one strip and down the next,
# and the whole order is cut into equal chains.
set strip [expr {round(5.4 * $dbu)}]
proc by_strip {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $::strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
}
proc first_stage {inst} {
    return [regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]
}

# A chain that enters another domain enters it at the first stage of one of its synchronizers
# (behind the lock-up latch). In the functional modes the SI check of that flop is then covered by
# the bound that the constraints put on every crossing into a first stage, and needs no exception
# of its own.
set roots [lsort -command {apply {{a b} {
    expr {[llength [dict get $::members $a]] - [llength [dict get $::members $b]]}
}}} [dict keys $members]]
set order {}
set domain_of [dict create]
foreach root $roots {
    set branches [dict create]
    foreach inst [dict get $members $root] {
        dict lappend branches [[pin_net $inst CLK] getName] $inst
    }
    set group {}
    foreach branch [lsort [dict keys $branches]] {
        lappend group {*}[by_strip [dict get $branches $branch]]
    }
    if {[llength $order]} {
        set entry [lsearch -exact $group [lindex [lmap inst $group {
            expr {[first_stage $inst] && [string match *_synchronizer.* [$inst getName]] ? $inst : [continue]}
        }] 0]]
        if {$entry < 0} {
            error "clock root $root has no synchronizer first stage to enter by"
        }
        set group [linsert [lreplace $group $entry $entry] 0 [lindex $group $entry]]
    }

    # The lock-up latch behind a domain's last flop would be a second load on a first stage, so a
    # domain never ends on one.
    set last [expr {[llength $group] - 1}]
    if {[first_stage [lindex $group $last]]} {
        set swap $last
        while {$swap > 1 && [first_stage [lindex $group $swap]]} {
            incr swap -1
        }
        if {[first_stage [lindex $group $swap]]} {
            error "clock root $root has no flop to end on other than a synchronizer first stage"
        }
        set moved [lindex $group $swap]
        lset group $swap [lindex $group $last]
        lset group $last $moved
    }
    foreach inst $group {
        lappend order $inst
        dict set domain_of $inst $root
    }
    puts [format "scan: clock root %-28s %6d flops, %d leaf nets" $root [llength $group] [dict size $branches]]
}
set length [expr {([llength $order] + $chain_count - 1) / $chain_count}]

# A chain must not end on the first stage of a synchronizer, whose output would then also reach a
# port. Such a flop trades places with the one before it.

# STITCH
# The flops' SE pins get their own net behind a buffer, since the root gates' SE pins on the port
# net are dont_touch and would stop repair_design from buffering it.
set scan_en_port [port scan_en]
set enable_buffer [new_inst BUFx4_ASAP7_75t_L scan_enable_buffer [[$scan_en_port getBBox] xMin] [[$block getCoreArea] yMin]]
[$enable_buffer findITerm A] connect [port_net scan_en]
set scan_enable [new_net scan_enable]
[$enable_buffer findITerm Y] connect $scan_enable
set test_mode [port_net test_mode]
set report [open $build_dir/scan_chains.txt w]
puts $report "chain position instance cell clock_root"
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members_of_chain [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    for {set last [expr {[llength $members_of_chain] - 1}]} {$last > 0 && [first_stage [lindex $members_of_chain $last]]} {incr last -1} {
        set previous [lindex $members_of_chain [expr {$last - 1}]]
        lset members_of_chain [expr {$last - 1}] [lindex $members_of_chain $last]
        lset members_of_chain $last $previous
    }
    if {[first_stage [lindex $members_of_chain end]]} {
        error "chain $chain ends on a synchronizer first stage"
    }

    set net [scan_input $chain]
    set position 0
    set previous ""
    foreach inst $members_of_chain {
        set root [dict get $domain_of $inst]
        # Lock-up latch: transparent while the launching clock is low, so the next domain takes
        # the bit half a shift cycle late, whatever the skew between the two trees.
        if {$previous ne "" && [dict get $domain_of $previous] ne $root} {
            if {[first_stage $previous]} {
                error "chain $chain puts a lock-up latch behind the first stage [$previous getName]"
            }
            lassign [$previous getLocation] x y
            set latch [new_inst DLLx1_ASAP7_75t_L "scan_lockup_${chain}_$latches" $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [pin_net $previous CLK]
            set net [new_net "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $net
            puts $report "$chain $position [$latch getName] DLLx1_ASAP7_75t_L [dict get $domain_of $previous]"
            incr position
            incr latches
        }
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $scan_enable
        set net [pin_net $inst QN]
        if {$net eq "NULL"} {
            set net [new_net "scan_chain_${chain}_$position"]
            [$inst findITerm QN] connect $net
        }
        puts $report "$chain $position [$inst getName] [[$inst getMaster] getName] $root"
        incr position
        set previous $inst
    }

    # SCAN OUTPUT
    # The output is held low outside test_mode. The port keeps its output buffer, if it has one,
    # and the tie cell that drove it goes.
    set port [port "scan_out\[$chain\]"]
    set sink $port
    set old_net [$port getNet]
    set old_driver [expr {$old_net eq "NULL" ? "NULL" : [driver $old_net]}]
    if {$old_driver ne "NULL" && [string match BUF* [[[$old_driver getInst] getMaster] getName]]} {
        set sink [[$old_driver getInst] findITerm A]
        set old_net [$sink getNet]
    }
    set gated [new_net "scan_out_gated_$chain"]
    $sink disconnect
    $sink connect $gated
    if {$old_net ne "NULL"} {
        set tie [driver $old_net]
        if {$tie ne "NULL" && ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] was driven by [[$tie getInst] getName], not a tie cell"
        }
        if {[llength [$old_net getITerms]] <= 1 && ![llength [$old_net getBTerms]]} {
            if {$tie ne "NULL"} {
                odb::dbInst_destroy [$tie getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    set core [$block getCoreArea]
    set gate [new_inst AND2x2_ASAP7_75t_L "scan_out_gate_$chain" [[$port getBBox] xMin] [$core yMin]]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $gated
    puts [format "scan: chain %d, %d flops" $chain [llength $members_of_chain]]
}
close $report
puts "scan: $latches lock-up latches"

# REPAIR AND LEGALIZATION
# The scan enable and the chain links are new nets: repair_design buffers the enable tree and the
# long links. SDFH is a quarter wider than DFFHQN, so legalization moves neighbours a little.
# Nets that reach dont_touch pins of the clock gates and muxes (scan_en and test_mode among them)
# stop repair_design with an error, so they wait for the clock stage, which places those cells and
# buffers their pins.
set test_nets {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            lappend test_nets [get_nets [$net getName]]
        }
    }
}
set test_nets [lsort -unique $test_nets]
set_dont_touch $test_nets
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch $test_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_scan.odb
