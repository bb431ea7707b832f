#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

NETLIST=${NETLIST:-build/flow/1_synth.v}
DATABASE=${DATABASE:-build/flow/3_1_global.odb}
SCAN_DB=${SCAN_DB:-build/flow/3_scan.odb}
SCAN_NETLIST=${SCAN_NETLIST:-build/flow/7_final.v}
SPARE_DB=${SPARE_DB:-build/compact/7_final.odb}
IR_DB=${IR_DB:-build/compact/7_final.odb}
IR_POWER=${IR_POWER:-build/signoff/gusli_cal_compact/power/instances.tsv}
IR_CONFIG=${IR_CONFIG:-signoff/gusli_cal_compact.toml}
WORK=${WORK:-build/checks/selftest}
OPENROAD="openroad -no_init -no_splash -exit"
export THREADS=${THREADS:-4}

for input in "$NETLIST" "$DATABASE"; do
    if [ ! -f "$input" ]; then
        echo "selftest: FAIL input $input not found"
        exit 1
    fi
done
rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

# Runs a check that must fail and print the expected reason.
expect_failure() {
    local name=$1 reason=$2
    shift 2
    local log="$WORK/$name.log"
    if "$@" > "$log" 2>&1; then
        echo "selftest: FAIL $name passed on a damaged input (log $log)"
        failures=$((failures + 1))
    elif ! grep -q -E -- "$reason" "$log"; then
        echo "selftest: FAIL $name failed without '$reason' (log $log)"
        failures=$((failures + 1))
    else
        echo "selftest: ok   $name: $(grep -m1 -E -- "$reason" "$log" | cut -c1-120)"
    fi
}

# RESET SIMULATION
# rf_update loses its driver, and the interface notes lose the reset lengths.
sed 's/\.Y(rf_update)/.Y(rf_update_cut)/' "$NETLIST" > "$WORK/cut_rf_update.v"
if cmp -s "$NETLIST" "$WORK/cut_rf_update.v"; then
    echo "selftest: FAIL the driver of rf_update was not found in $NETLIST"
    failures=$((failures + 1))
else
    expect_failure reset_sim_output "rf_update is unknown" \
        scripts/reset_sim --netlist "$WORK/cut_rf_update.v" --build "$WORK/reset_sim"
fi
sed 's/cycles of clk_cap/clk_cap cycles/' doc/interface.rst > "$WORK/interface.rst"
expect_failure reset_sim_lengths "minimum length of cap_rst_n cannot be read" \
    scripts/reset_sim --rtl --interface "$WORK/interface.rst" --build "$WORK/reset_sim"
expect_failure reset_sim_netlist "not found" scripts/reset_sim --netlist "$WORK/missing.v" --build "$WORK/reset_sim"

# DAMAGED DATABASE
# A north bank turned to R0, a macro left movable, a capture port moved to the east edge and
# every cell swapped to its SLVT flavour.
cat > "$WORK/damage.tcl" <<EOF
read_db $DATABASE
set block [ord::get_db_block]
set db [ord::get_db]
set bank [\$block findInst {lane\\[0\\].fft_unit.banks\\[0\\].memory.macro}]
if {\$bank eq "NULL"} { error "bank not found" }
\$bank setPlacementStatus PLACED
\$bank setOrient R0
set die [\$block getDieArea]
set pin [lindex [[\$block findBTerm clk_cap] getBPins] 0]
set box [lindex [\$pin getBoxes] 0]
set layer [\$box getTechLayer]
odb::dbBox_destroy \$box
odb::dbBox_create \$pin \$layer [expr {[\$die xMax] - 100}] 50000 [\$die xMax] 50100
foreach inst [\$block getInsts] {
    set name [[\$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)\$} \$name {_ASAP7_75t_SL} twin]} {
        set master [\$db findMaster \$twin]
        if {\$master ne "NULL"} { \$inst swapMaster \$master }
    }
}
write_db $WORK/damaged.odb
EOF
if ! $OPENROAD "$WORK/damage.tcl" > "$WORK/damage.log" 2>&1 || [ ! -f "$WORK/damaged.odb" ]; then
    echo "selftest: FAIL the damaged database could not be written (log $WORK/damage.log)"
    failures=$((failures + 1))
else
    expect_failure floorplan_orientation "north bank .* is R0" \
        env CHECK_DB="$WORK/damaged.odb" CHECK_SCAN=0 $OPENROAD scripts/check_floorplan.tcl
    expect_failure floorplan_fixed "not placed and fixed" \
        env CHECK_DB="$WORK/damaged.odb" CHECK_SCAN=0 $OPENROAD scripts/check_floorplan.tcl
    expect_failure floorplan_pin_side "port clk_cap is on the east edge" \
        env CHECK_DB="$WORK/damaged.odb" CHECK_SCAN=0 $OPENROAD scripts/check_floorplan.tcl
    expect_failure vt_share "SLVT share .* above 25%" \
        env CHECK_DB="$WORK/damaged.odb" $OPENROAD scripts/vt_share.tcl
