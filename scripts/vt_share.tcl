proc stop {message} {
    puts "FAIL $message"
    puts "vt_share: FAIL"
    exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
if {![file isfile $database]} {
    stop "database $database not found"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# CELLS BY THRESHOLD
# Taps, fill and decap cells carry no logic and are left out, so they cannot dilute the share.
set count [dict create SLVT 0 LVT 0 RVT 0]
set area [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
set tap_count 0
set tap_area 0.0
set fill_count 0
set fill_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        incr tap_count
        set tap_area [expr {$tap_area + $cell_area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        incr fill_count
        set fill_area [expr {$fill_area + $cell_area}]
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        stop "cell [$inst getName] ($name) has no ASAP7 threshold flavour"
    }
    set vt [dict get {SL SLVT L LVT R RVT} $flavour]
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + $cell_area}]
}
set total [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
if {$total == 0} {
    stop "$database holds no standard cell"
}
set logic_area [expr {[dict get $area SLVT] + [dict get $area LVT] + [dict get $area RVT]}]

puts "vt_share: $database"
puts [format "  %-6s %8s %7s %12s %7s" vt cells share "area um2" share]
foreach vt {SLVT LVT RVT} {
    puts [format "  %-6s %8d %6.2f%% %12.1f %6.2f%%" $vt [dict get $count $vt] \
        [expr {100.0 * [dict get $count $vt] / $total}] [dict get $area $vt] \
        [expr {100.0 * [dict get $area $vt] / $logic_area}]]
}
puts [format "  %-6s %8d %7s %12.1f" all $total "" $logic_area]

# UTILIZATION
# Fill of a routed database is left out, so that the figure compares with the placed one.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placeable [expr {$core_area - $macro_area}]
puts [format "  core %.1f um2, macros %.1f um2, taps %d cells %.1f um2, fill %d cells %.1f um2" $core_area \
    $macro_area $tap_count $tap_area $fill_count $fill_area]
puts [format "  utilization: %.2f%% of the core (cells, taps and macros), %.2f%% of the area outside the macros (cells and taps)" \
    [expr {100 * ($logic_area + $tap_area + $macro_area) / $core_area}] \
    [expr {100 * ($logic_area + $tap_area) / $placeable}]]

# The specification allows SLVT on at most 25% of the cells.
set share [expr {100.0 * [dict get $count SLVT] / $total}]
if {$share > 25.0} {
    puts [format "FAIL SLVT share %.2f%% of %d cells is above 25%%" $share $total]
    puts "vt_share: FAIL"
    exit 1
}
puts [format "vt_share: PASS, SLVT %.2f%% of %d cells" $share $total]
