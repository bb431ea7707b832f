source flow/setup.tcl
if {[llength $corners] != 1} {
    error "the clock report reads one corner a session, not $corners"
}
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "cts"}]
read_db $build_dir/[dict get {cts 4_cts final 7_final} $stage].odb
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set flow_free_test_pins 1
}
read_sdc constraints/$mode.sdc
if {$stage eq "final"} {
    # The timer sees extracted parasitics only through a SPEF, the one written with the views.
    set spef $build_dir/views/${design_top}_[lindex $corners 0].spef
    if {![file exists $spef]} {
        error "no $spef: write the views first"
    }
    read_spef $spef
} else {
    set_parasitic_estimates
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set name [string tolower "${stage}_${mode}_[lindex $corners 0]"]

# CLOCK ROOTS
# Every register and SRAM clock pin is counted under the cell that starts its domain: the core
# mux's joining cell, a scan clock mux or a port. Buffers and clock gates are walked through.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
}
set root_of_net [dict create]
set arrivals [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {![get_property $pin is_register_clock] && ![string match */clk [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $root_of_net $net]} {
        dict set root_of_net $net [clock_root $net]
    }
    dict lappend arrivals [dict get $root_of_net $net] $arrival
}

# REPORT
set report [open $report_dir/${name}_clocks.txt w]
puts $report "stage $stage, mode $mode, corner [lindex $corners 0]"
# Path ends live only until the next search, so each is read at once.
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts $report [format "%s worst slack %.1f ps at %s, TNS %.1f ps" $check [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path pin]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
puts $report ""
puts $report [format "%-30s %6s %9s %9s %7s" "clock root" sinks "min ps" "max ps" "skew"]
dict for {root values} $arrivals {
    set values [lsort -real $values]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    puts $report [format "%-30s %6d %9.1f %9.1f %7.1f" $root [llength $values] $earliest $latest [expr {$latest - $earliest}]]
}
puts $report ""
close $report
report_clock_skew -digits 1 >> $report_dir/${name}_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${name}_clocks.txt
