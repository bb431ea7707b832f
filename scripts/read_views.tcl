source flow/setup.tcl

set view_dir [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/7_final.v"}]
set view_count 0
set failures 0

# Reads one view back and prints its line. The reading body may raise an error, and a warning or
# error that a tool prints while it runs fails the view as well. The checking body then returns a
# short note or raises an error.
proc read_back {view reading checking} {
    incr ::view_count
    utl::teeStringBegin
    set failed [catch {uplevel #0 $reading} note]
    set log [utl::teeStringEnd]
    if {$failed} {
        # A tool error returns only its message number, and the line that it printed says more.
        regexp -line {^\[ERROR [A-Z]+-[0-9]+\].*$} $log note
    } else {
        set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
        if {[llength $messages]} {
            set failed 1
            set note "[llength $messages] tool messages, the first: [lindex $messages 0]"
        } else {
            set failed [catch {uplevel #0 $checking} note]
        }
    }
    if {$failed} {
        incr ::failures
        puts "read_views: FAIL $view: [lindex [split $note \n] 0]"
        return 0
    }
    puts "read_views: ok   $view: $note"
    return 1
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "$path not found"
    }
}

# KIT LEF
# These are the kit's own files, and a failure here stops the check.
if {[catch {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
} message]} {
    puts "read_views: FAIL kit LEF: $message"
    exit 1
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# NETLIST
# Linked against the kit's Liberty and LEF and the SRAM views, as the chip netlist will be.
set netlist_linked [read_back [file tail $netlist] {
    require_file $netlist
    read_verilog $netlist
    link_design $design_top
} {
    set unlinked {}
    set sram_count 0
    foreach cell [get_cells *] {
        set liberty_cell [$cell liberty_cell]
        if {$liberty_cell eq "NULL"} {
            lappend unlinked [get_full_name $cell]
        } elseif {[get_name $liberty_cell] in $macro_masters} {
            incr sram_count
        }
    }
    if {[llength $unlinked]} {
        error "[llength $unlinked] instances have no Liberty cell: [join [lrange $unlinked 0 4] {, }]"
    }
    set instance_count [llength [get_cells *]]
    set db_count [llength [[ord::get_db_block] getInsts]]
    if {$db_count != $instance_count} {
        error "$instance_count instances linked, but $db_count have a LEF master"
    }
    set netlist_ports [dict create]
    foreach port [get_ports *] {
        dict set netlist_ports [get_full_name $port] [get_property $port direction]
    }
    format "%d instances, %d SRAMs, %d ports, every cell linked" $instance_count $sram_count \
        [dict size $netlist_ports]
}]

# ABSTRACT
# Signal pins must lie on M1 to M7 and the supply pins on M9, and the signal pins must be the
# netlist's ports.
set lef_file $view_dir/$design_top.lef
read_back [file tail $lef_file] {
    require_file $lef_file
    read_lef -library $lef_file
} {
    set master [$db findMaster $design_top]
    if {$master eq "NULL"} {
        error "no macro $design_top in $lef_file"
    }
    if {[$master getType] ne "BLOCK"} {
        error "macro $design_top is of class [$master getType], not BLOCK"
    }
    set lef_ports [dict create]
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    lappend layers [$layer getName]
                }
            }
        }
        set layers [lsort -unique $layers]
        if {![llength $layers]} {
            error "pin $name has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {$layers ne "M9"} {
                error "supply pin $name is on [join $layers {, }], not M9"
            }
            lappend supplies $name
            continue
        }
        foreach layer $layers {
            if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
                error "signal pin $name is on $layer"
            }
        }
        dict set lef_ports $name [string tolower [$mterm getIoType]]
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        error "supply pins are {$supplies}, not VDD and VSS"
    }
    if {$netlist_linked} {
        foreach {name direction} $netlist_ports {
            if {![dict exists $lef_ports $name]} {
                error "netlist port $name has no pin"
            }
            if {[dict get $lef_ports $name] ne $direction} {
                error "pin $name is [dict get $lef_ports $name], the netlist port $direction"
            }
        }
        if {[dict size $lef_ports] != [dict size $netlist_ports]} {
            error "[dict size $lef_ports] signal pins for [dict size $netlist_ports] netlist ports"
        }
    }
    format "%.3f x %.3f um, %d signal pins, VDD and VSS on M9, %d obstructions" \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [dict size $lef_ports] [llength [$master getObstructions]]
}

