#!/usr/bin/env python3
# a netlist with an inverter in front of the SI of the middle cell of chain 6, so that it and every
# later cell of the chain load inverted against the chain file; scan_sim.py must fail it
# usage: scan_inverter_inserted.py NETLIST CHAIN_FILE TARGET
import os
import re
import sys

netlist, chain_file, target = sys.argv[1:]

chain = None
flops = []
with open(chain_file) as file:
    for line in file:
        fields = line.split()
        if fields and fields[0] == "chain":
            chain = fields[1]
        elif fields and chain == "6":
            flops.append(fields[0])
victim = flops[len(flops) // 2]

with open(netlist) as file:
    text = file.read()

match = None
for form in [re.escape("\\" + victim) + r"\s", re.escape(victim) + r"\s"]:
    match = re.search(r"^\s*\w+\s+" + form + r"\s*\((.*?)\);", text, re.M | re.S)
    if match:
        break
if not match:
    sys.exit(f"case: no instance {victim} in {netlist}")
inverter = re.search(r"^\s*(INVx1_ASAP7_75t_\w+)\s", text, re.M)
if not inverter:
    sys.exit(f"case: no INVx1 in {netlist} to copy the flavour from")
si = re.search(r"\.SI\(\s*(.*?)\s*\)", match.group(1)).group(1)

# the victim's SI takes the inverted net
body = re.sub(r"\.SI\(\s*(.*?)\s*\)", ".SI(scan_case_inverted)", match.group(1))
text = text[:match.start(1)] + body + text[match.end(1):]
module = re.search(r"^module\s+vdp\b.*?\);\n", text, re.M | re.S)
if not module:
    sys.exit(f"case: no module vdp in {netlist}")
text = text[:module.end()] + " wire scan_case_inverted;\n" + text[module.end():]
end = text.index("endmodule", module.end())
cell = f" {inverter.group(1)} scan_case_inverter (.A({si} ),\n    .Y(scan_case_inverted));\n"
text = text[:end] + cell + text[end:]

os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as file:
    file.write(text)
print(f"case: {inverter.group(1)} between {si} and SI of {victim}, cell {len(flops) // 2 + 1} of chain 6, in {target}")
