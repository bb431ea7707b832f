set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc stop {message} {
    puts "FAIL $message"
    puts "check_floorplan: FAIL"
    exit 1
}

# INPUTS
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_1_global.odb"}]
if {![file isfile $database]} {
    stop "database $database not found"
}
set stage [file rootname [file tail $database]]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $database ([llength [$block getInsts]] instances)"

# OUTLINE
# The specification's outline is a rectangle of 1.3:1, width to height, held here to 1%.
# The core polygon comes from the rows and repeats collinear corners along its edges, so every
# point must lie on the edge of its enclosing rectangle.
if {![[$block getDieAreaPolygon] isRect]} {
    fail "die outline is not a rectangle"
}
set core_shape [$block getCoreAreaPolygon]
set core_box [$core_shape getEnclosingRect]
set core_points [$core_shape getPoints]
for {set index 0} {$index < [$core_points size]} {incr index} {
    set point [$core_points get $index]
    if {[$point getX] ni [list [$core_box xMin] [$core_box xMax]] && [$point getY] ni [list [$core_box yMin] [$core_box yMax]]} {
        fail "core outline is not a rectangle (corner at [um [$point getX]] [um [$point getY]] um)"
        break
    }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
set aspect_error [expr {abs($aspect / 1.3 - 1.0)}]
puts [format "outline: die %.3f x %.3f um, aspect %.4f (%.2f%% from 1.3)" [um [$die dx]] [um [$die dy]] \
    $aspect [expr {100 * $aspect_error}]]
if {$aspect_error > 0.01} {
    fail [format "die aspect ratio %.4f is more than 1%% from 1.3" $aspect]
}

# UTILIZATION
# Cells, taps and macros over the core. The specification starts at 53%, and release 2.0's compact
# outline (CHECK_OUTLINE=compact) at 60%. Before repair the floorplan and global placement stages
# are held to the start +/- 3 points. Repair, and later the scan swap, add area to a core that was
# sized for the synthesized netlist, so the placed and scan stages may reach the start + 8 points.
set outline [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "release"}]
switch -- $outline {
    release { set start 53.0 }
    compact { set start 60.0 }
    default { stop "outline $outline is not release or compact" }
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# The compact flow keeps its stitched database as 3_1_stitch, which comes after repair.
set before_repair [expr {[regexp {^(1_|2_|3_1_)} $stage] && $stage ne "3_1_stitch"}]
set low [expr {$start - 3.0}]
set high [expr {$before_repair ? $start + 3.0 : $start + 8.0}]
puts [format "utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), band %.0f to %.0f%%" \
    $utilization $cell_area $macro_area $core_area $low $high]
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.2f%% outside %.0f to %.0f%% at stage %s" $utilization $low $high $stage]
}

# FILL OF THE AREA LEFT FOR CELLS
# Cells without taps over the row area less the parts of the SRAM halos that lie on rows, the
# figure of the compact floorplan script. The compact outline holds it to 53% before repair and
# 62% after. Release 1.0 has no limit on it.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set halo_area 0.0
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set halo_area [expr {$halo_area + [um $dx] * [um $dy]}]
        }
    }
}
set free_area [expr {$row_area - $halo_area}]
if {$free_area <= 0} {
    stop "$database has no row area left for cells"
}
set fill [expr {100 * ($cell_area - $tap_area) / $free_area}]
set fill_limit [expr {$outline ne "compact" ? "" : ($before_repair ? 53.0 : 62.0)}]
puts [format "fill: %.2f%% of the area left for cells (cells without taps %.1f um2, rows less halos %.1f um2), %s" \
    $fill [expr {$cell_area - $tap_area}] $free_area \
    [expr {$fill_limit eq "" ? "no limit for the $outline outline" : [format "limit %.0f%%" $fill_limit]}]]
if {$fill_limit ne "" && $fill > $fill_limit} {
    fail [format "fill of the area left for cells %.2f%% above %.0f%% at stage %s" $fill $fill_limit $stage]
}