# TIMING MODELS
# The first model read for a corner sets the cell's arcs for that corner, and the mon models
# differ from it by design, so the arc comparison message is held back while they are read.
foreach mode {fast mon} {
    foreach corner $corners {
        set model ${design_top}_${mode}_$corner
        read_back $model.lib {
            require_file $view_dir/$model.lib
            if {$mode eq "mon"} {
                suppress_message STA 1111
            }
            set status [catch {read_liberty -corner $corner $view_dir/$model.lib} message]
            unsuppress_message STA 1111
            if {$status} {
                error $message
            }
        } {
            set library [sta::find_liberty $model]
            if {$library eq "NULL"} {
                error "no library $model in $model.lib"
            }
            set model_cell [$library find_liberty_cell $design_top]
            if {$model_cell eq "NULL"} {
                error "no cell $design_top in library $model"
            }
            set model_ports [dict create]
            foreach pin [get_lib_pins $model/$design_top/*] {
                if {![$pin is_bus]} {
                    dict set model_ports [get_name $pin] [sta::liberty_port_direction $pin]
                }
            }
            set arc_count [llength [$model_cell timing_arc_sets]]
            if {!$arc_count} {
                error "cell $design_top has no timing arc"
            }
            if {$netlist_linked} {
                foreach {name direction} $netlist_ports {
                    if {![dict exists $model_ports $name]} {
                        error "netlist port $name has no pin"
                    }
                    if {[dict get $model_ports $name] ne $direction} {
                        error "pin $name is [dict get $model_ports $name], the netlist port $direction"
                    }
                }
                set extra [lsort [dict keys [dict remove $model_ports {*}[dict keys $netlist_ports]]]]
                if {$extra ni {{} {VDD VSS}}} {
                    error "pins not in the netlist: [join [lrange $extra 0 4] {, }]"
                }
            }
            format "library %s, cell %s, %d pins, %d timing arc sets" $model $design_top \
                [dict size $model_ports] $arc_count
        }
    }
}

# PARASITICS
# A loaded net without parasitics would be timed as ideal. Drivers without a load, such as the
# dummy clock loads, are left out.
proc unannotated_loads {name} {
    sta::redirect_string_begin
    report_parasitic_annotation -name $name -report_unannotated
    set listing [sta::redirect_string_end]
    set block [ord::get_db_block]
    set missing {}
    set driver_count 0
    foreach line [split $listing "\n"] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} continue
        incr driver_count
        if {[regexp {^(.+)/([^/]+)$} $driver -> inst_name pin_name]} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        } else {
            set bterm [$block findBTerm [string map {\\ {}} $driver]]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads} {
            lappend missing $driver
        }
    }
    return [list $driver_count $missing]
}

foreach corner $corners {
    set spef $view_dir/${design_top}_$corner.spef
    read_back [file tail $spef] {
        if {!$netlist_linked} {
            error "not read, the netlist did not link"
        }
        require_file $spef
        read_spef -name $corner -corner $corner $spef
    } {
        lassign [unannotated_loads $corner] driver_count missing
        if {[llength $missing]} {
            error "[llength $missing] loaded nets lack parasitics: [join [lrange $missing 0 4] {, }]"
        }
        format "every loaded net annotated, %d drivers without a load and without parasitics" $driver_count
    }
}

# MODE CONSTRAINTS
# This OpenSTA keeps no separate constraint set per mode that can be relied on, so the modes are
# read one after another into one set. An object that the netlist lacks still shows as a warning,
# and each clock that a file creates must exist after it is read.
foreach mode {fast mon shift} {
    set sdc $view_dir/${design_top}_$mode.sdc
    read_back [file tail $sdc] {
        if {!$netlist_linked} {
            error "not read, the netlist did not link"
        }
        require_file $sdc
        read_sdc $sdc
    } {
        set file [open $sdc]
        set created [regexp -all -inline -line {^create_clock -name (\S+)} [read $file]]
        close $file
        set clocks {}
        foreach {line clock} $created {
            if {![llength [get_clocks -quiet $clock]]} {
                error "clock $clock is not defined after the read"
            }
            lappend clocks $clock
        }
        if {![llength $clocks]} {
            error "no clock created"
        }
        format "clocks %s" [join $clocks {, }]
    }
}

if {$failures} {
    puts "read_views: FAIL, $failures of $view_count views did not read back"
    exit 1
}
puts "read_views: PASS, $view_count views read back"
