#!/usr/bin/env python3
# usage: scripts/damage_model.py LIB PORT PS
# Writes LIB to stdout with the clock-to-output delays of PORT made PS
# later: a damaged view on which scripts/check_views must fail.
import re
import sys

path, port, delta = sys.argv[1], sys.argv[2], float(sys.argv[3])
pin = None
table = None
moved = 0
for line in open(path):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
    if match:
        table = match.group(1)
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)$', line, re.S)
    if match and pin == port and table in ("cell_rise", "cell_fall"):
        values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(2).split(","))
        line = match.group(1) + values + match.group(3)
        moved += 1
    sys.stdout.write(line)
if moved == 0:
    sys.exit(f"damage_model: no clock-to-output table of {port} in {path}")
