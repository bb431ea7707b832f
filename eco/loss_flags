#!/usr/bin/env bash
# Proves the set and clear rules of STATUS[11] and STATUS[12] on the register file, one clock
# step from any state. A loss reported in the cycle of a clear cannot be seen at the ports,
# because the set term holds for the whole loss, so the rules are proved on the register's own
# next-state logic.
set -u

rtl_dir=build/eco/rtl
work=build/checks_eco/loss_flags
while [ $# -gt 0 ]; do
    case $1 in
        --rtl-dir) rtl_dir=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "loss_flags: FAIL unknown argument $1"; exit 1 ;;
    esac
done

if ! command -v yosys > /dev/null; then
    echo "loss_flags: FAIL yosys not found"
    exit 1
fi
for file in gusli_pkg.sv sync_2ff.sv register_file.sv; do
    if [ ! -f "$rtl_dir/$file" ]; then
        echo "loss_flags: FAIL $rtl_dir/$file not found"
        exit 1
    fi
done
mkdir -p "$work"

# PROOFS
# name|constraints at the first step|signal|value at the second step
proofs="
set_wins_fast|reset 0 fast_armed 1 fast_seen_core 0 loss_clear 1|fast_loss_seen|1
set_wins_safe|reset 0 safe_armed 1 safe_seen_core 0 loss_clear 1|safe_loss_seen|1
set_fast|reset 0 fast_armed 1 fast_seen_core 0|fast_loss_seen|1
set_safe|reset 0 safe_armed 1 safe_seen_core 0|safe_loss_seen|1
stays_fast|reset 0 fast_loss_seen 1 loss_clear 0|fast_loss_seen|1
stays_safe|reset 0 safe_loss_seen 1 loss_clear 0|safe_loss_seen|1
clear_fast|reset 0 loss_clear 1 fast_seen_core 1|fast_loss_seen|0
clear_safe|reset 0 loss_clear 1 safe_seen_core 1|safe_loss_seen|0
clear_unarmed_fast|reset 0 loss_clear 1 fast_armed 0|fast_loss_seen|0
clear_unarmed_safe|reset 0 loss_clear 1 safe_armed 0|safe_loss_seen|0
quiet_fast|reset 0 fast_loss_seen 0 fast_seen_core 1|fast_loss_seen|0
quiet_safe|reset 0 safe_loss_seen 0 safe_seen_core 1|safe_loss_seen|0
unarmed_fast|reset 0 fast_loss_seen 0 fast_armed 0|fast_loss_seen|0
unarmed_safe|reset 0 safe_loss_seen 0 safe_armed 0|safe_loss_seen|0
safe_waits_for_fast|reset 0 safe_armed 0 fast_armed 0|safe_armed|0
reset_flag_fast|reset 1|fast_loss_seen|0
reset_flag_safe|reset 1|safe_loss_seen|0
reset_armed_fast|reset 1|fast_armed|0
reset_armed_safe|reset 1|safe_armed|0
reset_seen_fast|reset 1|fast_seen_core|0
reset_seen_safe|reset 1|safe_seen_core|0
"

script=$work/loss_flags.ys
{
    echo "read_slang $rtl_dir/gusli_pkg.sv $rtl_dir/sync_2ff.sv $rtl_dir/register_file.sv --top register_file"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
    echo "log loss_flags proof read_fast"
    echo "sat -seq 1 -prove status_word[11] fast_loss_seen -verify"
    echo "log loss_flags proof read_safe"
    echo "sat -seq 1 -prove status_word[12] safe_loss_seen -verify"
    while IFS='|' read -r name constraints signal value; do
        [ -n "$name" ] || continue
        set -- $constraints
        sets=""
        while [ $# -gt 1 ]; do
            sets="$sets -set-at 1 $1 $2"
            shift 2
        done
        echo "log loss_flags proof $name"
        echo "sat -seq 2$sets -prove $signal $value -prove-skip 1 -verify"
    done <<< "$proofs"
} > "$script"

expected=$(grep -c '^sat ' "$script")
yosys -q -l "$work/loss_flags.log" "$script" > /dev/null 2>&1
status=$?
proved=$(grep -c 'SAT proof finished - no model found: SUCCESS!' "$work/loss_flags.log")
last=$(grep 'loss_flags proof' "$work/loss_flags.log" | tail -1 | sed 's/.*proof //')
if [ $status -ne 0 ] || [ "$proved" -ne "$expected" ]; then
    echo "loss_flags: FAIL $proved of $expected proofs hold, stopped at $last (log $work/loss_flags.log)"
    exit 1
fi
echo "loss_flags: PASS $proved of $expected proofs hold on $rtl_dir/register_file.sv"
