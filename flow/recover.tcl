if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {SS FF}
}
source flow/setup.tcl
set input $::env(RECOVER_INPUT)
set output $::env(RECOVER_OUTPUT)
set spef [expr {[info exists ::env(RECOVER_SPEF)] ? $::env(RECOVER_SPEF) : "$build_dir/$input.spef"}]
set started [clock seconds]
read_db $build_dir/$input.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner {SS FF} {
    if {$corner ni $corners} {
        error "recover: corner $corner is not loaded, setup is judged at SS and hold at FF"
    }
}

# TIMING AS SIGNED OFF
# A threshold swap keeps the footprint, the pins and the wires, so the SPEF of the ECO database
# serves every session. Shift is timed with test_mode and scan_en held, as in the ECO stage.
set ::clock_tree_built 1
set flow_free_test_pins 0
read_sdc constraints/$mode.sdc
set_parasitic_estimates
foreach corner $corners {
    read_spef -corner $corner $spef
}
check_parasitics

# MARGINS
# Sign-off's extracted timing of R4 came within 2.1 ps of the flow's for setup and 4.1 ps for
# hold, so 12 ps of setup at SS keeps about 10 ps there. Hold may not fall below 5 ps at either
# corner, or below its value before the step where that was already lower.
set setup_margin 12
set hold_margin 5

proc setup_slack {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
}
proc hold_slack {{corner ""}} {
    if {$corner eq ""} {
        return [sta::time_sta_ui [sta::worst_slack_cmd min]]
    }
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
}

# Leakage at SS in mW, with the default activity, and the SLVT share as scripts/vt_share.tcl
# counts it.
proc leakage {} {
    set scene [sta::find_scene SS]
    set sum 0.0
    foreach inst [get_cells *] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name]]} {
            set sum [expr {$sum + [lindex [sta::instance_power $inst $scene] 2]}]
        }
    }
    return [expr {$sum * 1e3}]
}
proc slvt_share {} {
    set count [dict create SL 0 L 0 R 0]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            dict incr count $flavour
        }
    }
    set total [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
    return [list [expr {100.0 * [dict get $count SL] / $total}] [dict get $count SL] $total]
}

proc summary {label} {
    lassign [slvt_share] share slvt total
    set line [format "recover %s %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF and %.1f ps at SS, leakage %.4f mW at SS, SLVT %.2f%% of %d cells, %d slew and %d capacitance violations" \
        $::mode $label [setup_slack] [hold_slack FF] [hold_slack SS] [leakage] $share $total \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    lappend ::report_lines $line
}
set report_lines {}
summary before
set setup_limit [expr {min([setup_slack], $setup_margin)}]
set hold_limit [expr {min([hold_slack], $hold_margin)}]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]

# Names of the swapped cells on the worst path to every endpoint below the limit. Where a path
# holds none, the swapped cells that load its nets count, since their input capacitance changed.
proc failing_cells {path_delay limit cells} {
    set found [dict create]
    set ends [find_timing_paths -path_delay $path_delay -slack_max [expr {$limit - 0.01}] -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set on_path {}
        set loads {}
        set clock_loads {}
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} {
                # An input port's delay follows the load on its driving cell.
                set bterm [$::block findBTerm [get_full_name $pin]]
                if {[$pin is_driver] && $bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                    foreach load [[$bterm getNet] getITerms] {
                        lappend loads [[$load getInst] getName]
                    }
                }
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            lappend on_path [$inst getName]
            if {[$pin is_driver]} {
                foreach load [[[$inst findITerm [$pin port_name]] getNet] getITerms] {
                    lappend loads [[$load getInst] getName]
                }
            }
            set clock_loads [concat $clock_loads [clock_net_loads [$pin instance]]]
        }
        set path_found 0
        foreach name $on_path {
            if {[dict exists $cells $name]} {
                dict set found $name 1
                set path_found 1
            }
        }
        if {!$path_found} {
            foreach name $loads {
                if {[dict exists $cells $name]} {
                    dict set found $name 1
                    set path_found 1
                }
            }
        }

        # A swapped register changes the load of its leaf clock net, and so the clock arrival at
        # the registers of a path that holds no swap.
        if {!$path_found} {
            foreach name $clock_loads {
                if {[dict exists $cells $name]} {
                    dict set found $name 1
                }
            }
        }
    }
    return [list [llength $ends] [dict keys $found]]
}

