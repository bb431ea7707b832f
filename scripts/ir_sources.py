#!/usr/bin/env python3
import sys
import tomllib

if len(sys.argv) != 2:
    sys.exit("usage: ir_sources.py CONFIGURATION")
path = sys.argv[1]
try:
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"{path} cannot be read: {error}")

# FEED POINTS
# One line a point: net, layer, x and y in um.
sources = config.get("power", {}).get("sources", {})
for net in ("VDD", "VSS"):
    points = sources.get(net)
    if not points:
        sys.exit(f"{path} has no power.sources.{net}")
    for point in points:
        if (len(point) != 3 or not isinstance(point[0], str)
                or not all(isinstance(value, (int, float)) for value in point[1:])):
            sys.exit(f"{path}: feed point {point!r} of {net} is not [layer, x, y]")
        layer, x, y = point
        print(f"{net} {layer} {x:.4f} {y:.4f}")
