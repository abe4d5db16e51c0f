#!/usr/bin/env python3
# usage: report_qn_inverters.py NETLIST [GROUPS]
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}


def fail(message):
    print(f"report_qn_inverters: FAIL {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: report_qn_inverters.py NETLIST [GROUPS]")
shown = int(sys.argv[2]) if len(sys.argv) == 3 else 40
try:
    with open(sys.argv[1]) as file:
        text = file.read()
except OSError as error:
    fail(str(error))

cells = {}
driver = {}
loads = collections.defaultdict(list)
for master, name, body in INSTANCE.findall(text):
    if master == "module":
        continue
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    name = name.strip().lstrip("\\")
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if not net:
            continue
        if pin in OUTPUTS or (master.startswith("fakeregfile") and pin.startswith("rd_out")):
            driver[net] = name
        else:
            loads[net].append(name)

flops = [name for name, (master, pins) in cells.items() if "QN" in pins and "D" in pins]
if not flops:
    fail(f"no flop with D and QN in {sys.argv[1]}")


def kind(name):
    return cells[name][0] if name in cells else "port"


# by register group: flops with an inverter behind QN, and whether QN also feeds logic directly,
# which means that both polarities are read
groups = collections.defaultdict(collections.Counter)
for flop in flops:
    pins = cells[flop][1]
    readers = loads.get(pins["QN"], [])
    inverters = [reader for reader in readers if kind(reader).startswith("INV")]
    source = driver.get(pins["D"])
    if source is None:
        data = "port"
    elif kind(source).startswith("INV") and kind(driver.get(cells[source][1].get("A"), "")).startswith(("DFF", "SDF")):
        data = "copy"
    elif "QN" in cells[source][1] and "D" in cells[source][1]:
        data = "QN"
    else:
        data = "logic"
    group = re.sub(r"\[\d+\]", "[]", flop)
    counts = groups[group]
    counts["flops"] += 1
    if inverters and len(inverters) < len(readers):
        counts["both"] += 1
    elif inverters:
        counts["inverted only"] += 1
    counts[f"D from {data}"] += 1

total = sum(counts["both"] + counts["inverted only"] for counts in groups.values())
print(f"report_qn_inverters: {len(flops)} flops, {total} with an inverter behind QN, in {sys.argv[1]}")
columns = ["flops", "inverted only", "both", "D from copy", "D from QN", "D from logic", "D from port"]
print("  " + " ".join(f"{column:>13}" for column in columns) + "  register")
ranked = sorted(groups.items(), key=lambda item: -(item[1]["both"] + item[1]["inverted only"]))
for group, counts in ranked[:shown]:
    print("  " + " ".join(f"{counts[column]:>13}" for column in columns) + f"  {group}")
