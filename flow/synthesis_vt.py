"""Threshold voltage of each standard cell in a synthesized netlist, one line per instance: name and L, R or SL.

    python3 flow/synthesis_vt.py NETLIST > VT_LIST
"""
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+(\\\S+|\w+)\s*\(")

with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = CELL.match(line)
        if match:
            name = match.group(3)
            print(name[1:] if name.startswith("\\") else name, match.group(2))
