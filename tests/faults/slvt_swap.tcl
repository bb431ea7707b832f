# Deliberate test bug: swaps every standard cell of a database to its SLVT flavour in place.
#     FAULT_DB=build/flow/7_final.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl
set path $::env(FAULT_DB)
read_db $path
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    # dont_touch cells (release 2.0's spare gates) keep their flavour, since odb refuses the swap.
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }
}
if {!$swapped} {
    error "no cell swapped in $path"
}
write_db $path
puts "slvt_swap: $swapped cells swapped to SLVT in $path"
