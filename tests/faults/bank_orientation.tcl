# Deliberate test bug: turns the first north FFT bank of a database to R0 in place.
#     FAULT_DB=build/flow/3_1_global.odb openroad -no_init -no_splash -exit tests/faults/bank_orientation.tcl
set path $::env(FAULT_DB)
read_db $path
set bank [[ord::get_db_block] findInst {lane\[0\].fft_unit.banks\[0\].memory.macro}]
if {$bank eq "NULL"} {
    error "bank not found in $path"
}
# A fixed macro can't be turned, so it is released, turned and fixed again as it was.
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus $status
write_db $path
puts "bank_orientation: [$bank getName] turned to R0 in $path"
