#!/usr/bin/env python3
# usage: macro_lib.py KIT_LIBERTY OUTPUT
# The specification sets the register files' power for the analysis at 2.0 and 0.8 mW, which sign-off adds to
# each instance. The kit's views carry 1.345 pJ an edge on both clock pins besides, 4.3 mW a macro at 800 MHz, so
# this copy keeps their timing and drops their internal and leakage power, to avoid counting the power twice.
import re
import sys

source, output = sys.argv[1:]
text = open(source).read()

kept = []
position = 0
removed = 0
for match in re.finditer(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", text, re.M):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    kept.append(text[position:match.start()])
    position = text.index("\n", end) + 1
    removed += 1
kept.append(text[position:])
text = "".join(kept)

text, leakage = re.subn(r"^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+\s*;", r"\g<1>0;", text, flags=re.M)
if removed == 0 or leakage != 1:
    sys.exit(f"macro_lib: {source} gave {removed} internal power groups and {leakage} leakage lines")

open(output, "w").write(text)
print(f"macro_lib: {output}, {removed} internal power groups removed, leakage set to 0")
