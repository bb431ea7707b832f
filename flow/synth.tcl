yosys -import

set top gusli_cal
if {[info exists ::env(DESIGN_TOP)]} {
    set top $::env(DESIGN_TOP)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set period_ps 1111

# LIBRARIES AT SS
# Flops and ties are LVT. ABC gets LVT and SLVT only: offered RVT, it took RVT for nine gates in ten
# and left the butterfly's multiply stage 300 ps short. RVT comes back in leakage recovery.
set liberty_files {}
foreach vt {LVT SLVT} {
    lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
set macro_files {}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
    lappend macro_files $lib_dir/$macro.lib
}
set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}

# DFFHQx4 has no scan twin. Barring it maps every flop to DFFHQN, which the scan swap turns into SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# READ
# Kit cells instantiated in the RTL and the SRAMs stay black boxes.
read_liberty -lib -overwrite {*}$liberty_files {*}$macro_files
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init

# COARSE AND FINE SYNTHESIS
# No full-adder extraction and no generic ABC pass: Booth multipliers and Kogge-Stone carries go
# to one ABC run against the clock, which beats the platform's FAx1 and HAxp5 chains at this size.
# No flop is merged into a ROM's read port, so every register keeps its RTL name.
synth -top $top -noabc -nordff -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# FLOPS AND GATES
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D $period_ps -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# CELLS BY UNIT
# Counted before flattening, so every unit keeps its own figure.
tee -q -o $report_dir/synth_units.txt stat {*}$liberty_args -liberty [lindex $macro_files 0] \
    -liberty [lindex $macro_files 1] -liberty [lindex $macro_files 2]

# FLAT NETLIST
# Inner buses are split so that every register keeps a one-bit name; the ports stay buses, as in
# the RTL, for the gate-level runs.
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
tee -q -o $report_dir/synth_check.txt check -mapped -assert
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
