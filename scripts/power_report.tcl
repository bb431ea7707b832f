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
    report_power -corner $corner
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
puts "power_report: done"
