if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) SS
}
source flow/setup.tcl
read_db $build_dir/3_1_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# GROUP MIX
# Sized from the release 1.1 patch, 39 gates and 9 flops in a few clusters, and for what a small
# register change needs. The kit has no multiplexer cell, so AO22 with one of the inverters serves
# as one. All are RVT, since they only leak until used.
set prefix spare_
set mix {
    INVx2_ASAP7_75t_R inv 2
    BUFx2_ASAP7_75t_R buf 1
    NAND2x1_ASAP7_75t_R nand2 1
    NOR2x1_ASAP7_75t_R nor2 1
    AOI22x1_ASAP7_75t_R aoi22 1
    OAI22x1_ASAP7_75t_R oai22 1
    XOR2x1_ASAP7_75t_R xor2 1
    AO22x1_ASAP7_75t_R mux 1
    SDFHx1_ASAP7_75t_R flop 1
}
set tie_master TIELOx1_ASAP7_75t_R
foreach {master role count} $mix {
    if {[$db findMaster $master] eq "NULL"} {
        error "no master $master"
    }
}

# STANDARD-CELL AREA
# The core less each SRAM with the rows that the tap step cut around it, 2 um to each side and
# 1 um above and below, which holds its halos too.
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [dbu 2.0]}] [expr {[$box yMin] - [dbu 1.0]}] \
        [expr {[$box xMax] + [dbu 2.0]}] [expr {[$box yMax] + [dbu 1.0]}]]
}
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
proc free {x y} {
    if {![inside $x $y [list [$::core xMin] [$::core yMin] [$::core xMax] [$::core yMax]]]} {
        return 0
    }
    foreach box $::blocked {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    return 1
}

# Free sample points on a 1 um grid, the set that the spacing must cover.
set step [dbu 1.0]
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {[free $x $y]} {
            lappend samples [list $x $y]
        }
    }
}

# GROUP SITES
# A square grid whose cell diagonal is under 29.2 um, so that each point of a grid cell is within
# 14.6 um of its centre, which leaves legalization 0.4 um of the 15 um spacing. A centre that falls
# on an SRAM moves to the nearest free sample. Any sample still farther than 14.6 um from every
# site then gets a site of its own.
set reach [dbu 14.6]
set pitch [expr {sqrt(2.0) * 14.6}]
set columns [expr {int(ceil([um [$core dx]] / $pitch))}]
set lines [expr {int(ceil([um [$core dy]] / $pitch))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($lines)}]
proc nearest_free {x y} {
    set best ""
    set best_distance 1e30
    foreach sample $::samples {
        lassign $sample sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $sample
            set best_distance $distance
        }
    }
    return $best
}
set sites {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
        if {![free $x $y]} {
            lassign [nearest_free $x $y] x y
        }
        lappend sites [list $x $y]
    }
}
proc uncovered {} {
    foreach sample $::samples {
        lassign $sample x y
        set covered 0
        foreach site $::sites {
            lassign $site sx sy
            if {hypot($sx - $x, $sy - $y) <= $::reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return $sample
        }
    }
    return ""
}
while {[set sample [uncovered]] ne ""} {
    lappend sites $sample
}
puts "spares: [llength $sites] groups on a $columns by $lines grid"

# GROUPS
# Each group's cells start at its site and are legalized with the rest. Every input, and each
# flop's clock, scan enable and scan input, is tied low by a tie cell of the group, and no output
# is connected. The tie nets are dont_touch, so that repair leaves them alone.
set group 0
set spares {}
foreach site $sites {
    lassign $site x y
    set name [format "%sg%02d" $prefix $group]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    foreach {master role count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${role}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $tie_net
                }
            }
            lappend spares $inst
        }
    }
    lappend spares $tie
    $tie_net setDoNotTouch 1
    incr group
}
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
        $inst setDoNotTouch 1
    }
}

# REPORT
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr placed
    }
}
set report [open $report_dir/spares.txt w]
puts $report [format "%d groups, %d spare cells with ties, %.2f%% of %d placed cells" $group [llength $spares] \
    [expr {100.0 * [llength $spares] / $placed}] $placed]
close $report
puts "spares: [llength $spares] cells in $group groups"

write_db $build_dir/3_scan.odb
