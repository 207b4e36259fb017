#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

TESTBENCH = "tests/cases/scan_shift_tb.sv"
MODEL_DIRECTORY = "models"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")
RESET_PORT = re.compile(r"(rst_n|resetn)$")
TOKEN = re.compile(r"\\\S*\s|[^\\;]+|;")
CONNECTION = re.compile(r"\.(\w+)\s*\(")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PORT = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$")


class CheckError(Exception):
    pass


# NETLIST
def identifier(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def statements(text):
    """Statements of a Verilog netlist, split on semicolons outside escaped names."""
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == ";":
            yield "".join(current)
            current = []
        else:
            current.append(token)


def connections(body):
    """Pin name to (start, end) of its expression within the instance's connection text."""
    found = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth:
            character = body[index]
            if character == "\\":
                while not body[index].isspace():
                    index += 1
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        found[match.group(1)] = (match.end(), index - 1)
        position = index


def read_netlist(path):
    """Modules of a flat netlist, each with its ports and its instances."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for chunk in re.split(r"^\s*endmodule\b", text, flags=re.M):
        module = None
        for statement in statements(chunk):
            words = statement.split()
            if not words:
                continue
            if words[0] == "module":
                module = {"name": identifier(words[1].split("(")[0]), "ports": [], "instances": []}
                modules[module["name"]] = module
                continue
            if module is None or words[0] in ("wire", "assign", "reg", "tri"):
                continue
            port = PORT.match(statement)
            if port:
                width = int(port.group(2)) + 1 if port.group(2) else 0
                module["ports"].append((port.group(1), width, port.group(4)))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                module["instances"].append({
                    "cell": instance.group(1),
                    "name": identifier(instance.group(2)),
                    "text": statement,
                    "body_start": instance.start(3),
                    "pins": connections(instance.group(3)),
                })
    return modules


def top_module(modules, path):
    instantiated = {instance["cell"] for module in modules.values() for instance in module["instances"]}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules")
    return modules[tops[0]]


# CHAIN REPORT
def read_chains(path):
    """Chains by scan_in bit: length, clock and flop names from scan_in to scan_out."""
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            port = re.fullmatch(r"scan_in\[(\d+)\]", fields[0])
            if not port or len(fields) < 3 or not fields[1].isdigit():
                raise CheckError(f"{path} line {number} is not a chain")
            length = int(fields[1])
            names = fields[3:]
            if len(names) != length:
                raise CheckError(f"{path} line {number} gives {length} flops and names {len(names)}")
            chains[int(port.group(1))] = {"length": length, "clock": fields[2], "names": names}
    if not chains:
        raise CheckError(f"{path} lists no chains")
    return chains


# CELL MODELS
# The kit's flop models are UDPs, and Verilator lets a flop behind a clock gate take its
# neighbour's new value. Models written by Yosys from Liberty use nonblocking flops instead.
def write_cell_models(directory, netlist_modules):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(f"{platform}/asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {threshold} Liberty in {platform}")
            libraries.append(found[0])
    cells = os.path.join(directory, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], directory, "cell models")

    with open(cells) as handle:
        modelled = set(re.findall(r"^module (\S+?)\(", handle.read(), re.M))
    modelled |= {os.path.splitext(name)[0] for name in os.listdir(MODEL_DIRECTORY)}
    modelled |= set(netlist_modules)
    extra = []
    used = {}
    for module in netlist_modules.values():
        for instance in module["instances"]:
            used.setdefault(instance["cell"], instance)
    for cell, instance in sorted(used.items()):
        if cell in modelled:
            continue
        if cell.startswith("ICG"):
            extra += [
                f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                "    reg enable;",
                "    always_latch if (!CLK) enable = ENA | SE;",
                "    assign GCLK = CLK & enable;",
                "endmodule",
            ]
        elif not instance["pins"]:
            extra += [f"module {cell} ();", "endmodule"]
        else:
            raise CheckError(f"no model for cell {cell}")
    gates = os.path.join(directory, "gates.v")
    with open(gates, "w") as handle:
        handle.write("\n".join(extra) + "\n")
    return [cells, gates]


# HARNESS
def write_harness(path, design, width, clocks):
    lines = [
        "module scan_shift_dut (",
        "    input  logic clk,",
        "    input  logic scan_en,",
        "    input  logic test_mode,",
        f"    input  logic [{width - 1}:0] scan_in,",
        f"    output logic [{width - 1}:0] scan_out",
        ");",
        "",
    ]
    pins = []
    for direction, port_width, name in design["ports"]:
        if name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = name
        elif name in clocks:
            value = "clk"
        elif direction != "input":
            value = ""
        elif RESET_PORT.search(name):
            value = "'1"
        else:
            value = "'0"
        pins.append(f"        .{name}({value})")
    lines.append(f"    {design['name']} u_design (")
    lines.append(",\n".join(pins))
    lines += ["    );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# SIMULATION
def run(command, directory, what, log=None, timeout=3600):
    log = log or os.path.join(directory, what.replace(" ", "_") + ".log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{what}: {error}")
    if status:
        raise CheckError(f"{what} failed with status {status}, see {log}")
    return log


def check_coverage(design, chains, report):
    """Every scan flop of the netlist is on exactly one chain of the report."""
    flops = {instance["name"] for instance in design["instances"] if instance["cell"].startswith("SDF")}
    listed = [name for chain in chains.values() for name in chain["names"]]
    missing = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    repeated = len(listed) - len(set(listed))
    if missing or unknown or repeated:
        raise CheckError(
            f"{report} does not match the scan flops of {design['name']}: {len(missing)} left off "
            f"({' '.join(missing[:3])}), {len(unknown)} unknown ({' '.join(unknown[:3])}), {repeated} repeated")


def check(arguments):
    modules = read_netlist(arguments.netlist)
    design = top_module(modules, arguments.netlist)
    chains = read_chains(arguments.report)
    clocks = {chain["clock"] for chain in chains.values()}
    sources = [arguments.netlist]

    check_coverage(design, chains, arguments.report)

    # A block's chains take the low scan bits, block after block in instance name order.
    if arguments.block_netlist:
        block_modules = read_netlist(arguments.block_netlist)
        block = top_module(block_modules, arguments.block_netlist)
        block_chains = read_chains(arguments.block_report)
        check_coverage(block, block_chains, arguments.block_report)
        copies = sorted(instance["name"] for instance in design["instances"] if instance["cell"] == block["name"])
        if not copies:
            raise CheckError(f"{design['name']} has no instance of {block['name']}")
        count = len(block_chains)
        for copy in range(len(copies)):
            for bit, chain in block_chains.items():
                if copy * count + bit in chains:
                    raise CheckError(f"scan_in[{copy * count + bit}] is on {copies[copy]} and in the report")
                chains[copy * count + bit] = chain
        clocks |= {chain["clock"] for chain in block_chains.values()}
        modules.update(block_modules)
        sources.append(arguments.block_netlist)

    width = dict((name, port_width) for _, port_width, name in design["ports"]).get("scan_in", 0)
    if sorted(chains) != list(range(width)):
        raise CheckError(f"scan_in has {width} bits and the reports give chains {sorted(chains)}")

    directory = arguments.out
    os.makedirs(directory, exist_ok=True)
    lengths = os.path.join(directory, "lengths.hex")
    with open(lengths, "w") as handle:
        handle.write("".join(f"{chains[bit]['length']:x}\n" for bit in range(width)))
    harness = os.path.join(directory, "scan_shift_dut.sv")
    write_harness(harness, design, width, clocks)
    models = write_cell_models(directory, modules)

    memories = sorted(glob.glob(os.path.join(MODEL_DIRECTORY, "*.sv")))
    binary = os.path.join(directory, "obj", "scan_shift_tb")
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", f"-GCHAINS={width}", "-Mdir", os.path.join(directory, "obj"),
         "-o", "scan_shift_tb", TESTBENCH, harness] + sources + models + memories,
        directory, "verilator build")
    # The testbench stops with an error when a chain fails, so its verdict lines decide.
    log = os.path.join(directory, "simulation.log")
    try:
        run([binary, f"+lengths={lengths}"], directory, "simulation", log)
    except CheckError:
        pass
    with open(log) as handle:
        output = handle.read()
    results = re.findall(r"^(PASS|FAIL) chain (\d+):.*$", output, re.M)
    for line in re.findall(r"^(?:PASS|FAIL) chain .*$", output, re.M):
        print(line)
    passed = {int(bit) for verdict, bit in results if verdict == "PASS"}
    failed = {int(bit) for verdict, bit in results if verdict == "FAIL"}
    if passed | failed != set(range(width)) or passed & failed:
        raise CheckError(f"the simulation gave no verdict for every chain, see {log}")
    if failed:
        print(f"FAIL scan shift {design['name']}: {len(failed)} of {width} chains, see {log}")
        return 1
    if not re.search(r"^SCAN SHIFT PASS", output, re.M):
        raise CheckError(f"the simulation ended without its result line, see {log}")
    print(f"PASS scan shift {design['name']}: {width} chains")
    return 0


# BROKEN CHAIN
# The flop in the middle of the chain takes its scan input from the flop's predecessor's, so the
# chain loses one flop and its inversion flips.
def shorten(arguments):
    chains = read_chains(arguments.report)
    if arguments.chain not in chains or chains[arguments.chain]["length"] < 3:
        raise CheckError(f"chain {arguments.chain} is missing or too short to break")
    names = chains[arguments.chain]["names"]
    middle = len(names) // 2
    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = read_netlist(arguments.netlist)
    design = top_module(modules, arguments.netlist)
    by_name = {instance["name"]: instance for instance in design["instances"]}
    skipped = by_name[names[middle - 1]]
    target = by_name[names[middle]]
    start, end = skipped["pins"]["SI"]
    skipped_input = skipped["text"][skipped["body_start"] + start:skipped["body_start"] + end]
    start, end = target["pins"]["SI"]
    body = target["body_start"]
    broken = target["text"][:body + start] + skipped_input + target["text"][body + end:]
    if text.count(target["text"]) != 1:
        raise CheckError(f"cannot find {target['name']} once in {arguments.netlist}")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text.replace(target["text"], broken))
    print(f"chain {arguments.chain}: {target['name']} now bypasses {skipped['name']} in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--netlist", required=True)
    run_parser.add_argument("--report", required=True)
    run_parser.add_argument("--block-netlist")
    run_parser.add_argument("--block-report")
    run_parser.add_argument("--out", required=True)
    break_parser = commands.add_parser("break")
    break_parser.add_argument("--netlist", required=True)
    break_parser.add_argument("--report", required=True)
    break_parser.add_argument("--chain", type=int, default=0)
    break_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "run" else shorten(arguments)
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        return 2
    except Exception as error:
        print(f"FAIL scan shift: the check crashed: {error!r}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
