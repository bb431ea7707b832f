set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc stop {message} {
    puts "FAIL $message"
    puts "check_spares: FAIL"
    exit 1
}

# INPUTS
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/compact/7_final.odb"}]
if {![file isfile $database]} {
    stop "database $database not found"
}
set chains_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "[file dirname $database]/scan_chains.txt"}]
if {![file isfile $chains_file]} {
    stop "scan chain list $chains_file not found"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
puts "check_spares: $database"

# CHAIN LIST
# Chain, position, instance, cell, clock root, after a header line.
set handle [open $chains_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[lindex $lines 0] ne "chain position instance cell clock_root"} {
    stop "$chains_file does not begin with its header line"
}
set chained [dict create]
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 1]]} {
        stop "$chains_file line $line_number cannot be read: $line"
    }
    dict set chained [lindex $fields 2] 1
}
if {![dict size $chained]} {
    stop "$chains_file lists no flop"
}

# SPARE CELLS BY NAME
# Names are spare_gNN_tie for the tie cell and spare_gNN_<role>_<index> for the others.
set mix {
    inv   INVx2_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   1
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2  NOR2x1_ASAP7_75t_R  1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2  XOR2x1_ASAP7_75t_R  1
    mux   AO22x1_ASAP7_75t_R  1
    flop  SDFHx1_ASAP7_75t_R  1
}
set mix_roles {}
foreach {role master count} $mix {
    lappend mix_roles $role
}
set tie_master TIELOx1_ASAP7_75t_R
set groups [dict create]
set spares {}
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$inst isPlaced] && ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        incr placed_cells
    }
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)(?:_([0-9]+))?$} $name -> group role index]} {
        fail "spare cell $name does not follow spare_gNN_<role>_<index>"
        continue
    }
    if {($role eq "tie") != ($index eq "")} {
        fail "spare cell $name does not follow spare_gNN_<role>_<index>"
        continue
    }
    dict lappend groups $group $role $inst
    lappend spares $inst
}
if {![llength $spares]} {
    stop "no spare cell (spare_*) in $database"
}

# GROUP MIX
foreach group [dict keys $groups] {
    set members [dict get $groups $group]
    set roles [dict create]
    foreach {role inst} $members {
        dict lappend roles $role $inst
    }
    dict for {role insts} $roles {
        if {$role ne "tie" && $role ni $mix_roles} {
            fail "spare_$group has cells of unknown role $role (first: [[lindex $insts 0] getName])"
        }
    }
    foreach {role master count} [concat [list tie $tie_master 1] $mix] {
        set insts [expr {[dict exists $roles $role] ? [dict get $roles $role] : {}}]
        if {[llength $insts] != $count} {
            fail "spare_$group has [llength $insts] $role cells, not $count"
        }
        foreach inst $insts {
            if {[[$inst getMaster] getName] ne $master} {
                fail "[$inst getName] is [[$inst getMaster] getName], not $master"
            }
        }
    }
}

# COUNT
if {!$placed_cells} {
    stop "no placed standard cell in $database"
}
set percent [expr {100.0 * [llength $spares] / $placed_cells}]
if {$percent < 0.8 || $percent > 1.5} {
    fail [format "%d spare cells are %.2f%% of %d placed cells, outside 0.8 to 1.5%%" [llength $spares] $percent $placed_cells]
}

# TIES, LOADS AND DONT_TOUCH
# An input is tied when its net is driven by the tie cell of its own group and by nothing else.
# A tie net may feed the spares of its group only.
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found "port [$bterm getName]"
        }
    }
    return $found
}
foreach group [dict keys $groups] {
    set tie_net NULL
    foreach {role inst} [dict get $groups $group] {
        if {$role eq "tie"} {
            set tie_net [[$inst findITerm L] getNet]
        }
    }
    if {$tie_net eq "NULL"} {
        fail "spare_$group has no tie net"
    } else {
        foreach iterm [$tie_net getITerms] {
            set load [[$iterm getInst] getName]
            if {![string match spare_${group}_* $load]} {
                fail "tie net [$tie_net getName] of spare_$group reaches $load"
            }
        }
        if {[llength [$tie_net getBTerms]]} {
            fail "tie net [$tie_net getName] of spare_$group reaches a port"
        }
    }
    foreach {role inst} [dict get $groups $group] {
        set name [$inst getName]
        set dont_touch [$inst isDoNotTouch]
        if {$role eq "flop"} {
            if {$dont_touch} {
                fail "spare flop $name is dont_touch"
            }
            if {[dict exists $chained $name]} {
                fail "spare flop $name is on a scan chain"
            }
        } elseif {!$dont_touch} {
            fail "spare cell $name is not dont_touch"
        }
        if {$role eq "tie"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin "$name/[$mterm getName]"
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fail "spare output $pin drives net [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                fail "spare input $pin is unconnected"
                continue
            }
            set sources [drivers $net]
            set source_cell ""
            if {[llength $sources] == 1 && ![string match "port *" [lindex $sources 0]]} {
                set source_cell [[[[lindex $sources 0] getInst] getMaster] getName]
            }
            if {$net ne $tie_net || ![string match TIELO* $source_cell]} {
                fail "spare input $pin is on net [$net getName], not on the TIELO net of spare_$group"
            }
        }
    }
}

# SPACING
# The standard-cell area is the core less every SRAM grown by 2 um to the left and right and by
# 1 um above and below. Each sample of it, on a 1 um grid, must lie within 15 um of a group centre,
# the mean of the centres of the group's cells.
set centres {}
foreach group [dict keys $groups] {
    set x 0.0
    set y 0.0
    set count 0
    foreach {role inst} [dict get $groups $group] {
        if {![$inst isPlaced]} {
            fail "spare cell [$inst getName] is not placed"
            continue
        }
        if {![$inst isFixed]} {
            fail "spare cell [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count} {
        lappend centres [list spare_$group [expr {$x / $count}] [expr {$y / $count}]]
    }
}
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - $dbu}] \
        [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + $dbu}]]
}
set reach 15.0
set step $dbu
set samples 0
set far 0
set worst -1.0
set worst_place ""
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        set free 1
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set free 0
                break
            }
        }
        if {!$free} continue
        incr samples
        set nearest 1e30
        set nearest_group ""
        foreach centre $centres {
            lassign $centre group cx cy
            set squared [expr {($cx - $x) ** 2 + ($cy - $y) ** 2}]
            if {$squared < $nearest} {
                set nearest $squared
                set nearest_group $group
            }
        }
        set distance [expr {sqrt($nearest) / $dbu}]
        if {$distance > $reach} {
            incr far
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_place [list [um $x] [um $y] $nearest_group]
        }
    }
}
if {!$samples} {
    stop "no standard-cell area found in the core of $database"
}
lassign $worst_place worst_x worst_y worst_group
if {$far} {
    fail [format "%d of %d samples are farther than %.0f um from every group centre, worst %.2f um at (%.1f, %.1f) um" \
        $far $samples $reach $worst $worst_x $worst_y]
}

# FIGURES
puts [format "spares: %d groups, %d cells with ties, %.2f%% of %d placed cells, worst distance %.2f um at (%.1f, %.1f) um from %s" \
    [dict size $groups] [llength $spares] $percent $placed_cells $worst $worst_x $worst_y $worst_group]
if {[llength $failures]} {
    puts "[llength $failures] failure(s) in $database"
    puts "check_spares: FAIL"
    exit 1
}
puts "check_spares: PASS"
