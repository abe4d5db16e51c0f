#!/usr/bin/env python3
# a netlist in which one flop of chain 3 is left out of the chain; scan_sim.py must fail it
# usage: scan_link_skipped.py NETLIST CHAIN_FILE TARGET
import os
import re
import sys

netlist, chain_file, target = sys.argv[1:]

chain = None
flops = []
with open(chain_file) as file:
    for line in file:
        line = line.strip()
        if line.startswith("chain "):
            chain = line.split()[1]
        elif line and chain == "3":
            flops.append(line.split()[0])
skipped = flops[len(flops) // 2 - 1]
follower = flops[len(flops) // 2]

with open(netlist) as file:
    text = file.read()


def find(name):
    for form in [re.escape("\\" + name) + r"\s", re.escape(name) + r"\s"]:
        match = re.search(r"^\s*\w+\s+" + form + r"\s*\((.*?)\);", text, re.M | re.S)
        if match:
            return match
    sys.exit(f"case: no instance {name} in {netlist}")


# the follower's SI takes the net that fed the skipped flop's SI
skipped_si = re.search(r"\.SI\(\s*(.*?)\s*\)", find(skipped).group(1)).group(1)
match = find(follower)
body = re.sub(r"\.SI\(\s*(.*?)\s*\)", lambda pin: f".SI({skipped_si} )", match.group(1))
text = text[:match.start(1)] + body + text[match.end(1):]

os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as file:
    file.write(text)
print(f"case: {follower} on chain 3 now shifts from the SI net of {skipped}, {skipped_si}, in {target}")
