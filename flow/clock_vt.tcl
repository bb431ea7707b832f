if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) {SS}
}
source flow/setup.tcl
set input $::env(CLOCK_VT_INPUT)
set output $::env(CLOCK_VT_OUTPUT)
set level [expr {[info exists ::env(CLOCK_VT_LEVEL)] ? $::env(CLOCK_VT_LEVEL) : "tree"}]
if {$level ni {tree leaf}} {
    error "clock_vt: level $level is not tree or leaf"
}
read_db $build_dir/$input.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# CORE TREE BELOW THE TRUNK
# The root gates and the free-running tap that the trunk drives keep SLVT, so every branch below
# the trunk changes threshold at the same depth and the gated and ungated branches stay balanced.
# Gates pass the walk, and the dummy loads of the tree builder end it.
set trunk [$block findInst core_trunk]
if {$trunk eq "NULL"} {
    error "clock_vt: no core_trunk in $input"
}
set heads [lmap iterm [[output_net $trunk] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
set frontier [lmap inst $heads {output_net $inst}]
set buffers {}
set seen [dict create]
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend frontier [output_net $inst]
        } elseif {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
            lappend buffers $inst
            lappend frontier [output_net $inst]
        }
    }
}

# A leaf buffer drives no other buffer or gate of the tree.
proc is_leaf {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_buffer $load] || [string match ICG* [[$load getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# SLVT TO LVT
# The LVT twin has the same footprint and pins, so the routed wires and the SPEF stay valid.
set swapped 0
set kept 0
foreach inst $buffers {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {$level eq "leaf" && ![is_leaf $inst]} {
        incr kept
        continue
    }
    regsub {_SL$} $master {_L} twin
    set target [$db findMaster $twin]
    if {$target eq "NULL"} {
        error "clock_vt: no LVT twin of $master"
    }
    $inst swapMaster $target
    incr swapped
}
if {!$swapped} {
    error "clock_vt: no SLVT buffer found below core_trunk"
}
puts "clock_vt: $swapped of [llength $buffers] core tree buffers from SLVT to LVT ($level), $kept SLVT buffers above the leaves kept"

write_db $build_dir/$output.odb
write_def $build_dir/$output.def
