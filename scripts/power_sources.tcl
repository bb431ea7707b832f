# Prints the [power] feed points for the sign-off configuration: one on each M9 supply pin, at
# the middle of the pin, where the chip grid's via stack lands on the strap.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/2_pdn.odb"}]
if {![file exists $database]} {
    error "database $database not found"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    if {![llength $points]} {
        error "$net_name has no M9 pin"
    }
    puts "sources.$net_name = \[[join [lsort -unique $points] {, }]\]"
}
