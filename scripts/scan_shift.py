#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CHAINS = 9
CFG_CHAIN = 8
STATEMENT = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,\s*\.|\s*$)", re.S)
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)")


def say(message):
    print(f"scan-shift: {message}", flush=True)


class CannotRun(Exception):
    pass


# Read the instances of the flat top as (master, name, {pin: net}), and its assigns
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise CannotRun(f"{path} holds {len(modules)} modules, expected the flat top alone")
    body = modules[0].split(";", 1)[1]
    instances = []
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = [part.strip() for part in statement[len("assign"):].split("=", 1)]
            assigns[left] = right
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CannotRun(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {pin: net for pin, net in CONNECTION.findall(connections)}
        instances.append((master, name, pins))
    return instances, assigns


# Read the direction of every pin of every model
def pin_directions(model_files):
    directions = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions[name] = {port: kind for kind, _, port in PORT.findall(body)}
    return directions


# Write cell models from Liberty, and take the clock gate and RAM models from the testbench models
def build_models(instances, work, models_dir):
    masters = sorted({master for master, _, _ in instances})
    flavors = sorted({match.group(1) for master in masters for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match})
    unknown = [flavor for flavor in flavors if flavor not in FLAVORS]
    if unknown:
        raise CannotRun(f"unknown Vt flavors {unknown}")

    # Read every Liberty group of the flavors in use
    libraries = []
    for flavor in flavors:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{FLAVORS[flavor]}_SS_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no Liberty file for {group} {FLAVORS[flavor]} under {PLATFORM}/lib/NLDM")
            libraries.append(found[0])
    cells = os.path.join(work, "cells.v")
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise CannotRun(f"yosys could not read the Liberty files: {result.stderr.strip()[-400:]}")
    files = [cells]
    known = set(pin_directions([cells]))

    # Take the rest from the testbench models, renamed where only another flavor is there
    own = {os.path.splitext(os.path.basename(path))[0]: path for path in glob.glob(os.path.join(models_dir, "*.sv"))}
    renamed = []
    for master in masters:
        if master in known:
            continue
        if master in own:
            files.append(own[master])
            continue
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        twins = [name for name in own if re.sub(r"_ASAP7_75t_\w+$", "", name) == base]
        if not twins:
            raise CannotRun(f"no model for {master}")
        text = open(own[twins[0]]).read()
        path = os.path.join(work, f"{master}.sv")
        with open(path, "w") as handle:
            handle.write(re.sub(rf"\bmodule\s+{twins[0]}\b", f"module {master}", text))
        files.append(path)
        renamed.append(master)
    say(f"{len(masters)} masters, flavors {' '.join(flavors)}, models from {len(libraries)} Liberty files"
        + (f", {len(renamed)} renamed from the testbench models" if renamed else ""))
    return files


# Trace each chain from scan_in to scan_out through SI pins, buffers and inverters
# The result gives each chain's length, its polarity and any break.
def trace_chains(instances, assigns, directions):
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                loads.setdefault(net, []).append((master, name, pin))
    outputs = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                outputs.setdefault(name, []).append(net)
    aliases = {}
    for left, right in assigns.items():
        aliases.setdefault(right, []).append(left)

    # Find the nets that carry a net's value, with the parity of the inverters on the way
    def reach(net):
        found = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            parity = found[current]
            following = [(alias, parity) for alias in aliases.get(current, [])]
            for master, name, pin in loads.get(current, []):
                kind = re.match(r"(BUF|HB|INV|CKINV)", master)
                if kind:
                    step = 1 if "INV" in kind.group(1) else 0
                    following += [(output, parity ^ step) for output in outputs.get(name, [])]
            for nxt, value in following:
                if nxt not in found:
                    found[nxt] = value
                    queue.append(nxt)
        return found

    instance_pins = {name: pins for _, name, pins in instances}
    results = []
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net, length, inverters, visited, problem, last = port_in, 0, 0, [], "", "scan_in"
        while True:
            found = reach(net)
            scan_inputs = [(name, found[candidate]) for candidate in found
                           for master, name, pin in loads.get(candidate, []) if pin == "SI" and master.startswith("SDF")]
            ends = port_out in found
            if ends and not scan_inputs:
                inverters += found[port_out]
                break
            if len(scan_inputs) != 1 or ends:
                problem = f"{len(scan_inputs)} scan inputs after {last}"
                break
            last, parity = scan_inputs[0]
            if last in visited:
                problem = f"loops at {last}"
                break
            visited.append(last)
            length += 1
            inverters += parity
            net = instance_pins[last].get("QN")
            if net is None:
                problem = f"{last} has no QN net"
                break
        results.append((length, (length + inverters) % 2, problem, visited))
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default="build/own/scan_shift/plaice_ie.v")
    parser.add_argument("--out", default="build/own/scan_shift")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--testbench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    started = time.time()
    work = os.path.join(arguments.out, "work")
    os.makedirs(work, exist_ok=True)

    # Read the netlist and trace the chains
    instances, assigns = read_netlist(arguments.netlist)
    say(f"read {arguments.netlist}, {len(instances)} instances")
    model_files = build_models(instances, work, arguments.models)
    directions = pin_directions(model_files)
    missing = sorted({master for master, _, _ in instances if master not in directions})
    if missing:
        raise CannotRun(f"no pin directions for {missing[:5]}")
    chains = trace_chains(instances, assigns, directions)
    for chain, (length, invert, problem, _) in enumerate(chains):
        clock = "cfg_clk" if chain == CFG_CHAIN else "clk"
        if problem:
            say(f"chain {chain} on {clock}: broken in the netlist after {length} flops, {problem}")
        else:
            say(f"chain {chain} on {clock}: {length} flops, {'inverting' if invert else 'upright'} from the netlist")

    # Name the chain of every spare flop that a patch has put to use
    # A free spare flop takes its group's tie on D, so any other D net marks one in use.
    for master, name, pins in instances:
        group = re.match(r"(spare_g[0-9]+)_", name)
        if not group or not master.startswith("SDF") or pins.get("D") in (f"{group.group(1)}_lo", f"{group.group(1)}_hi"):
            continue
        holders = [(chain, members.index(name)) for chain, (_, _, _, members) in enumerate(chains) if name in members]
        if not holders:
            raise CannotRun(f"spare flop {name} in use, with D on {pins.get('D')}, is in no chain")
        chain, position = holders[0]
        say(f"spare flop {name} in use (D on {pins.get('D')}), chain {chain} position {position + 1} of {chains[chain][0]}")

    # Build the simulator
    binary = os.path.join(work, "obj", "Vscan_shift_tb")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", os.path.join(work, "obj"),
               *model_files, arguments.netlist, arguments.testbench]
    say(f"building the simulator, log in {work}/build.log")
    step = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the build took over {arguments.timeout} s")
    if result.returncode != 0 or not os.path.exists(binary):
        raise CannotRun(f"the build failed, see {work}/build.log")
    say(f"built in {time.time() - step:.0f} s")

    # Shift, with each chain's length and polarity from the netlist
    expected = os.path.join(work, "chains.txt")
    with open(expected, "w") as handle:
        for chain, (length, invert, problem, _) in enumerate(chains):
            if not problem:
                handle.write(f"{chain} {length} {invert}\n")
    longest = max(length for length, _, _, _ in chains)
    plusargs = [f"+chains={expected}", f"+cycles={longest + 256}"]
    step = time.time()
    try:
        result = subprocess.run([binary, *plusargs], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation took over {arguments.timeout} s")
    with open(os.path.join(arguments.out, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("scan-shift:", "SCAN SHIFT"))]
    for line in lines:
        print(line, flush=True)
    verdicts = [line for line in lines if re.match(r"scan-shift: chain \d+ (pass|FAIL)", line)]
    passed = sum(" pass " in line for line in verdicts)
    say(f"simulated in {time.time() - step:.0f} s, {time.time() - started:.0f} s in all")

    # Write the summary
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(f"netlist {arguments.netlist}\n")
        for line in verdicts:
            handle.write(line.replace("scan-shift: ", "") + "\n")
    if result.returncode != 0 or len(verdicts) != CHAINS or not lines or lines[-1] not in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
        raise CannotRun(f"the simulation ended without a verdict for every chain (exit {result.returncode}),"
                        f" see {arguments.out}/simulation.log")
    if passed != CHAINS or lines[-1] != "SCAN SHIFT PASS":
        say(f"FAIL {CHAINS - passed} of {CHAINS} chains")
        return 1
    say(f"all {CHAINS} chains pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        say(f"cannot run: {error}")
        sys.exit(2)
