proc stop {message} {
    puts "FAIL $message"
    puts "clock_report: FAIL"
    exit 1
}

# TABLE OF RUNS
# With CLOCK_RUNS (mode, corner and log of each run), the results of the runs are put in one table
# by domain and port, and no database is read. A run without its result lines and verdict is
# reported as not run, and the table then fails.
if {[info exists ::env(CLOCK_RUNS)]} {
    set runs $::env(CLOCK_RUNS)
    if {![llength $runs] || [llength $runs] % 3} {
        stop "CLOCK_RUNS must list mode, corner and log for each run"
    }
    set columns {}
    set clocks_of [dict create]
    set values [dict create]
    set databases {}
    set parasitics {}
    set failures 0
    foreach {mode corner log} $runs {
        set column "$mode $corner"
        lappend columns $column
        if {![file isfile $log]} {
            puts "FAIL $mode $corner: no log $log"
            incr failures
            continue
        }
        set file [open $log]
        set text [read $file]
        close $file
        set header [regexp -line -inline "^clock_report: (\\S+), mode $mode, corner $corner, parasitics (.*)$" $text]
        set verdict [regexp -line "^clock_report: (PASS in mode $mode at $corner|FAIL, \[0-9\]+ failure)" $text]
        if {![llength $header] || !$verdict || ![regexp -line {^result clock } $text]} {
            puts "FAIL $mode $corner: $log holds no finished run of that mode and corner"
            incr failures
            continue
        }
        lappend databases [lindex $header 1]
        lappend parasitics "$corner [lindex $header 2]"
        dict set clocks_of $column {}
        foreach line [split $text "\n"] {
            if {[regexp {^result clock (\S+) 0$} $line -> clock]} {
                dict lappend clocks_of $column $clock
            } elseif {[regexp {^result clock (\S+) (\d+) (\S+) (\S+)$} $line -> clock count low high]} {
                dict lappend clocks_of $column $clock
                dict set values $column port $clock [format "%.1f/%.1f" $low $high]
            } elseif {[regexp {^result domain (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> domain clock count low high skew]} {
                dict set values $column skew [list $domain $clock] [format "%.1f" $skew]
                dict set values $column latency [list $domain $clock] [format "%.1f/%.1f" $low $high]
            } elseif {[string match result* $line]} {
                stop "cannot read the result line of $log: $line"
            }
        }
    }
    set databases [lsort -unique $databases]
    if {[llength $databases] > 1} {
        puts "FAIL the runs read different databases: [join $databases {; }]"
        incr failures
    }

    # Every domain on every clock that can reach it, and those that a run found beyond them.
    set rows {}
    foreach domain {clk_core clk_fast clk_safe clk_cap pclk} {
        set own [expr {$domain eq "clk_core" ? {clk_fast clk_safe} : $domain}]
        foreach clock [concat $own scan_clk] {
            lappend rows [list $domain $clock]
        }
    }
    dict for {column table} $values {
        if {[dict exists $table skew]} {
            foreach row [dict keys [dict get $table skew]] {
                if {$row ni $rows} {
                    lappend rows $row
                }
            }
        }
    }
    set ports {clk_fast clk_safe clk_cap pclk scan_clk}

    # A cell is a figure of its run, or says plainly why there is none.
    proc cell {column kind key clock} {
        if {![dict exists $::clocks_of $column]} {
            return "not run"
        }
        if {$clock ni [dict get $::clocks_of $column]} {
            return "no clock"
        }
        if {![dict exists $::values $column $kind $key]} {
            return "no sinks"
        }
        return [dict get $::values $column $kind $key]
    }
    proc print_table {title labels kind keys clocks} {
        set line [format "  %-24s" $title]
        foreach column $::columns {
            append line [format " %13s" $column]
        }
        puts $line
        foreach label $labels key $keys clock $clocks {
            set line [format "  %-24s" $label]
            foreach column $::columns {
                append line [format " %13s" [cell $column $kind $key $clock]]
            }
            puts $line
        }
    }
    puts "clock_report: table of [llength $columns] runs on [join $databases {, }]"
    foreach source [lsort -unique $parasitics] {
        puts "  parasitics at $source"
    }
    set labels [lmap row $rows {format "%s (%s)" {*}$row}]
    set clocks [lmap row $rows {lindex $row 1}]
    print_table "skew ps, domain (clock)" $labels skew $rows $clocks
    puts ""
    print_table "min/max ps, domain" $labels latency $rows $clocks
    puts ""
    print_table "min/max ps, clock port" $ports port $ports $ports
    if {$failures} {
        puts "clock_report: FAIL, $failures fault(s) in the runs of the table"
        exit 1
    }
    puts "clock_report: table complete"
    exit
}

# INPUTS
# One mode and one corner a session, so that no latency mixes corners.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/4_cts.odb"}]
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "fast"}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
if {$mode ni {fast mon shift}} {
    stop "mode $mode is not fast, mon or shift"
}
if {$corner ni {SS TT FF}} {
    stop "corner $corner is not SS, TT or FF"
}
if {![file isfile $database]} {
    stop "database $database not found"
}
set sdc_file constraints/$mode.sdc
if {![file isfile $sdc_file]} {
    stop "constraints $sdc_file not found"
}
set threads [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set ::env(THREADS) $threads
set ::env(FLOW_MODE) $mode
set ::env(FLOW_CORNERS) $corner
source flow/setup.tcl
read_db $database

# CONSTRAINTS
# Skew and insertion are properties of the tree, so the OCV derates of the constraints are taken
# off after the read. Slack keeps them in sign-off.
# Shift holds test_mode and scan_en as sign-off does. The run-time copy of the sequential library
# that setup.tcl reads passes the clock through the held clock gates.
set ::clock_tree_built 1
set flow_free_test_pins 0
read_sdc $sdc_file
unset_timing_derate

# PARASITICS
source scripts/parasitics.tcl
set parasitics [load_parasitics $database $corner]

# SLEW LIMIT
# The timer's max-slew check applies the constraints' set_max_transition (with -clock_path) where
# they set one and each pin's Liberty limit otherwise. Its violators are matched to the tree pins.
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set slew_violators [dict create]
set in_table 0
foreach line [split $slew_report "\n"] {
    if {[regexp {^-{20,}} $line]} {
        set in_table 1
        continue
    }
    if {!$in_table || [string trim $line] eq ""} {
        set in_table [expr {$in_table && [string trim $line] ne ""}]
        continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin_name limit slew slack]} {
        stop "cannot read the max-slew report line: $line"
    }
    dict set slew_violators $pin_name [list $slew $limit]
}

# CLOCK NETWORK
# From each clock port forward through every cell whose output carries that clock (buffers,
# inverters, gates, muxes). A register or SRAM clock pin that the clock reaches is a sink.
# A sink belongs to the domain of the last mux above it: the core mux's joining cell for the core,
# and the scan mux of each source clock for that clock's own registers, which shift clocks too.
proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}
set domain_muxes {core_join clk_core fast_scan_mux clk_fast safe_scan_mux clk_safe cap_scan_mux clk_cap apb_scan_mux pclk}
set tree_pins [dict create]
set sinks [dict create]
set branch_of [dict create]
set domain_of [dict create]
set widest_net ""
set widest_fanout 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set frontier {}
    foreach source [get_property $clock sources] {
        lappend frontier $source ungated $name
    }
    set seen [dict create]
    dict set sinks $name {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier pin branch domain]
        if {[get_property $pin is_port]} {
            set net [get_nets -quiet [get_full_name $pin]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] > $widest_fanout} {
            set widest_fanout [llength $loads]
            set widest_net [get_full_name $net]
        }
        foreach load $loads {
            if {$name ni [clock_names $load]} continue
            dict set tree_pins [get_full_name $load] $load
            set cell [get_cells -of_objects $load]
            set next_branch $branch
            if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
                set next_branch [get_full_name $cell]
            }
            set next_domain $domain
            foreach {mux mux_domain} $domain_muxes {
                if {[string match *.$mux.* [get_full_name $cell]]} {
                    set next_domain $mux_domain
                }
            }
            set passed 0
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {$name in [clock_names $output]} {
                    dict set tree_pins [get_full_name $output] $output
                    lappend frontier $output $next_branch $next_domain
                    set passed 1
                }
            }
            if {!$passed && [get_property $load is_register_clock]} {
                dict lappend sinks $name $load
                dict set branch_of $name [get_full_name $load] $branch
                dict set domain_of $name [get_full_name $load] $domain
            }
        }
    }
}
if {$widest_fanout > 100} {
    stop "no clock tree in $database: $widest_net drives $widest_fanout pins"
}

