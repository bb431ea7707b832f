set build_dir $::env(BUILD_DIR)
read_db $build_dir/e1_netlist.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEGALIZATION OF THE NEW CELLS
# Fillers come out to free the sites, and every released cell is locked, so that only the cells of
# the patch move. The new cells' starting places are the means of their neighbours.
remove_fillers
set added [split [string trim [read [open $build_dir/reports/eco_added.txt]]] "\n"]
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $added [$inst getName]] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %s at (%.3f, %.3f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
write_db $build_dir/e2_place.odb
