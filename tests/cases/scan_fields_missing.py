#!/usr/bin/env python3
# a chain file in which one cell of chain 2 has lost its polarity fields, as in the old format;
# scan_sim.py and check_floorplan.tcl must fail it
# usage: scan_fields_missing.py CHAIN_FILE TARGET
import os
import sys

chain_file, target = sys.argv[1:]

with open(chain_file) as file:
    lines = file.read().splitlines()
header = lines.index(next(line for line in lines if line.startswith("chain 2 ")))
row = header + 1 + int(lines[header].split()[-1]) // 3
name = lines[row].split()[0]
lines[row] = name

os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"case: {name} on chain 2 without its fields in {target}")
