#!/usr/bin/env python3
"""Prints an RST table of release 2.0 against release 1.0 from the sign-off reports and the logs
of the project's own checks."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"compare_releases: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return report


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        fail(f"{report.get('name')}: no figure {check}/{name}")


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    fail(f"{report.get('name')}: no item {check}/{name}")


def slack_ps(report, name):
    text = item(report, "slack", name)
    match = re.match(r"(-?[0-9.]+) ns", text)
    if not match:
        fail(f"unreadable slack {name}: {text}")
    return 1000 * float(match.group(1))


def worst(report, kinds, mode, corner):
    names = [f"{kind}/{mode}/{corner}" for kind in kinds]
    return min((slack_ps(report, name), name) for name in names)


def drop(report, rail):
    text = item(report, "ir", f"drop/{rail}")
    match = re.match(r"([0-9.]+) %", text)
    if not match:
        fail(f"unreadable drop {rail}: {text}")
    return float(match.group(1))


def read_checks(paths):
    text = ""
    for path in paths:
        try:
            with open(path) as file:
                text += file.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    path = " and ".join(paths)
    found = {}
    patterns = {
        "slvt": r"vt_share: PASS, SLVT ([0-9.]+)% of ([0-9]+) cells",
        "idle": r"idle_power: PASS, ([0-9.]+)% at TT, ([0-9.]+)% at SS",
        "skew": r"clk_core \(clk_fast\)\s+([0-9.]+)\s",
        "insertion_fast": r"\n\s*clk_fast\s+[0-9.]+/([0-9.]+)\s",
        "insertion_scan": r"\n\s*scan_clk\s+no sinks\s+no sinks\s+no sinks\s+no sinks\s+[0-9.]+/([0-9.]+)\s",
    }
    sections = {"skew": "skew ps, domain (clock)", "insertion_fast": "min/max ps, clock port",
                "insertion_scan": "min/max ps, clock port"}
    for key, pattern in patterns.items():
        start = 0
        if key in sections:
            start = text.rfind(sections[key])
            if start < 0:
                fail(f"{path}: no section '{sections[key]}'")
        match = re.search(pattern, text[start:])
        if not match:
            fail(f"{path}: no line for {key}")
        found[key] = match.groups()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.0 report.json")
    parser.add_argument("--base-checks", required=True, nargs="+",
                        help="release 1.0 own checks' output and clock table")
    parser.add_argument("--base-left", required=True, type=float, help="release 1.0 area left for cells, um2")
    parser.add_argument("--compact", required=True, help="release 2.0 report.json")
    parser.add_argument("--compact-checks", required=True, nargs="+",
                        help="release 2.0 own checks' output and clock table")
    parser.add_argument("--compact-left", required=True, type=float, help="release 2.0 area left for cells, um2")
    arguments = parser.parse_args()

    columns = []
    worst_paths = []
    for report_path, checks_path, left in (
        (arguments.compact, arguments.compact_checks, arguments.compact_left),
        (arguments.base, arguments.base_checks, arguments.base_left),
    ):
        report = read_report(report_path)
        checks = read_checks(checks_path)
        column = {}
        die = figure(report, "placement", "die_area_um2")
        width = figure(report, "placement", "die_width_um")
        height = figure(report, "placement", "die_height_um")
        column["Die (um, um2)"] = f"{width:.3f} x {height:.3f}, {die:,.0f}"
        column["Core (um2)"] = f"{figure(report, 'placement', 'core_area_um2'):,.0f}"
        cells = figure(report, "placement", "placed_cells")
        cell_area = figure(report, "placement", "cell_area_um2")
        column["Placed cells, cell area (um2)"] = f"{cells:,}, {cell_area:,.1f}"
        column["Utilization of the core"] = f"{figure(report, 'placement', 'utilisation_pct'):.1f}%"
        column["Fill of the area left for cells"] = f"{100 * cell_area / left:.1f}% of {left:,.0f} um2"
        column["Wire length (um)"] = f"{figure(report, 'routing', 'wire_length_um'):,.0f}"
        for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
            column[f"  on {layer} (um)"] = f"{figure(report, 'routing', f'wire_length_{layer}_um'):,.0f}"
        column["Vias"] = f"{figure(report, 'routing', 'vias'):,}"
        column["Setup at SS, fast / mon / shift (ps)"] = " / ".join(
            f"{worst(report, ('setup', 'output_setup'), mode, 'SS')[0]:+.1f}" for mode in ("fast", "mon", "shift"))
        column["Hold at FF, fast / mon / shift (ps)"] = " / ".join(
            f"{worst(report, ('hold', 'output_hold'), mode, 'FF')[0]:+.1f}" for mode in ("fast", "mon", "shift"))
        column["Core skew, fast at SS (ps)"] = checks["skew"][0]
        column["Insertion from clk_fast / scan_clk (ps)"] = \
            f"{checks['insertion_fast'][0]} / {checks['insertion_scan'][0]}"
        column["Idle power, SS / TT"] = f"{checks['idle'][1]}% / {checks['idle'][0]}%"
        column["Static IR drop, VDD / VSS"] = f"{drop(report, 'VDD'):.2f}% / {drop(report, 'VSS'):.2f}%"
        column["SLVT share"] = f"{checks['slvt'][0]}% of {int(checks['slvt'][1]):,} cells"
        column["Power, workload at TT (mW)"] = f"{report['figures'].get('power_mw', float('nan')):.1f}"
        columns.append(column)
        paths = []
        for mode in ("fast", "mon", "shift"):
            for kinds, corner in ((("setup", "output_setup"), "SS"), (("hold", "output_hold"), "FF")):
                name = worst(report, kinds, mode, corner)[1]
                paths.append(f"    {report['name']} {name}: {item(report, 'slack', name)}")
        worst_paths.append(paths)

    print(".. list-table:: Release 2.0 against release 1.0")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    print("     - Release 2.0")
    print("     - Release 1.0")
    for key in columns[0]:
        print(f"   * - {key.strip()}")
        for column in columns:
            print(f"     - {column[key]}")
    print()
    print("Worst paths::")
    print()
    for paths in worst_paths:
        print("\n".join(paths))


if __name__ == "__main__":
    main()
