#!/usr/bin/env python3
# a chain file in which the middle cell of chain 5 has its load polarity flipped; scan_sim.py must fail it
# usage: scan_polarity_flipped.py CHAIN_FILE TARGET
import os
import sys

chain_file, target = sys.argv[1:]

with open(chain_file) as file:
    lines = file.read().splitlines()
header = lines.index(next(line for line in lines if line.startswith("chain 5 ")))
length = int(lines[header].split()[-1])
row = header + 1 + length // 2
fields = lines[row].split()
if len(fields) != 3 or fields[1] not in ("true", "inverted"):
    sys.exit(f"case: cannot read the polarity of {lines[row]}")
flipped = "true" if fields[1] == "inverted" else "inverted"
lines[row] = f"{fields[0]} {flipped} {fields[2]}"

os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"case: cell {length // 2 + 1} of chain 5, {fields[0]}, listed {flipped} instead of {fields[1]} in {target}")