fi
expect_failure floorplan_missing "database .* not found" \
    env CHECK_DB="$WORK/missing.odb" $OPENROAD scripts/check_floorplan.tcl
expect_failure floorplan_no_scan "scan is expected, but the database holds no scan flop" \
    env CHECK_DB="$DATABASE" CHECK_SCAN=1 SCAN_CHAINS="$WORK/missing.txt" $OPENROAD scripts/check_floorplan.tcl
expect_failure vt_missing "database .* not found" env CHECK_DB="$WORK/missing.odb" $OPENROAD scripts/vt_share.tcl

# SCAN CHAINS
# With a scan database, one chain loses a link in its list.
if [ -f "$SCAN_DB" ] && [ -f "$(dirname "$SCAN_DB")/scan_chains.txt" ]; then
    awk 'NR == 1 || !($1 == 3 && $2 == 100)' "$(dirname "$SCAN_DB")/scan_chains.txt" > "$WORK/scan_chains.txt"
    expect_failure floorplan_chain "line [0-9]+: position 101, expected 100" \
        env CHECK_DB="$SCAN_DB" CHECK_SCAN=1 SCAN_CHAINS="$WORK/scan_chains.txt" $OPENROAD scripts/check_floorplan.tcl
    python3 - "$(dirname "$SCAN_DB")/scan_chains.txt" "$WORK/scan_swapped.txt" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
index = next(number for number, line in enumerate(lines) if line.split()[:2] == ["3", "100"])
first, second = lines[index].split(), lines[index + 1].split()
first[2:], second[2:] = second[2:], first[2:]
lines[index], lines[index + 1] = " ".join(first), " ".join(second)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
    expect_failure floorplan_chain_order "chain 3: .* does not reach" \
        env CHECK_DB="$SCAN_DB" CHECK_SCAN=1 SCAN_CHAINS="$WORK/scan_swapped.txt" $OPENROAD scripts/check_floorplan.tcl
else
    echo "selftest: note no scan database at $SCAN_DB, chain damage not tried"
fi

# SCAN SHIFT
# In a copy of the scan netlist, a flop of chain 3 takes the SI of the flop two stages before it,
# so the chain is two flops shorter than its list.
scan_list="$(dirname "$SCAN_NETLIST")/scan_chains.txt"
if [ -f "$SCAN_NETLIST" ] && [ -f "$scan_list" ]; then
    if python3 tests/faults/short_scan_chain.py "$SCAN_NETLIST" "$scan_list" "$WORK/scan_short.v" \
        > "$WORK/scan_short.log" 2>&1
    then
        expect_failure scan_sim_chain "chain 3: walking 1 on scan_out\[3\] after [0-9]+ cycles" \
            scripts/scan_sim --netlist "$WORK/scan_short.v" --chains "$scan_list" --build "$WORK/scan_sim"
    else
        echo "selftest: FAIL chain 3 could not be shortened in a copy of $SCAN_NETLIST"
        failures=$((failures + 1))
    fi
else
    echo "selftest: note no scan netlist at $SCAN_NETLIST, chain shift damage not tried"
fi
expect_failure scan_sim_netlist "netlist .* not found" \
    scripts/scan_sim --netlist "$WORK/missing.v" --chains "$WORK/missing.txt" --build "$WORK/scan_sim"

# SPARE CELLS
# With a database of release 2.0, a copy loses the XOR2 of group 1, and group 0 is moved onto the
# group farthest from it, which leaves its own corner uncovered.
spare_list="$(dirname "$SPARE_DB")/scan_chains.txt"
if [ -f "$SPARE_DB" ] && [ -f "$spare_list" ]; then
    cp "$SPARE_DB" "$WORK/spares.odb"
    if FAULT_DB="$WORK/spares.odb" $OPENROAD tests/faults/spare_cells.tcl > "$WORK/spare_damage.log" 2>&1; then
        expect_failure spares_mix "spare_g01 has 0 xor2 cells, not 1" \
            env CHECK_DB="$WORK/spares.odb" SCAN_CHAINS="$spare_list" $OPENROAD scripts/check_spares.tcl
        expect_failure spares_spacing "samples are farther than 15 um from every group centre" \
            env CHECK_DB="$WORK/spares.odb" SCAN_CHAINS="$spare_list" $OPENROAD scripts/check_spares.tcl
    else
        echo "selftest: FAIL the spare cells could not be damaged in a copy of $SPARE_DB (log $WORK/spare_damage.log)"
        failures=$((failures + 1))
    fi
    rm -f "$WORK/spares.odb"
else
    echo "selftest: note no spare cell database at $SPARE_DB, spare damage not tried"
