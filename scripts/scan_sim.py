#!/usr/bin/env python3
# usage: scan_sim.py NETLIST CHAIN_FILE WORK_DIR
import os
import re
import shutil
import subprocess
import sys

CHAINS = 8
COMPILE_TIMEOUT = 1200
RUN_TIMEOUT = 300

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
CELL = re.compile(r"(\S+)\s+(true|inverted)\s+(value|complement)")
# registers that the RTL stores inverted
COMPLEMENT = re.compile(r"_n(\[\d+\])*_reg$")

# the liberty gives no function for the integrated clock gate, so it gets this model: the
# enable latch is open while CLK is low
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan_sim: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s in {command[0]}, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def read_chains(path):
    chains = {}
    chain = None
    with open(path) as file:
        for line in file:
            line = line.strip()
            header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)", line)
            if header:
                chain = int(header.group(1))
                if header.group(2) != f"scan_in[{chain}]" or header.group(3) != f"scan_out[{chain}]":
                    fail(f"chain {chain} is not on its own scan_in and scan_out pair: {line}")
                chains[chain] = {"length": int(header.group(4)), "flops": [], "inverted": [], "complement": []}
            elif chain is not None and CELL.fullmatch(line):
                name, polarity, register = CELL.fullmatch(line).groups()
                chains[chain]["flops"].append(name)
                chains[chain]["inverted"].append(polarity == "inverted")
                chains[chain]["complement"].append(register == "complement")
            elif line:
                fail(f"unparsed line in {path}: {line}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} has chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


# cell models
# the kit's Verilog models are RVT only and use UDPs that Verilator does not take, so the
# models of the flow's own flavours are written from the typical Liberty files
def write_models(masters, work):
    script = "source flow/config.tcl\nforeach lib $libs(typical) {puts $lib}\nputs macros\nforeach macro $macros {puts $macro}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"flow/config.tcl: {result.stderr.strip()}")
    lines = result.stdout.split()
    macros = lines[lines.index("macros") + 1:]
    libraries = [lib for lib in lines[:lines.index("macros")]
                 if not any(os.path.basename(lib).startswith(macro + ".") for macro in macros)]
    for lib in libraries:
        if not os.path.exists(lib):
            fail(f"missing {lib}")

    cells = os.path.join(work, "cells.v")
    commands = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    commands += ["opt_clean -purge", f"write_verilog -noattr {cells}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "models.log"), COMPILE_TIMEOUT)

    models = [cells] + [f"sim/{macro}.v" for macro in macros]
    outputs = {}
    for model in models:
        if not os.path.exists(model):
            fail(f"missing {model}")
        with open(model) as file:
            for name, body in MODULE.findall(file.read()):
                outputs[name] = set(OUTPUT.findall(body))

    clock_gates = os.path.join(work, "clock_gates.v")
    with open(clock_gates, "w") as file:
        for master in sorted(masters - set(outputs)):
            if not master.startswith("ICG"):
                fail(f"no model for {master}")
            file.write(CLOCK_GATE.format(name=master))
            outputs[master] = {"GCLK"}
    return models + [clock_gates], outputs


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    instances = []
    for master, name, body in INSTANCE.findall(text):
        if master != "module":
            instances.append((master, name.strip(), dict((pin, net.strip()) for pin, net in PIN.findall(body))))
    aliases = dict((target.strip(), source.strip()) for target, source in ASSIGN.findall(text))
    return instances, aliases


# The path is traced back from scan_out through buffers, inverters and SI pins. Every flop inverts
# (SDFH has only QN), and so does any inverter that repair put on the path.
def trace(chain, drivers, aliases):
    net = f"scan_out[{chain}]"
    path = []
    steps = 0
    while net != f"scan_in[{chain}]":
        steps += 1
        if steps > len(drivers) + len(aliases):
            return path, "the path loops"
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return path, f"{net} has no driver"
        master, name, pins = drivers[net]
        if "SI" in pins:
            path.append(name.lstrip("\\"))
            net = pins["SI"]
        elif master.startswith("INV") and "A" in pins:
            path.append(None)
            net = pins["A"]
        elif master.startswith(("BUF", "HB")) and "A" in pins:
            net = pins["A"]
        else:
            return path, f"{net} is driven by {master} {name}"
    path.reverse()
    return path, None


# flops from scan_in on, each with its load polarity, and the inversions after the last flop
def load_polarities(path):
    flops = []
    inverted = []
    inversions = 0
    for step in path:
        if step is not None:
            flops.append(step)
            inverted.append(inversions % 2 == 1)
        inversions += 1
    tail = 0
    for step in reversed(path):
        if step is not None:
            break
        tail += 1
    return flops, inverted, tail


def compare(index, chain, path, problems):
    flops, inverted, tail = load_polarities(path)
    if flops != chain["flops"]:
        moved = [position for position, (traced, listed) in enumerate(zip(flops, chain["flops"])) if traced != listed]
        first = moved[0] if moved else min(len(flops), len(chain["flops"]))
        problems.append(f"chain {index}: the netlist order differs from the chain file at {len(moved)} cells,"
                        f" first at cell {first + 1}")
        return
    wrong = [position for position in range(len(flops)) if inverted[position] != chain["inverted"][position]]
    for position in wrong[:10]:
        listed = "inverted" if chain["inverted"][position] else "true"
        traced = "inverted" if inverted[position] else "true"
        problems.append(f"chain {index}: cell {position + 1} {flops[position]} is listed {listed}, the netlist loads it {traced}")
    if len(wrong) > 10:
        problems.append(f"chain {index}: {len(wrong) - 10} more cells with the wrong load polarity")
    # the unload rule of the chain file assumes that scan_out takes the last QN without an inversion
    if tail % 2:
        problems.append(f"chain {index}: {tail} inverters between the last flop and scan_out[{index}]")


# The bench peeks at the QN of every flop of the chain file by hierarchical reference, so that it
# can check the state of each after a load.
def write_cells(chains, instances, work):
    netlist_names = dict((name.lstrip("\\"), name) for master, name, pins in instances)
    references = []
    words = []
    for index in range(CHAINS):
        chain = chains[index]
        for position, (name, inverted) in enumerate(zip(chain["flops"], chain["inverted"])):
            if name not in netlist_names:
                continue
            reference = netlist_names[name]
            if reference.startswith("\\"):
                reference += " "
            references.append(f"dut.{reference}.QN")
            words.append(f"{index:x}{int(inverted):x}00{position:04x}")
    with open(os.path.join(work, "scan_cells.vh"), "w") as file:
        file.write(f"localparam CELLS = {len(references)};\n")
        file.write("wire [CELLS-1:0] cell_qn;\n")
        for cell, reference in enumerate(references):
            file.write(f"assign cell_qn[{cell}] = {reference};\n")
    cells = os.path.join(work, "scan_cells.hex")
    with open(cells, "w") as file:
        file.write("\n".join(words) + "\n")
    return cells


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_sim.py NETLIST CHAIN_FILE WORK_DIR")
    netlist, chain_file, work = sys.argv[1:]
    for path in [netlist, chain_file, "tests/scan_shift_tb.v"]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    for tool in ["tclsh", "yosys", "verilator"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    os.makedirs(work, exist_ok=True)

    chains = read_chains(chain_file)
    instances, aliases = read_netlist(netlist)
    masters = set(master for master, name, pins in instances)
    models, outputs = write_models(masters, work)

    drivers = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) and net:
                drivers[net] = (master, name, pins)

    problems = []
    arguments = []
    for index in range(CHAINS):
        chain = chains[index]
        length = chain["length"]
        path, broken = trace(index, drivers, aliases)
        flops = len([step for step in path if step is not None])
        inverters = len(path) - flops
        if broken:
            problems.append(f"chain {index}: the path back from scan_out[{index}] breaks after {flops} flops: {broken}")
        elif flops != length:
            problems.append(f"chain {index}: the netlist path holds {flops} flops, the chain file {length}")
        else:
            compare(index, chain, path, problems)
        for name, complement in zip(chain["flops"], chain["complement"]):
            if complement != bool(COMPLEMENT.search(name)):
                problems.append(f"chain {index}: {name} is listed {'complement' if complement else 'value'},"
                                f" against its name")
        arguments += [f"+length{index}={length}", f"+invert{index}={(length + inverters) % 2}"]

    known = set(name.lstrip("\\") for master, name, pins in instances)
    missing = [name for index in range(CHAINS) for name in chains[index]["flops"] if name not in known]
    for name in missing[:10]:
        problems.append(f"{name} of the chain file is not in {netlist}")
    arguments.append(f"+cells={write_cells(chains, instances, work)}")

    # simulation
    build = os.path.join(work, "verilator")
    threads = os.environ.get("NUM_THREADS", "4")
    command = ["verilator", "--binary", "--timing", "-j", threads, "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift",
               f"-I{work}", "tests/scan_shift_tb.v", netlist] + models
    run(command, os.path.join(work, "compile.log"), COMPILE_TIMEOUT)
    log = os.path.join(work, "scan_sim.log")
    run([os.path.join(build, "scan_shift")] + arguments, log, RUN_TIMEOUT)

    passed = 0
    with open(log) as file:
        for line in file:
            if line.startswith("scan_sim:"):
                cell = re.match(r"scan_sim: chain (\d+) cell (\d+) ", line)
                if cell and int(cell.group(1)) < CHAINS and 0 < int(cell.group(2)) <= len(chains[int(cell.group(1))]["flops"]):
                    line = line.rstrip() + f" ({chains[int(cell.group(1))]['flops'][int(cell.group(2)) - 1]})"
                print(line.rstrip())
                if re.match(r"scan_sim: chain \d+ ok", line):
                    passed += 1
    for problem in problems:
        print(f"scan_sim: {problem}")
    if passed != CHAINS or problems:
        fail(f"{CHAINS - passed} of {CHAINS} chains shift or load wrong, {len(problems)} differences between the netlist"
             f" and {chain_file}")
    lengths = [chains[index]["length"] for index in range(CHAINS)]
    print(f"scan_sim: all {CHAINS} chains shift and load, {sum(lengths)} flops in chains of {min(lengths)} to {max(lengths)},"
          f" every load polarity as listed, {netlist}")


main()
