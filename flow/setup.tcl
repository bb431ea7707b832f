set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set design_top gusli_cal
if {[info exists ::env(DESIGN_TOP)]} {
    set design_top $::env(DESIGN_TOP)
}
set build_dir build/flow
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count [expr {min($threads, 8)}]

set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram7_128x64}

# SEQUENTIAL CELLS WITH OPEN CLOCK GATES
# The ICG's falling GCLK arc carries the condition "(ENA) + (!ENA * SE)", and OpenSTA then lets no
# rising edge through a gate whose ENA or SE is held at 1. Shift holds both, which would leave every
# register behind a gate untimed. A run-time copy of each sequential library without that condition
# times them, as sign-off does. Where ENA is free the condition never held, so the other modes
# time the same with either copy.
set liberty_dir $build_dir/liberty
proc sequential_liberty {path} {
    set copy $::liberty_dir/[file tail $path]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
        return $copy
    }
    file mkdir $::liberty_dir
    set file [open $path]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
        error "no clock gate arc to open in $path"
    }
    set temporary $copy.[pid]
    set file [open $temporary w]
    puts -nonewline $file $text
    close $file
    file rename -force $temporary $copy
    return $copy
}

# LIBERTY BY CORNER
# The caller picks the corners by FLOW_CORNERS. The fakeram views are typical only, so one file
# stands in at every corner. The constraints derate those cells by 10%.
set corners {SS TT FF}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner [sequential_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# CELLS KEPT OUT OF REPAIR
# DFFHQx4 has no scan twin, and SDFH and ICG cells enter only by the scan swap and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# PARASITIC ESTIMATES
# Layer values come from the platform's correlation. Clock nets are estimated on M5, where the
# trunk and tree run, in place of the platform's averaged 51 ohm/um. M8 and M9 carry only the
# supply mesh and get the extraction rules' resistance, so that grid analysis can run.
proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# MODE
# The flow times shift with test_mode and scan_en free, because OpenSTA passes no edge through an
# ICG whose enable is held at 1 (the constraints explain it).
set mode fast
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}
set flow_free_test_pins [expr {$mode eq "shift"}]

# PARASITIC COVERAGE
# Every net with a load must have parasitics after read_spef. A SPEF reader drops the nodes of a
# net whose name is also an instance's, and leaves it partly annotated without an error.
proc check_parasitics {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set block [ord::get_db_block]
    set missing {}
    foreach line [split $listing "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set loads 0
        if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        } else {
            set bterm [$block findBTerm [string map {\\ {}} $name]]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] loaded nets lack parasitics: [join [lrange $missing 0 9] {, }]"
    }
    puts "parasitics: every loaded net is annotated"
}

