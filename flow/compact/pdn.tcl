source flow/setup.tcl
read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Release 1.0's grid but for M8, whose straps run at half the M9 pitch. The compact outline draws
# the same power from 11.6% less area, and with M8 at release 1.0's 21.6 um the routed run C2
# dropped 2.62% on VDD. Half the M8 pitch halves the run along each M7 strap to the nearest M8
# strap and gave 1.30% on the same database, where half the M7 pitch gave 2.42%. M8 carries no
# signals. The via pitches on M6 to M7 and M8 to M9 keep the cut spacing of the DRC deck.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The core grid's M5 straps cross every SRAM, whose supply pins are M4 bars across its width.
define_pdn_grid -name srams -macro -cells $macro_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/power_grid_$net.txt
}

write_db $build_dir/2_pdn.odb
