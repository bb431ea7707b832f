#!/usr/bin/env python3
"""Worst setup path of each mode at SS and worst hold path at FF, from the sign-off timing reports."""

import argparse
import os
import re
import sys


def paths(path):
    """Start, end, slack in ps and the stages (delay in ps, pin, cell) of every path in a report."""
    if not os.path.isfile(path):
        sys.exit(f"worst_paths: FAIL missing {path}")
    found = []
    for block in re.split(r"\n(?=Startpoint: )", open(path).read()):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end):
            continue
        if not slack:
            sys.exit(f"worst_paths: FAIL a path from {start.group(1)} in {path} has no slack line")
        stages = []
        arrival = block.split("data arrival time")[0]
        for line in arrival.splitlines():
            stage = re.match(r"^\s*(?:\d+\s+)?[\d.]+\s+[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if stage:
                stages.append((float(stage.group(1)) * 1000.0, stage.group(3), stage.group(4)))
        found.append((float(slack.group(1)) * 1000.0, start.group(1), end.group(1), stages))
    if not found:
        sys.exit(f"worst_paths: FAIL no path in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the sign-off run's timing folder (MODE/CORNER/setup.rpt, hold.rpt)")
    parser.add_argument("--modes", default="fast mon shift")
    parser.add_argument("--stages", type=int, default=3, help="largest stage delays to list")
    arguments = parser.parse_args()
    for mode in arguments.modes.split():
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            slack, start, end, stages = min(paths(os.path.join(arguments.timing, mode, corner, f"{check}.rpt")))
            largest = sorted(stages, key=lambda stage: -stage[0])[:arguments.stages]
            print(f"{mode} {check} {corner}: {slack:+.1f} ps, {start} to {end}")
            for delay, pin, cell in largest:
                print(f"    {delay:6.1f} ps  {pin} ({cell})")


if __name__ == "__main__":
    main()
