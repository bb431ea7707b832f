# Deliberate test bug: swaps one leaf buffer of the core clock tree for an RVT BUFx2, in place.
#     FAULT_DB=build/flow/7_final.odb openroad -no_init -no_splash -exit tests/faults/weak_clock_leaf.tcl
# The nets stay as they were, so the database's extracted parasitics still apply. FAULT_CELL names
# a weaker cell where a BUFx2 leaves the skew under the bar.
set path $::env(FAULT_DB)
read_db $path
set block [ord::get_db_block]
set weak_name [expr {[info exists ::env(FAULT_CELL)] ? $::env(FAULT_CELL) : "BUFx2_ASAP7_75t_R"}]
set weak_cell [[ord::get_db] findMaster $weak_name]
if {$weak_cell eq "NULL"} {
    error "no $weak_name in the libraries"
}
# FAULT_LEAF narrows the leaf names where the first leaf by name is not on the core tree.
set pattern [expr {[info exists ::env(FAULT_LEAF)] ? $::env(FAULT_LEAF) : "clkbuf_leaf_*"}]
set leaf NULL
foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match BUFx12f_* [[$inst getMaster] getName]]} {
        set leaf $inst
        break
    }
}
if {$leaf eq "NULL"} {
    error "no leaf buffer of the clock tree in $path"
}
$leaf swapMaster $weak_cell
write_db $path
puts "weak_clock_leaf: [$leaf getName] is now $weak_name in $path"
