source flow/setup.tcl

# ABSTRACTS AND NETLIST
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_verilog $build_dir/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# OUTLINE
# 1.3:1 at 60% of the synthesized cell and macro area, snapped down to sites and rows so that the
# starting utilization is no lower.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.60
set aspect 1.3
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * floor(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * floor($core_width / $aspect / $row_height)}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACRO ROLES
# The same query as release 1.0: banks by lane and bank index, the other SRAMs by master and unit.
set lane_pattern {^lane\\?\[([0-3])\\?\]\.fft_unit\.}
set bank_pattern {banks\\?\[([0-3])\\?\]}
set banks [dict create]
set twiddle ""
set window ""
set limits ""
set microprogram ""
set results ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $lane_pattern $name -> lane] && [regexp $bank_pattern $name -> bank]} {
        dict set banks $lane $bank $inst
    } elseif {[string match *twiddle* $name]} {
        set twiddle $inst
    } elseif {[string match *window* $name]} {
        set window $inst
    } elseif {$master eq "fakeram_256x64"} {
        set microprogram $inst
    } elseif {$master eq "fakeram7_128x64"} {
        set results $inst
    } elseif {[string match *limit* $name]} {
        set limits $inst
    } else {
        error "SRAM $name ($master) has no place in the floorplan"
    }
}
foreach lane {0 1 2 3} {
    foreach bank {0 1 2 3} {
        if {![dict exists $banks $lane $bank]} {
            error "lane $lane bank $bank not found"
        }
    }
}
foreach role {twiddle window limits microprogram results} {
    if {[set $role] eq ""} {
        error "$role SRAM not found"
    }
}

set track_snap 0.048
proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set core [$::block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
}

# LANE BANKS
# As in release 1.0, banks stand in rows flush with the north and south core edges, in
# face-to-face pairs around a 12 um pin channel, with every clock pin toward the centre band. The
# two pairs of a lane now stand back to back, 1.08 um apart, where release 1.0 left 4 um: the
# backs have no pins, and the tap step cuts the rows between them either way.
set bank_width [um [[[dict get $banks 0 0] getMaster] getWidth]]
set bank_height [um [[[dict get $banks 0 0] getMaster] getHeight]]
set pin_channel 12.0
set back_gap 1.08
set lane_width [expr {4 * $bank_width + 2 * $pin_channel + $back_gap}]
set capture_margin 10.0
set wide_width [um [[$microprogram getMaster] getWidth]]
set lane_gap [expr {($core_width - $capture_margin - 2 * $lane_width - $wide_width) / 2}]
if {$lane_gap < $pin_channel} {
    error "core too narrow for the bank rows ($core_width um)"
}
set lane_left [dict create 0 [expr {$core_left + $capture_margin}] \
    1 [expr {$core_left + $capture_margin + $lane_width + $lane_gap}]]
dict set lane_left 2 [dict get $lane_left 0]
dict set lane_left 3 [dict get $lane_left 1]
set north_row [expr {$core_top - $bank_height - $track_snap}]
set south_row $core_bottom
set channel_mouths {}
foreach lane {0 1 2 3} {
    set north [expr {$lane < 2}]
    set y [expr {$north ? $north_row : $south_row}]
    set x [dict get $lane_left $lane]
    foreach pair {0 1} {
        set even [dict get $banks $lane [expr {2 * $pair}]]
        set odd [dict get $banks $lane [expr {2 * $pair + 1}]]
        place_sram $even $x $y [expr {$north ? "R180" : "MY"}]
        set channel_left [expr {$x + $bank_width}]
        set x [expr {$channel_left + $pin_channel}]
        place_sram $odd $x $y [expr {$north ? "MX" : "R0"}]
        set x [expr {$x + $bank_width + $back_gap}]
        set mouth_y [expr {$north ? $north_row - 3.0 : $core_bottom + $bank_height}]
        lappend channel_mouths [list $channel_left $mouth_y [expr {$channel_left + $pin_channel}] [expr {$mouth_y + 3.0}]]
    }
}

# TWIDDLE AND WINDOW
set coefficient_middle [expr {([dict get $lane_left 0] + [dict get $lane_left 1] + $lane_width) / 2}]
set coefficient_y [expr {$core_bottom + ($core_height - $bank_height) / 2}]
place_sram $twiddle [expr {$coefficient_middle - $pin_channel / 2 - $bank_width}] $coefficient_y MY
place_sram $window [expr {$coefficient_middle + $pin_channel / 2}] $coefficient_y R0