# MACROS
# 21 SRAMs, every one placed and fixed (FIRM, LOCKED or FIXED, which the placers leave alone).
if {[llength $macros] != 21} {
    fail "[llength $macros] macros, not 21"
}
set banks {}
foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced] || ![$inst isFixed]} {
        fail "macro $name is [$inst getPlacementStatus], not placed and fixed"
    }
    if {[regexp {^lane\\?\[[0-3]\\?\]\.fft_unit\.banks\\?\[[0-3]\\?\]} $name]} {
        lappend banks $inst
    }
}

# BANK ROWS
# Lane banks stand flush with the north or south core edge. The north row is MX or R180 and the
# south row R0 or MY, so that every clock and address pin faces the centre band.
if {[llength $banks] != 16} {
    fail "[llength $banks] lane banks found, not 16"
}
set flush [expr {round(0.5 * $dbu)}]
foreach inst $banks {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$core yMax] - [$box yMax] <= $flush} {
        if {$orient ni {MX R180}} {
            fail "north bank [$inst getName] is $orient, not MX or R180"
        }
    } elseif {[$box yMin] - [$core yMin] <= $flush} {
        if {$orient ni {R0 MY}} {
            fail "south bank [$inst getName] is $orient, not R0 or MY"
        }
    } else {
        fail "bank [$inst getName] is flush with neither the north nor the south core edge"
    }
}

# KEEP-OUTS
# Every macro needs a halo or a placement blockage that encloses it. The pin channel between two
# banks of a row opens toward the core centre, and that mouth needs a soft blockage.
set blockages [$block getBlockages]
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
set unguarded {}
foreach inst $macros {
    if {[$inst getHalo] ne "NULL"} continue
    set box [$inst getBBox]
    set enclosed 0
    foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]
            && ([$area dx] > [$box dx] || [$area dy] > [$box dy])} {
            set enclosed 1
        }
    }
    if {!$enclosed} {
        lappend unguarded [$inst getName]
    }
}
if {[llength $unguarded]} {
    fail "[llength $unguarded] of [llength $macros] macros have neither a halo nor an enclosing placement blockage (first: [lindex $unguarded 0])"
}
set soft_count 0
foreach blockage $blockages {
    if {[$blockage isSoft]} {
        incr soft_count
    }
}
# Side of a macro that carries its signal pins, as placed
proc pin_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$box xMax] - [$pin xMax] <= $::flush} {
            return east
        } elseif {[$pin xMin] - [$box xMin] <= $::flush} {
            return west
        }
    }
    return none
}
set mouths 0
set open_mouths {}
set widest_channel [expr {round(20.0 * $dbu)}]
foreach left $banks {
    set a [$left getBBox]
    foreach right $banks {
        set b [$right getBBox]
        if {[$a yMin] != [$b yMin] || [$b xMin] <= [$a xMax] || [$b xMin] - [$a xMax] > $widest_channel} continue
        if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} continue
        set north [expr {[$core yMax] - [$a yMax] <= $flush}]
        set mouth_y [expr {$north ? [$a yMin] : [$a yMax]}]
        set mouth [list [$a xMax] [expr {$mouth_y - $flush}] [$b xMin] [expr {$mouth_y + $flush}]]
        incr mouths
        set covered 0
        foreach blockage $blockages {
            if {[$blockage isSoft] && [overlaps [$blockage getBBox] {*}$mouth]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open_mouths "[$left getName] | [$right getName]"
        }
    }
}
puts "keep-outs: [llength $blockages] placement blockages ($soft_count soft), $mouths bank channel mouths"
if {$mouths != 8} {
    fail "$mouths bank pin channels found, not 8"
}
foreach pair $open_mouths {
    fail "channel mouth between $pair has no soft blockage"
}

# PIN SIDES
set sides {
    west  {cap_* clk_cap}
    east  {rf_* alarm}
    south {apb_* pclk clk_fast clk_safe rst_n mon_* scan_* test_mode}
}
set side_count [dict create west 0 east 0 south 0 north 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        fail "port $name has no side in the floorplan"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $bpins {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
            fail "pin of $name is not placed"
            continue
        }
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        } else {
            set side inside
        }
        if {$side ne $wanted} {
            fail "port $name is on the $side edge, not $wanted"
        } else {
            dict incr side_count $side
        }
    }
}
puts "pins: [join [lmap {side count} $side_count {format "%s %d" $side $count}] {, }]"

