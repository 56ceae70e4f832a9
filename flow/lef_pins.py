#!/usr/bin/env python3
"""Compare the PIN blocks of two LEF views: python3 flow/lef_pins.py BASE.lef OTHER.lef"""
import re
import sys


def pins(path):
    text = open(path).read()
    blocks = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M)
    if not blocks:
        sys.exit(f"FAIL lef-pins: no PIN block in {path}")
    return {name: " ".join(body.split()) for name, body in blocks}


base = pins(sys.argv[1])
other = pins(sys.argv[2])
differing = sorted(name for name in base.keys() | other.keys() if base.get(name) != other.get(name))
for name in differing[:10]:
    print(f"FAIL lef-pins: {name} differs")
if differing:
    sys.exit(f"FAIL lef-pins: {len(differing)} of {len(base)} pins differ between {sys.argv[1]} and {sys.argv[2]}")
print(f"PASS lef-pins: {len(base)} pins identical in {sys.argv[1]} and {sys.argv[2]}")