# MEASURES
# Latency is the rising arrival at each sink, from the clock port and through the mux. Each clock
# and domain also gets a result line, from which the table of runs is made.
set skew_limit 80.0
set insertion_limit 350.0
set failures 0
set results {}
puts "clock_report: $database, mode $mode, corner $corner, parasitics $parasitics"
puts [format "  %-10s %6s %9s %9s %9s %9s  %s" clock sinks "min ps" "max ps" "skew ps" "slew ps" "worst slew pin"]
set domain_slew [dict create]
foreach {key pin} $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        stop "no slew at $key"
    }
    foreach name [clock_names $pin] {
        if {![dict exists $domain_slew $name] || $slew > [lindex [dict get $domain_slew $name] 0]} {
            dict set domain_slew $name [list $slew $key]
        }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [dict get $sinks $name]
    if {![llength $pins]} {
        puts [format "  %-10s %6d   (reaches no register in this mode)" $name 0]
        lappend results "result clock $name 0"
        continue
    }
    set low ""
    set high ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
        }
    }
    set skew [expr {$high - $low}]
    lassign [dict get $domain_slew $name] slew slew_pin
    puts [format "  %-10s %6d %9.1f %9.1f %9.1f %9.1f  %s" $name [llength $pins] $low $high $skew $slew $slew_pin]
    lappend results [format "result clock %s %d %.2f %.2f" $name [llength $pins] $low $high]

    # Sinks by the clock gate above them, so that a skew between gated branches shows.
    set branches [dict create]
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set branch [dict get $branch_of $name [get_full_name $pin]]
        if {![dict exists $branches $branch]} {
            dict set branches $branch [list 0 $arrival $arrival]
        }
        lassign [dict get $branches $branch] count branch_low branch_high
        dict set branches $branch [list [incr count] [expr {min($branch_low, $arrival)}] [expr {max($branch_high, $arrival)}]]
    }
    if {[dict size $branches] > 1} {
        foreach branch [lsort [dict keys $branches]] {
            lassign [dict get $branches $branch] count branch_low branch_high
            puts [format "    %-38s %6d %9.1f %9.1f" $branch $count $branch_low $branch_high]
        }
    }
    # SKEW BY DOMAIN
    # The registers behind the core mux form the core clock domain. The flops of the mux's own
    # synchronizers and monitors take the source clock before the mux and form a domain of their
    # own, whose paths into the core are synchronized crossings. Skew is judged in each.
    set domains [dict create]
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set domain [dict get $domain_of $name [get_full_name $pin]]
        if {![dict exists $domains $domain]} {
            dict set domains $domain [list 0 $arrival $arrival]
        }
        lassign [dict get $domains $domain] count domain_low domain_high
        dict set domains $domain [list [incr count] [expr {min($domain_low, $arrival)}] [expr {max($domain_high, $arrival)}]]
    }
    foreach domain [lsort [dict keys $domains]] {
        lassign [dict get $domains $domain] count domain_low domain_high
        set domain_skew [expr {$domain_high - $domain_low}]
        puts [format "    domain %-31s %6d %9.1f %9.1f %9.1f" "$domain ($name)" $count $domain_low $domain_high $domain_skew]
        lappend results [format "result domain %s %s %d %.2f %.2f %.2f" $domain $name $count $domain_low $domain_high $domain_skew]
        if {$domain_skew > $skew_limit} {
            puts [format "FAIL %s %s %s: skew %.1f ps above %.0f ps in domain %s" $mode $corner $name $domain_skew $skew_limit $domain]
            incr failures
        }
    }
    if {$high > $insertion_limit} {
        puts [format "FAIL %s %s %s: insertion delay %.1f ps above %.0f ps" $mode $corner $name $high $insertion_limit]
        incr failures
    }
}

# SLEW AT EVERY TREE PIN
set over 0
foreach key [dict keys $tree_pins] {
    if {![dict exists $slew_violators $key]} continue
    lassign [dict get $slew_violators $key] slew limit
    if {$over < 10} {
        puts [format "FAIL %s %s: clock slew %.1f ps at %s above its limit of %.1f ps" $mode $corner $slew $key $limit]
    }
    incr over
}
puts "  [dict size $tree_pins] clock tree pins checked against their slew limits"
if {$over} {
    puts "FAIL $over clock tree pins above their slew limit"
    incr failures
}

puts [join $results "\n"]
if {$failures} {
    puts "clock_report: FAIL, $failures failure(s) in mode $mode at $corner"
    exit 1
}
puts "clock_report: PASS in mode $mode at $corner"