# ROUTING LAYERS
# Signals route on M1 to M7. The top layer is read from the database, where set_routing_layers
# keeps it, and from every set_routing_layers call of the flow. One of the two must give it.
set top_signal M7
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
if {$block_top > 0} {
    set block_layer [[$tech findRoutingLayer $block_top] getName]
    puts "routing: the database routes signals up to $block_layer"
    if {$block_top != $top_level} {
        fail "the database routes signals up to $block_layer, not $top_signal"
    }
}
set flow_layers {}
foreach script [glob -nocomplain flow/*.tcl] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {match range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\{?([A-Za-z0-9]+-[A-Za-z0-9]+)} $text] {
        lappend flow_layers [list [file tail $script] $range]
    }
}
if {![llength $flow_layers] && $block_top <= 0} {
    fail "neither the database nor the flow (set_routing_layers -signal in flow/*.tcl) sets the top signal layer"
}
foreach item $flow_layers {
    lassign $item script range
    lassign [split $range -] bottom top
    set top_layer [$tech findLayer $top]
    if {$top_layer eq "NULL"} {
        fail "$script: unknown layer $top"
    } elseif {[$top_layer getRoutingLevel] != $top_level} {
        fail "$script routes signals on $range, not up to $top_signal"
    } else {
        puts "routing: $script routes signals on $range"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "port [$bterm getName] has a pin on [$layer getName], above $top_signal"
            }
        }
    }
}
set masters_seen {}
foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] in $masters_seen} continue
    lappend masters_seen [$master getName]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                    fail "[$master getName]/[$mterm getName] has a pin on [$layer getName], above $top_signal"
                }
            }
        }
    }
}

# SCAN
# With CHECK_SCAN unset the scan checks run once the database holds scan flops.
set flops {}
set plain {}
set latches {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    # Spare flops have a tied clock and stay off the chains until a metal change puts them to use.
    if {[string match spare_* [$inst getName]]} {
        if {[string match SDF* $master_name]} {
            incr spare_flops
        }
        continue
    }
    if {[string match SDF* $master_name]} {
        lappend flops $inst
    } elseif {[regexp {^DFF} $master_name]} {
        lappend plain $inst
    } elseif {[regexp {^(DHL|DLL)} $master_name]} {
        lappend latches $inst
    }
}
set check_scan [expr {[info exists ::env(CHECK_SCAN)] ? $::env(CHECK_SCAN) : ([llength $flops] > 0)}]
if {!$check_scan} {
    puts "scan: not checked at this stage ([llength $plain] plain flops, [llength $flops] scan flops)"
} else {
    set chain_count 8
    set chain_limit 1500
    set chains_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "[file dirname $database]/scan_chains.txt"}]
    if {![llength $flops]} {
        fail "scan is expected, but the database holds no scan flop"
    }
    if {[llength $plain]} {
        fail "[llength $plain] flops are not scan flops (first: [[lindex $plain 0] getName] [[[lindex $plain 0] getMaster] getName])"
    }
    if {![file isfile $chains_file]} {
        stop "scan chain list $chains_file not found"
    }

    # Chain list: chain, position, instance, cell, clock root.
    set handle [open $chains_file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $lines 0] ne "chain position instance cell clock_root"} {
        stop "$chains_file does not begin with its header line"
    }
    set chains [dict create]
    set line_number 1
    foreach line [lrange $lines 1 end] {
        incr line_number
        # Names keep the database's escaped brackets, so the line is split on blanks, not as a list.
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 1]]} {
            stop "$chains_file line $line_number cannot be read: $line"
        }
        lassign $fields chain position name cell root
        if {$chain < 0 || $chain >= $chain_count} {
            stop "$chains_file line $line_number: chain $chain out of range"
        }
        set expected [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
        if {$position != $expected} {
            stop "$chains_file line $line_number: position $position, expected $expected"
        }
        dict lappend chains $chain $name
    }

    # Buffered copies of test_mode, which the scan output gates take.
    set test_nets {}
    set frontier [list [[$block findBTerm test_mode] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $test_nets $net]} continue
        dict set test_nets $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }

    # Scan inputs reached from a net through buffers, inverters and the scan output gates:
    # SI of a scan flop, D of a lock-up latch, or an output port.
    # Bus ports are stored as name[n] by OpenROAD and as name\[n\] by some readers.
proc scan_port {name chain} {
    set port [$::block findBTerm "$name\[$chain\]"]
    if {$port eq "NULL"} {
        set port [$::block findBTerm "$name\\\[$chain\\\]"]
    }
    return $port
}

proc scan_loads {start} {
        set found {}
        set frontier [list $start 0]
        set seen [dict create]
        while {[llength $frontier]} {
            set frontier [lassign $frontier net depth]
            if {$net eq "NULL" || [dict exists $seen $net] || $depth > 32} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found "port [$bterm getName]"
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* $master_name] && $pin eq "SI"} {
                    lappend found [$inst getName]
                } elseif {[regexp {^(DHL|DLL)} $master_name] && $pin eq "D"} {
                    lappend found [$inst getName]
                } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
                    lappend frontier [[$inst findITerm Y] getNet] [expr {$depth + 1}]
                } elseif {[regexp {^AND2} $master_name]} {
                    set gated 0
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $::test_nets [$other getNet]]} {
                            set gated 1
                        }
                    }
                    if {$gated && ![dict exists $::test_nets $net]} {
                        lappend frontier [[$inst findITerm Y] getNet] [expr {$depth + 1}]
                    }
                }
            }
        }
        return $found
    }

    set listed [dict create]
    set lockups 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {![dict exists $chains $chain]} {
            fail "chain $chain is not in $chains_file"
            continue
        }
        set members [dict get $chains $chain]
        set flop_count 0
        set port_in [scan_port scan_in $chain]
        set port_out [scan_port scan_out $chain]
        if {$port_in eq "NULL" || $port_out eq "NULL"} {
            fail "chain $chain has no scan_in or scan_out port"
            continue
        }
        set net [$port_in getNet]
        set from [$port_in getName]
        set broken 0
        foreach name [concat $members [list "port [$port_out getName]"]] {
            set loads [scan_loads $net]
            if {[lsearch -exact $loads $name] < 0} {
                fail "chain $chain: $from does not reach [string map {"port " ""} $name] (it reaches [lrange $loads 0 2])"
                set broken 1
                break
            }
            if {[string match "port *" $name]} break
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "chain $chain: $name is not in the database"
                set broken 1
                break
            }
            dict set listed $name $chain
            if {[string match SDF* [[$inst getMaster] getName]]} {
                incr flop_count
                set net [[$inst findITerm QN] getNet]
            } else {
                incr lockups
                set net [[$inst findITerm Q] getNet]
            }
            set from $name
        }
        puts [format "scan: chain %d, %d flops, %s" $chain $flop_count [expr {$broken ? "broken" : "traced from scan_in to scan_out"}]]
        if {$flop_count > $chain_limit} {
            fail "chain $chain holds $flop_count flops, more than $chain_limit"
        }
    }
    if {[dict size $chains] != $chain_count} {
        fail "[dict size $chains] chains in $chains_file, not $chain_count"
    }
    set unchained 0
    foreach inst $flops {
        if {![dict exists $listed [$inst getName]]} {
            incr unchained
        }
    }
    if {$unchained} {
        fail "$unchained of [llength $flops] scan flops are on no chain"
    }
    puts "scan: [llength $flops] scan flops, $lockups lock-up latches on [dict size $chains] chains"
    if {$spare_flops} {
        puts "scan: $spare_flops spare flops left out"
    }
}

if {[llength $failures]} {
    puts "check_floorplan: FAIL, [llength $failures] failure(s) in $database"
    exit 1
}
puts "check_floorplan: PASS ($database)"
