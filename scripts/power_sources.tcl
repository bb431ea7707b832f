# Prints the [power] feed points for the sign-off configuration. The chip grid lands on each M9
# supply pin at the block's own strap pitch along it, so each pin gets a point every 21.6 um.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/2_pdn.odb"}]
if {![file exists $database]} {
    error "database $database not found"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 21.6
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set points {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set bottom [expr {[$box yMin] / double($dbu)}]
                set top [expr {[$box yMax] / double($dbu)}]
                for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "$net_name has no M9 pin"
    }
    puts "sources.$net_name = \[[join [lsort -unique -dictionary $points] {, }]\]"
}