# SEQUENCER SRAMS
set microprogram_height [um [[$microprogram getMaster] getHeight]]
set results_height [um [[$results getMaster] getHeight]]
set east_x [expr {$core_right - $wide_width}]
place_sram $microprogram $east_x [expr {$core_top - $microprogram_height - $track_snap}] MX
place_sram $results $east_x [expr {$core_top - $microprogram_height - $pin_channel - $results_height}] MX
place_sram $limits [expr {$core_right - $bank_width}] $south_row R0

# HALOS
# 2 um on the sides with pins, as in release 1.0, where cells next to the pins would block their
# access. The sides without pins keep 1 um, and the side of a pair's back half the gap.
set pin_halo 2.0
set side_halo 1.0
proc halo {inst left bottom right top} {
    set dbu $::dbu
    odb::dbBox_create $inst [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    set left [expr {$pins_west ? $pin_halo : $side_halo}]
    set right [expr {$pins_west ? $side_halo : $pin_halo}]
    foreach lane {0 1 2 3} {
        foreach bank {0 1 2 3} {
            if {$inst eq [dict get $banks $lane $bank]} {
                if {$pins_west} {
                    set right [expr {$back_gap / 2}]
                } else {
                    set left [expr {$back_gap / 2}]
                }
            }
        }
    }
    halo $inst $left $side_halo $right $side_halo
}

# CHANNEL MOUTHS
foreach mouth $channel_mouths {
    create_blockage -region $mouth -soft
}

# TAPS AND ENDCAPS
# The rows are cut 2 um beside an SRAM, as far as its pin-side halo, and 1 um above and below it.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $pin_halo -halo_width_y $side_halo

# PINS
# The pin plan of release 1.0 on the smaller edges: capture on the whole west edge, RF control and
# alarm on the east edge between the limits and results SRAMs, clocks, reset and monitor between
# lanes 2 and 3 at the middle of the south edge, APB east of lane 3, and scan in the west corner.
proc ports {args} {
    foreach pattern $args {
        if {![llength [get_ports -quiet $pattern]]} {
            error "no port matches $pattern"
        }
    }
    return $args
}
proc span {edge from to} {
    set from [expr {$from + $::margin + 1.0}]
    set to [expr {$to + $::margin - 1.0}]
    if {$to - $from < 4.0} {
        error "no room for pins on the $edge edge between $from and $to um"
    }
    return [format "%s:%.3f-%.3f" $edge $from $to]
}
set lane_right [expr {$lane_width}]
set limits_left [expr {$core_width - $bank_width}]
set results_bottom [expr {$core_height - $microprogram_height - $pin_channel - $results_height}]
set_io_pin_constraint -pin_names [ports cap_* clk_cap] -region left:*
set_io_pin_constraint -pin_names [ports rf_* alarm] -region [span right $bank_height $results_bottom]
set_io_pin_constraint -pin_names [ports scan_in* scan_out* scan_en test_mode] \
    -region [span bottom 0 $capture_margin]
set_io_pin_constraint -pin_names [ports clk_fast clk_safe scan_clk pclk rst_n mon_*] \
    -region [span bottom [expr {$capture_margin + $lane_right}] [expr {$capture_margin + $lane_width + $lane_gap}]]
set_io_pin_constraint -pin_names [ports apb_*] \
    -region [span bottom [expr {$capture_margin + $lane_width + $lane_gap + $lane_right}] $limits_left]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.144

# AREA LEFT FOR CELLS
# Row area that remains after the tap step, less the placement halos that reach into it.
set row_area 0.0
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set halo_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo_box [$inst getHalo]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo_box xMin]}]
    set y0 [expr {[$box yMin] - [$halo_box yMin]}]
    set x1 [expr {[$box xMax] + [$halo_box xMax]}]
    set y1 [expr {[$box yMax] + [$halo_box yMax]}]
    foreach row_box $row_boxes {
        lassign $row_box row_x0 row_y0 row_x1 row_y1
        set dx [expr {min($x1, $row_x1) - max($x0, $row_x0)}]
        set dy [expr {min($y1, $row_y1) - max($y0, $row_y0)}]
        if {$dx > 0 && $dy > 0} {
            set halo_area [expr {$halo_area + [um $dx] * [um $dy]}]
        }
    }
}
set free_area [expr {$row_area - $halo_area}]

# FLOORPLAN REPORT
set report [open $report_dir/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
    [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "area left for cells %.1f um2, synthesized cells fill %.1f%% of it, lane gap %.2f um" \
    $free_area [expr {100 * $cell_area / $free_area}] $lane_gap]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts $report [format "%-40s %-16s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [um $x] [um $y]]
    }
}
close $report

write_db $build_dir/2_floorplan.odb