fi
expect_failure spares_missing "database .* not found" env CHECK_DB="$WORK/missing.odb" $OPENROAD scripts/check_spares.tcl
printf 'chain position instance cell clock_root\n0 0 lone_flop SDFHx1_ASAP7_75t_L clk_core\n' > "$WORK/one_chain.txt"
expect_failure spares_none "no spare cell" \
    env CHECK_DB="$DATABASE" SCAN_CHAINS="$WORK/one_chain.txt" $OPENROAD scripts/check_spares.tcl
printf 'chain position instance cell clock_root\n0 first lone_flop SDFHx1_ASAP7_75t_L clk_core\n' > "$WORK/bad_chain.txt"
expect_failure spares_chain_line "line 2 cannot be read" \
    env CHECK_DB="$DATABASE" SCAN_CHAINS="$WORK/bad_chain.txt" $OPENROAD scripts/check_spares.tcl

# CLOCK REPORT
# The floorplan or global placement has no clock tree.
expect_failure clock_no_tree "no clock tree in" \
    env CHECK_DB="$DATABASE" FLOW_MODE=fast FLOW_CORNER=SS $OPENROAD scripts/clock_report.tcl
expect_failure clock_missing_spef "parasitics .* not found" \
    env CHECK_DB="$DATABASE" CHECK_SPEF="$WORK/missing.spef" FLOW_MODE=fast FLOW_CORNER=SS $OPENROAD scripts/clock_report.tcl
expect_failure clock_mode "mode scan is not fast, mon or shift" \
    env CHECK_DB="$DATABASE" FLOW_MODE=scan $OPENROAD scripts/clock_report.tcl

# IDLE POWER
# Activity for another design annotates no pin, a breakdown is refused at a corner that the report
# does not load, and a missing database stops the run.
cat > "$WORK/foreign.saif" <<'EOF'
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN "other")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 1000)
(INSTANCE power_harness
  (INSTANCE bench
    (INSTANCE dut
      (INSTANCE core
        (NET
          (no_such_net (T0 500) (T1 500) (TX 0) (TC 10) (IG 0))
        )
      )
    )
  )
)
)
EOF
expect_failure power_annotation "of the pins annotated|FAIL .*SAIF|Error" \
    env CHECK_DB="$DATABASE" POWER_SAIF="$WORK/foreign.saif" POWER_SCOPE=power_harness/bench/dut/core \
    $OPENROAD scripts/power_report.tcl
expect_failure power_breakdown_corner "no corner FF for the breakdown" \
    env CHECK_DB="$DATABASE" POWER_SAIF="$WORK/foreign.saif" POWER_SCOPE=power_harness/bench/dut/core \
    POWER_BREAKDOWN=FF $OPENROAD scripts/power_report.tcl
expect_failure power_missing "database .* not found" scripts/idle_power --db "$WORK/missing.odb" --build "$WORK/idle_power"

# STATIC DROP
# A copy of the sign-off power report in which every instance draws four times its power.
if [ -f "$IR_DB" ] && [ -f "$IR_POWER" ]; then
    awk -F '\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "total_w") column = i }
        NR > 1 && column { $column *= 4 } { print }' "$IR_POWER" > "$WORK/instances_x4.tsv"
    expect_failure ir_estimate_drop "static drop .* is above 2.5%" \
        env CHECK_DB="$IR_DB" IR_POWER="$WORK/instances_x4.tsv" IR_CONFIG="$IR_CONFIG" IR_WORK="$WORK/ir_estimate" \
        $OPENROAD scripts/ir_estimate.tcl
else
    echo "selftest: FAIL the drop check needs $IR_DB and $IR_POWER"
    failures=$((failures + 1))
fi
expect_failure ir_estimate_missing "power report .* not found" \
    env CHECK_DB="$DATABASE" IR_POWER="$WORK/missing.tsv" IR_WORK="$WORK/ir_estimate" $OPENROAD scripts/ir_estimate.tcl

# VIEW READBACK
# The views beside the final netlist are copied by link, and the fast SS model is cut short.
views="$(dirname "$SCAN_NETLIST")/views"
if [ -f "$SCAN_NETLIST" ] && [ -f "$views/gusli_cal_fast_SS.lib" ]; then
    mkdir -p "$WORK/views"
    for view in "$views"/*; do
        ln -s "$(realpath "$view")" "$WORK/views/$(basename "$view")"
    done
    rm "$WORK/views/gusli_cal_fast_SS.lib"
    head -c 100000 "$views/gusli_cal_fast_SS.lib" > "$WORK/views/gusli_cal_fast_SS.lib"
    expect_failure views_liberty "FAIL gusli_cal_fast_SS.lib: .*syntax error" \
        env CHECK_VIEWS="$WORK/views" CHECK_NETLIST="$SCAN_NETLIST" $OPENROAD scripts/read_views.tcl
else
    echo "selftest: note no views beside $SCAN_NETLIST, view damage not tried"
fi

if [ $failures -gt 0 ]; then
    echo "selftest: FAIL, $failures check(s) did not fail as they should"
    exit 1
fi
echo "selftest: PASS, every check failed on its damaged input"
