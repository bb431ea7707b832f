#!/usr/bin/env python3
"""Deliberate test bug: renames one pin group of a Liberty view in place.

    rename_pin.py LIBERTY PIN NEW_NAME
"""
import sys

path, pin, new_name = sys.argv[1:]
text = open(path).read()
old = f'pin("{pin}")'
if text.count(old) != 1:
    sys.exit(f"rename_pin: {old} found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, f'pin("{new_name}")'))
print(f"rename_pin: {pin} renamed to {new_name} in {path}")
