proc stop {message} {
    puts "FAIL $message"
    puts "ir_estimate: FAIL"
    exit 1
}

# INPUTS
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/compact/7_final.odb"}]
set power_file [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/signoff/gusli_cal_compact/power/instances.tsv"}]
set config [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "signoff/gusli_cal_compact.toml"}]
set work [expr {[info exists ::env(IR_WORK)] ? $::env(IR_WORK) : "build/checks/ir_estimate"}]
foreach {what path} [list database $database "power report" $power_file configuration $config] {
    if {![file isfile $path]} {
        stop "$what $path not found"
    }
}
file mkdir $work
set threads [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set_thread_count $threads

# Supply and limit of the specification, and the SRAM estimates at 900 MHz in W by master.
set supply 0.7
set limit_pct 2.5
set estimates {fakeram7_256x32 1.5e-3 fakeram_256x64 2.5e-3 fakeram7_128x64 2.5e-3}

if {[catch {read_db $database} message]} {
    stop "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
puts "ir_estimate: $database"
puts "  power from $power_file, feed points from $config"

# LAYER RESISTANCE
# OpenROAD refuses set_layer_rc until a Liberty file has set the command units, so one SRAM view is
# read first. Its cells get no power from it, since every instance's power is set below. The
# platform leaves M8 and M9 without resistance, and they take the extraction rules' values.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FEED POINTS
# Each point of the configuration becomes a 0.1 um source on the net's top layer, the only layer
# that a source file can name. psm drops a source that misses the net's wires without a word, so
# every point must lie on one.
if {[catch {exec python3 [file dirname [info script]]/ir_sources.py $config} listing]} {
    stop "feed points not read: $listing"
}
set dbu [$block getDbUnitsPerMicron]
set source_count [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "$database has no net $net_name"
    }
    set level 0
    set wires($net_name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            if {[$layer getRoutingLevel] > $level} {
                set level [$layer getRoutingLevel]
                set top_layer($net_name) [$layer getName]
                set wires($net_name) {}
            }
            if {[$layer getRoutingLevel] == $level} {
                lappend wires($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {!$level} {
        stop "$net_name has no supply wiring"
    }
    set source_file($net_name) [open $work/$net_name.vsrc w]
}
foreach line [split [string trim $listing] "\n"] {
    if {[llength $line] != 4 || ![dict exists $source_count [lindex $line 0]]} {
        stop "feed point '$line' cannot be read"
    }
    lassign $line net_name layer x y
    if {$layer ne $top_layer($net_name)} {
        stop "feed point of $net_name at ($x, $y) is on $layer, not on its top layer $top_layer($net_name)"
    }
    set on_wire 0
    foreach wire $wires($net_name) {
        lassign $wire x_min y_min x_max y_max
        if {$x * $dbu >= $x_min && $x * $dbu <= $x_max && $y * $dbu >= $y_min && $y * $dbu <= $y_max} {
            set on_wire 1
            break
        }
    }
    if {!$on_wire} {
        stop "feed point of $net_name at ($x, $y) is on no $layer wire of $net_name"
    }
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    puts $source_file($net_name) "$x,$y,0.1,$volts"
    dict incr source_count $net_name
}
foreach net_name {VDD VSS} {
    close $source_file($net_name)
    if {![dict get $source_count $net_name]} {
        stop "$config has no feed point for $net_name"
    }
}

# INSTANCE POWER
# A header line names the columns, among them instance and total_w. The report holds the model's
# power only, without the configuration's power.macro_mw.
set handle [open $power_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set header [split [lindex $lines 0] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    stop "$power_file has no instance and total_w columns in its header"
}
set reported [dict create]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    set power [lindex $fields $power_column]
    if {[llength $fields] != [llength $header] || $name eq "" || ![string is double -strict $power]
        || $power < 0} {
        stop "line $number of $power_file cannot be read"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        stop "instance $name of $power_file is not in $database"
    }
    if {[dict exists $reported $inst]} {
        stop "instance $name is listed twice in $power_file"
    }
    dict set reported $inst [expr {double($power)}]
}
if {![dict size $reported]} {
    stop "$power_file lists no instance"
}

# Cells that the report leaves out must be physical only, since psm would give the others no power
# or their Liberty power.
set unlisted 0
foreach inst [$block getInsts] {
    if {[dict exists $reported $inst]} continue
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        stop "instance [$inst getName] ($master_name) is not in $power_file"
    }
    incr unlisted
}

# SRAMS AT THEIR ESTIMATES
set raised [dict create]
set sram_reported 0.0
set sram_raised 0.0
puts [format "  %-48s %-16s %9s %9s" sram master "power mW" "used mW"]
dict for {inst power} $reported {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        dict set raised $inst $power
        continue
    }
    if {![dict exists $estimates $master_name]} {
        stop "macro [$inst getName] has master $master_name, which has no estimate"
    }
    set used [expr {max($power, [dict get $estimates $master_name])}]
    dict set raised $inst $used
    set sram_reported [expr {$sram_reported + $power}]
    set sram_raised [expr {$sram_raised + $used}]
    puts [format "  %-48s %-16s %9.3f %9.3f" [string map {\\ {}} [$inst getName]] $master_name [expr {$power * 1e3}] \
        [expr {$used * 1e3}]]
}
puts [format "  %d instances, %d physical cells without power; SRAMs %.3f mW as reported, %.3f mW at their estimates" \
    [dict size $reported] $unlisted [expr {$sram_reported * 1e3}] [expr {$sram_raised * 1e3}]]

# STATIC DROP
# Each case sets every listed instance's power, and psm's own total must agree with the sum, so
# that no instance keeps a power of its own.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst_pct 0.0
set results {}
foreach case {reported raised} {
    set total 0.0
    dict for {inst power} [set $case] {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set total [expr {$total + $power}]
    }
    foreach net_name {VDD VSS} {
        set voltage_file $work/${case}_$net_name.csv
        file delete $voltage_file
        utl::teeStringBegin
        set failed [catch {analyze_power_grid -net $net_name -vsrc $work/$net_name.vsrc -voltage_file $voltage_file} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            stop "analyze_power_grid on $net_name failed: $message"
        }
        if {[regexp {\[(ERROR|WARNING) PSM-[0-9]+\][^\n]*} $log message]} {
            stop "analyze_power_grid on $net_name: $message"
        }
        if {![regexp {Total power\s*:\s*(\S+) W} $log -> psm_total]} {
            stop "analyze_power_grid on $net_name printed no total power"
        }
        if {abs($psm_total - $total) > 0.01 * $total} {
            stop [format "psm took %.3f mW on %s, not the %.3f mW set" [expr {$psm_total * 1e3}] $net_name \
                [expr {$total * 1e3}]]
        }

        # Worst instance terminal, from the lines of instance, terminal, layer, x, y and voltage.
        if {![file isfile $voltage_file]} {
            stop "analyze_power_grid wrote no $voltage_file"
        }
        set handle [open $voltage_file]
        gets $handle
        set drop ""
        while {[gets $handle line] >= 0} {
            set fields [split $line ","]
            set volts [lindex $fields end]
            if {[llength $fields] < 6 || ![string is double -strict $volts]} {
                close $handle
                stop "line '$line' of $voltage_file cannot be read"
            }
            set terminal_drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
            if {$drop eq "" || $terminal_drop > $drop} {
                set drop $terminal_drop
                set where [format "%s (%s, %s)" [string map {\\ {}} [join [lrange $fields 0 end-5] ,]] \
                    [lindex $fields end-2] [lindex $fields end-1]]
            }
        }
        close $handle
        if {$drop eq ""} {
            stop "$voltage_file holds no terminal"
        }
        set pct [expr {100.0 * $drop / $supply}]
        set worst_pct [expr {max($worst_pct, $pct)}]
        lappend results [list $case $net_name [expr {$total * 1e3}] [expr {$drop * 1e3}] $pct $where]
    }
}

# REPORT
set labels {reported "power as reported" raised "SRAMs at estimates"}
puts [format "  %-20s %-4s %9s %8s %7s  %s" power net "total mW" "drop mV" "drop %" "worst terminal"]
foreach result $results {
    lassign $result case net_name total drop pct where
    puts [format "  %-20s %-4s %9.3f %8.2f %6.2f%%  %s" [dict get $labels $case] $net_name $total $drop $pct $where]
}
if {$worst_pct > $limit_pct} {
    puts [format "FAIL static drop %.2f%% of %.1f V is above %.1f%%" $worst_pct $supply $limit_pct]
    puts "ir_estimate: FAIL"
    exit 1
}
puts [format "ir_estimate: PASS, worst static drop %.2f%% of %.1f V, at most %.1f%%" $worst_pct $supply $limit_pct]