# Names of the cells on the clock net of a register.
proc clock_net_loads {sta_inst} {
    set names {}
    set pins [$sta_inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![get_property $pin is_register_clock]} continue
        set iterm [[sta::sta_to_db_inst $sta_inst] findITerm [$pin port_name]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            lappend names [[$load getInst] getName]
        }
    }
    $pins finish
    return $names
}

# Names of the swapped cells that drive a net with a slew or capacitance violation.
proc overloaded_cells {cells} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line] || ![regexp {^\s*(\S+)} $line -> pin]} continue
        if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
            # The report may print a bracket of a flat name with or without its escape.
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$::block findInst [string map {\\ {} \[ \\\[ \] \\\]} $inst_name]]
            }
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        } else {
            set bterm [$::block findBTerm $pin]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        if {$net eq "NULL"} {
            error "recover: cannot find the net of $pin in the slew and capacitance report"
        }
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal] && [dict exists $cells $name]} {
                dict set found $name 1
            }
        }
    }
    return [dict keys $found]
}

# Takes back the listed swaps that overload a net, and then those on failing setup and hold
# paths, until none is left. Returns the names taken back, and stops the step if a failing path
# holds no listed swap.
proc take_back {cells {whole_round 0}} {
    upvar $cells listed
    set names {}
    while {[llength [set found [overloaded_cells $listed]]]} {
        foreach name $found {
            lassign [dict get $listed $name] inst master
            $inst swapMaster [$::db findMaster $master]
            dict unset listed $name
            lappend names $name
        }
    }
    foreach {path_delay limit} [list max $::setup_limit min $::hold_limit] {
        while {1} {
            lassign [failing_cells $path_delay $limit $listed] paths found
            if {!$paths} break
            if {![llength $found]} {
                report_checks -path_delay $path_delay -slack_max [expr {$limit - 0.01}] -group_path_count 3 \
                    -format full_clock_expanded -fields {capacitance slew input_pins nets fanout}
                if {!$whole_round || ![dict size $listed]} {
                    error "recover: $paths $path_delay paths below $limit ps in $::mode hold no swapped cell"
                }

                # The round led to a path that holds none of its swaps, so all of them go back.
                puts "recover: $paths $path_delay paths below $limit ps hold no swapped cell, the round is taken back"
                set found [dict keys $listed]
            }
            foreach name $found {
                lassign [dict get $listed $name] inst master
                $inst swapMaster [$::db findMaster $master]
                dict unset listed $name
                lappend names $name
            }
        }
    }
    return $names
}

# CELLS THAT MAY CHANGE THRESHOLD
# Only data cells move. A cell with a pin on a clock net in this mode (tree buffers, gates, muxes,
# the clock ports' buffers) keeps its master, and so do dont_touch cells. A register's clock pin
# is the only clock pin allowed, and its capacitance changes by about 3% between flavours.
proc on_clock_network {sta_inst} {
    set pins [$sta_inst pin_iterator]
    set clock 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[llength [get_property $pin clocks]] && ![get_property $pin is_register_clock]} {
            set clock 1
            break
        }
    }
    $pins finish
    return $clock
}

proc worst_slack {sta_inst} {
    set worst 1e9
    set pins [$sta_inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    $pins finish
    return $worst
}

proc twin {master flavour} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" name
    return [$::db findMaster $name]
}

