proc stop {message} {
    puts "FAIL $message"
    puts "power_report: FAIL"
    exit 1
}

# INPUTS
foreach name {CHECK_DB POWER_SAIF POWER_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set database $::env(CHECK_DB)
set saif $::env(POWER_SAIF)
foreach file [list $database $saif] {
    if {![file isfile $file]} {
        stop "$file not found"
    }
}
set threads [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set ::env(THREADS) $threads
set ::env(FLOW_MODE) fast
set ::env(FLOW_CORNERS) {TT SS}
set corners $::env(FLOW_CORNERS)
set breakdown_corner [expr {[info exists ::env(POWER_BREAKDOWN)] ? $::env(POWER_BREAKDOWN) : ""}]
if {$breakdown_corner ne "" && $breakdown_corner ni $corners} {
    stop "no corner $breakdown_corner for the breakdown, only $corners"
}
source flow/setup.tcl
read_db $database

# CONSTRAINTS AND PARASITICS
# A database with a clock tree is timed with propagated clocks.
set block [ord::get_db_block]
set tree_cells 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr tree_cells
    }
}
set ::clock_tree_built [expr {$tree_cells > 0}]
read_sdc constraints/fast.sdc
source scripts/parasitics.tcl
set parasitics [load_parasitics $database $corners]
puts "power_report: $database, parasitics $parasitics"

# ACTIVITY
# The annotation report gives a pin count for each source of activity and for unannotated pins.
utl::redirectStringBegin
read_saif -scope $::env(POWER_SCOPE) $saif
report_activity_annotation
set annotation [utl::redirectStringEnd]
puts $annotation
set sources [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*([A-Za-z][A-Za-z ]*?)\s+(\d+)\s*$} $line -> source count]} {
        dict set sources [string tolower $source] $count
    }
}
if {![dict exists $sources unannotated]} {
    stop "cannot read the activity annotation report"
}
set total 0
dict for {source count} $sources {
    incr total $count
}
set annotated [expr {$total - [dict get $sources unannotated]}]
if {$total == 0} {
    stop "the activity annotation report counts no pin"
}
set coverage [expr {100.0 * $annotated / $total}]
puts [format "POWER annotated %d %d %.2f" $annotated $total $coverage]
if {$coverage < 90.0} {
    stop [format "only %.1f%% of the pins annotated from %s" $coverage $saif]
}

# POWER BY GROUP
foreach corner $corners {
    utl::redirectStringBegin
    report_power -corner $corner -digits 6
    set report [utl::redirectStringEnd]
    set groups {}
    foreach line [split $report "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
            foreach value [list $internal $switching $leakage $sum] {
                if {![string is double -strict $value]} {
                    stop "cannot read the power report line: $line"
                }
            }
            lappend groups $group
            puts "POWER $corner $group $internal $switching $leakage $sum"
        }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
        if {$group ni $groups} {
            stop "report_power at $corner has no $group line"
        }
    }
}

