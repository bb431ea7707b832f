#!/usr/bin/env bash
# Damages copies of the patched register file and expects eco/loss_flags to fail on each.
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-build/eco/rtl}
work=${2:-build/checks_eco/loss_flags_selftest}
rm -rf "$work"
mkdir -p "$work"
failures=0

# name#sed expression#proof that must fail
damages="
clear_wins#s/fast_loss_seen <= (fast_loss_seen \&\& !loss_clear) || (fast_armed \&\& !fast_seen_core);/fast_loss_seen <= (fast_loss_seen || (fast_armed \&\& !fast_seen_core)) \&\& !loss_clear;/#set_wins_fast
seen_resets_high#s/\.WIDTH (2)\$/.WIDTH (2), .RESET_VALUE (1'b1)/#reset_seen_fast
safe_armed_early#s/safe_armed || (fast_armed \&\& safe_seen_core)/safe_armed || safe_seen_core/#safe_waits_for_fast
"

while IFS='#' read -r name expression proof; do
    [ -n "$name" ] || continue
    mkdir -p "$work/$name"
    cp "$rtl_dir/gusli_pkg.sv" "$rtl_dir/sync_2ff.sv" "$work/$name/"
    sed "$expression" "$rtl_dir/register_file.sv" > "$work/$name/register_file.sv"
    if cmp -s "$rtl_dir/register_file.sv" "$work/$name/register_file.sv"; then
        echo "loss_flags selftest: FAIL $name changed nothing in $rtl_dir/register_file.sv"
        failures=$((failures + 1))
        continue
    fi
    result=$(eco/loss_flags --rtl-dir "$work/$name" --work "$work/$name/proof")
    if echo "$result" | grep -q "FAIL .* stopped at $proof "; then
        echo "loss_flags selftest: ok   $name: $result"
    else
        echo "loss_flags selftest: FAIL $name: $result"
        failures=$((failures + 1))
    fi
done <<< "$damages"

if [ $failures -ne 0 ]; then
    echo "loss_flags selftest: FAIL $failures damages not caught"
    exit 1
fi
echo "loss_flags selftest: PASS"