set report [open $report_dir/7_recover_$mode.txt w]
if {$mode eq "fast"} {
    set candidates {}
    foreach sta_inst [get_cells *] {
        set inst [sta::sta_to_db_inst $sta_inst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $base] || [on_clock_network $sta_inst]} continue
        lappend candidates [list $sta_inst $inst]
    }
    puts "recover: [llength $candidates] SLVT and LVT data cells may move"

    # SWAP ROUNDS
    # Each round moves the cells whose worst path keeps the given slack above the margin, then
    # takes back every swap of the round on a path that fell below it. A cell taken back is not
    # offered that threshold again. SLVT cells that cannot become RVT are offered LVT last.
    set rounds {R 400 R 250 R 150 R 100 R 70 R 50 R 35 R 25 R 15 R 8 L 60 L 30 L 15 L 8}
    set refused [dict create]
    foreach {flavour budget} $rounds {
        set chosen {}
        foreach candidate $candidates {
            lassign $candidate sta_inst inst
            set master [[$inst getMaster] getName]
            if {[string match *_R $master] || ($flavour eq "L" && ![string match *_SL $master])} continue
            if {[dict exists $refused [list [$inst getName] $flavour]]} continue
            if {[worst_slack $sta_inst] >= $setup_margin + $budget} {
                lappend chosen $inst
            }
        }
        set round [dict create]
        foreach inst $chosen {
            set master [$inst getMaster]
            set target [twin [$master getName] $flavour]
            if {$target eq "NULL"} continue
            if {[odb::dbStringProperty_find $inst recover_master] eq "NULL"} {
                odb::dbStringProperty_create $inst recover_master [$master getName]
            }
            dict set round [$inst getName] [list $inst [$master getName]]
            $inst swapMaster $target
        }
        set back [take_back round 1]
        foreach name $back {
            dict set refused [list $name $flavour] 1
        }
        puts [format "recover: to %sVT with %d ps to spare, %d swapped and %d of them taken back, setup WNS %.1f ps" \
            $flavour $budget [expr {[dict size $round] + [llength $back]}] [llength $back] [setup_slack]]
    }

    # Cells left on another master than they came with
    set moves [dict create]
    puts $report "cell original final"
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst recover_master]
        if {$property eq "NULL"} continue
        set original [$property getValue]
        set final [[$inst getMaster] getName]
        if {$original ne $final} {
            regexp {_ASAP7_75t_(R|L|SL)$} $original -> from
            regexp {_ASAP7_75t_(R|L|SL)$} $final -> to
            dict incr moves "${from}VT to ${to}VT"
            puts $report "[$inst getName] $original $final"
        }
    }
    dict for {move count} $moves {
        lappend report_lines "recover fast: $count cells from $move"
    }
} else {
    # TAKING BACK IN THIS MODE
    # Every swapped cell goes back to its own master where this mode finds it on a clock path or
    # on a path below the margin.
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst recover_master]
        if {$property ne "NULL" && [[$inst getMaster] getName] ne [$property getValue]} {
            dict set swapped [$inst getName] [list $inst [$property getValue]]
        }
    }
    set back {}
    foreach sta_inst [get_cells *] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[dict exists $swapped [$inst getName]] && [on_clock_network $sta_inst]} {
            lassign [dict get $swapped [$inst getName]] inst master
            $inst swapMaster [$db findMaster $master]
            dict unset swapped [$inst getName]
            lappend back [$inst getName]
        }
    }
    set back [concat $back [take_back swapped]]
    puts $report "cell taken back to"
    foreach name $back {
        set inst [$block findInst $name]
        puts $report "$name [[$inst getMaster] getName]"
    }
    lappend report_lines "recover $mode: [llength $back] of [expr {[dict size $swapped] + [llength $back]}] swapped cells taken back"
}
close $report

# RESULT
summary after
lassign [slvt_share] share
set setup [setup_slack]
set hold [hold_slack]
set failures {}
# Judged 0.01 ps below the limits, as the paths taken back were searched.
if {$setup < $setup_limit - 0.01} {
    lappend failures [format "setup WNS %.1f ps is below %.1f ps" $setup $setup_limit]
}
if {$hold < $hold_limit - 0.01} {
    lappend failures [format "hold WNS %.1f ps is below %.1f ps" $hold $hold_limit]
}
if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $capacitance_before} {
    lappend failures "the step adds slew or capacitance violations"
}
if {$share > 25.0} {
    lappend failures [format "SLVT share %.2f%% is above 25%%" $share]
}
lappend report_lines "recover $mode: [expr {[clock seconds] - $started}] s"
set file [open $report_dir/7_recover_${mode}_summary.txt w]
puts $file [join $report_lines "\n"]
close $file
puts [lindex $report_lines end]
if {[llength $failures]} {
    error "recover $mode: [join $failures {, }]"
}
write_db $build_dir/$output.odb
write_def $build_dir/$output.def
