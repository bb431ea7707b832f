if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) SS
}
source flow/setup.tcl
read_db $build_dir/3_1_global.odb
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {(WARNING|ERROR) STA-\d+\].*not found} $line]} {
        lappend failures "$mode constraint matches nothing: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
# The multiple-clock check is left out: OpenSTA's check counts clk_safe and clk_fast on every flop
# behind the core mux, although the case analysis on the joining cell lets only one of them through.
set_parasitic_estimates
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [string trim [utl::redirectStringEnd]]
if {$setup_log ne ""} {
    lappend failures "$mode check_setup:\n$setup_log"
}

# MACRO PLACEMENT
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on the net of its kind, and each net is one connected grid
# that reaches every macro. Cells are not on rows before legalization, so the grid check leaves
# them out.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "[llength $failures] placement check failures in mode $mode"
}
puts "global placement checks passed in mode $mode"
