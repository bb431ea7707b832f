# Deliberate test bug: removes one spare group's XOR2 and moves another group across the core, in place.
#     FAULT_DB=build/compact/3_scan.odb openroad -no_init -no_splash -exit tests/faults/spare_cells.tcl
set path $::env(FAULT_DB)
read_db $path
set block [ord::get_db_block]

set xor [$block findInst spare_g01_xor2_0]
if {$xor eq "NULL"} {
    error "spare_g01_xor2_0 not found in $path"
}
# The cell and its tie net are dont_touch, so both are released for the removal.
set tie_net [$block findNet spare_g01_low]
$xor setDoNotTouch 0
$tie_net setDoNotTouch 0
odb::dbInst_destroy $xor
$tie_net setDoNotTouch 1

# Ties locate the groups.
set first [$block findInst spare_g00_tie]
if {$first eq "NULL"} {
    error "spare_g00_tie not found in $path"
}
lassign [$first getLocation] x0 y0
set farthest ""
set farthest_distance -1.0
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_tie$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $x0, $y - $y0)}]
    if {$distance > $farthest_distance} {
        set farthest $inst
        set farthest_distance $distance
    }
}
lassign [$farthest getLocation] x1 y1

# The spares are fixed, so each is released, moved by the same offset and fixed again.
set moved 0
foreach inst [$block getInsts] {
    if {![string match spare_g00_* [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $x1 - $x0}] [expr {$y + $y1 - $y0}]
    $inst setPlacementStatus $status
    incr moved
}
write_db $path
puts [format "spare_cells: spare_g01_xor2_0 removed, %d cells of spare_g00 moved %.1f um onto %s in %s" \
    $moved [expr {$farthest_distance / [$block getDbUnitsPerMicron]}] [$farthest getName] $path]