# IDLE SOURCES
# With POWER_BREAKDOWN naming a corner, the power of every standard cell at that corner is added
# up twice: by threshold flavour, and by source. The sources are the parts of the clock network,
# the logic of each unit in the core and the clk_cap and pclk domains. Logic that no register
# clocks takes the unit of the nearest register, SRAM or input port that drives it.
if {$breakdown_corner ne ""} {
    set corner $breakdown_corner
    set scene [sta::find_scene $corner]
    set port_domains {cap_* clk_cap apb_* pclk}

    proc cell_kind {master} {
        if {[regexp {^ICG} $master]} {
            return gate
        }
        if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
            return register
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return buffer
        }
        return logic
    }

    # Unit of a register or SRAM from its name, with the lanes taken together.
    proc unit_of {name} {
        set name [string map {\\ {}} $name]
        regsub {\$.*$} $name {} name
        set parts [split $name .]
        set unit [lindex $parts 0]
        regsub {^lane\[\d+\]} $unit {lane[*]} unit
        regsub {\[\d+\]$} $unit {} unit
        if {([string match lane* $unit] || $unit eq "sequencer_unit") && [llength $parts] > 2} {
            append unit .[lindex $parts 1]
        }
        if {[regexp {^scan_lockup} $unit]} {
            return "scan lockup latches"
        }
        if {[regexp {_reset_.*sync$} $unit]} {
            return "reset synchronizers"
        }
        return $unit
    }

    # Clocks on every net, from the pins that drive it
    set block [ord::get_db_block]
    set net_clocks [dict create]
    set cells {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        lappend cells [list $inst $db_inst $master $flavour]
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_driver]} continue
            set clocks {}
            foreach clock [get_property $pin clocks] {
                lappend clocks [get_name $clock]
            }
            if {[llength $clocks]} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL"} {
                    dict set net_clocks [$net getName] [lsort -unique $clocks]
                }
            }
        }
        $pins finish
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                dict lappend net_clocks [[$bterm getNet] getName] [get_name $clock]
            }
        }
    }
    if {![dict size $net_clocks]} {
        stop "no clock reaches any net, so the clock network cannot be told apart"
    }

    # Clock cells: gates, every other cell but a register that drives a clock net, and the
    # buffers and inverters that a clock net feeds, which include the tree's dummy loads.
    set kind [dict create]
    set clock_cells [dict create]
    foreach cell $cells {
        lassign $cell inst db_inst master flavour
        set name [$db_inst getName]
        dict set kind $name [cell_kind $master]
        if {[dict get $kind $name] eq "register"} continue
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $net_clocks [$net getName]]} continue
            if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && [dict get $kind $name] eq "buffer")} {
                dict set clock_cells $name [dict get $net_clocks [$net getName]]
                if {[$iterm isOutputSignal]} break
            }
        }
        if {[dict get $kind $name] eq "gate" && ![dict exists $clock_cells $name]} {
            dict set clock_cells $name {}
        }
    }

    # Root gates: gates whose buffer tree reaches a register clock pin. Every clock cell of that
    # tree is behind the gate.
    set behind [dict create]
    set root_gates {}
    foreach {name clocks} $clock_cells {
        if {[dict get $kind $name] ne "gate"} continue
        set queue [list [$block findInst $name]]
        set tree {}
        set sinks 0
        while {[llength $queue]} {
            set queue [lassign $queue inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    set load_name [$load_inst getName]
                    if {![dict exists $kind $load_name]} continue
                    if {[dict get $kind $load_name] eq "register" && [[$load getMTerm] getSigType] eq "CLOCK"} {
                        incr sinks
                    } elseif {[dict get $kind $load_name] eq "buffer" && [dict exists $clock_cells $load_name]
                              && $load_name ni $tree} {
                        lappend tree $load_name
                        lappend queue $load_inst
                    }
                }
            }
        }
        if {$sinks} {
            lappend root_gates $name
            foreach cell $tree {
                dict set behind $cell $name
            }
        }
    }
    if {![llength $root_gates]} {
        stop "no clock gate drives a register, so no root gate is found"
    }

    # Above the root gates: every clock cell on the way from the ports to a root gate clock pin.
    set above [dict create]
    set queue {}
    foreach name $root_gates {
        lappend queue [[$block findInst $name] findITerm CLK]
    }
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {![dict exists $clock_cells $name] || [dict exists $above $name] || $name in $root_gates} continue
            dict set above $name 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $net_clocks [[$input getNet] getName]]} {
                    lappend queue $input
                }
            }
        }
    }

    # Domain and unit of the logic: registers by their clock and name, SRAMs by name, input
    # ports by their interface. The other cells take the label of the nearest source before them.
    set label [dict create]
    set queue {}
    foreach cell $cells {
        lassign $cell inst db_inst master flavour
        set name [$db_inst getName]
        if {[dict get $kind $name] ne "register"} continue
        set clocks {}
        foreach iterm [$db_inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                set net_name [[$iterm getNet] getName]
                if {[dict exists $net_clocks $net_name]} {
                    set clocks [dict get $net_clocks $net_name]
                }
            }
        }
        if {$clocks in {clk_cap pclk}} {
            dict set label $name "$clocks, logic"
        } else {
            dict set label $name "logic, [unit_of $name]"
        }
        lappend queue $db_inst
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set label [$inst getName] "logic, [unit_of [$inst getName]]"
            lappend queue $inst
        }
    }
    set port_queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set port_label "logic, input ports"
        foreach {pattern domain} $port_domains {
            if {[string match $pattern [$bterm getName]]} {
                set port_label "$domain, logic"
            }
        }
        lappend port_queue [list [$bterm getNet] $port_label]
    }
    proc label_loads {net source_label} {
        upvar label label kind kind clock_cells clock_cells next next
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set name [$inst getName]
            if {[dict exists $label $name] || ![dict exists $kind $name] || [dict exists $clock_cells $name]} continue
            dict set label $name $source_label
            lappend next $inst
        }
    }
    set next {}
    foreach item $port_queue {
        label_loads {*}$item
    }
    while {[llength $queue] || [llength $next]} {
        set queue [concat $queue $next]
        set next {}
        foreach inst $queue {
            set source_label [dict get $label [$inst getName]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    label_loads [$iterm getNet] $source_label
                }
            }
        }
        set queue {}
    }

    # Sums
    set totals [dict create]
    proc add_power {key power} {
        upvar totals totals
        if {![dict exists $totals $key]} {
            dict set totals $key {0 0.0 0.0 0.0 0.0}
        }
        lassign [dict get $totals $key] count internal switching leakage total
        lassign $power cell_internal cell_switching cell_leakage cell_total
        dict set totals $key [list [incr count] [expr {$internal + $cell_internal}] \
            [expr {$switching + $cell_switching}] [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}]]
    }
    foreach cell $cells {
        lassign $cell inst db_inst master flavour
        set name [$db_inst getName]
        set power [sta::instance_power $inst $scene]
        add_power [list threshold [dict get {SL SLVT L LVT R RVT} $flavour]] $power
        if {[dict exists $clock_cells $name]} {
            set clocks [dict get $clock_cells $name]
            if {$clocks in {clk_cap pclk}} {
                set source "$clocks, clock tree"
            } elseif {$name in $root_gates} {
                set source "clock, root gates"
            } elseif {[dict exists $above $name]} {
                set source "clock, from the ports to the root gates"
            } elseif {[dict exists $behind $name]} {
                set source "clock, behind the root gates"
            } elseif {$clocks eq "clk_safe"} {
                set source "clock, ungated branches on clk_safe"
            } else {
                set source "clock, ungated branches on clk_fast"
            }
        } elseif {[dict exists $label $name]} {
            set source [dict get $label $name]
        } else {
            set source "logic, tie cells and undriven"
        }
        add_power [list source $source] $power
    }
    dict for {key values} $totals {
        lassign $key group name
        puts [format "BREAKDOWN %s %s %d %.6e %.6e %.6e %.6e %s" $corner $group {*}$values $name]
    }
}
puts "power_report: done"
