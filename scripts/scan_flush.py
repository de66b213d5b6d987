#!/usr/bin/env python3
# Scan chain flush check

import argparse
import collections
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 6 + ["nfi_clk", "pclk"]
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
BENCH = "tests/sim/rtb_scan_tb.sv"

SCAN_FLOP = re.compile(r"^SDFH")
# Spare cells (flow/spares.tcl) stay unused until an ECO. Their flops are in no chain, with
# every input tied low and QN open, so they are left out of the chains and not shifted.
SPARE_CELL = re.compile(r"^spare_g\d+_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H"}
TEST_ENABLES = {"scan_mode", "scan_en"}
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(SL|L)\b")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan-flush: {message}", flush=True)


def parse_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    cells = {}
    pins = {}
    drivers = {}
    loads = collections.defaultdict(list)
    aliases = collections.defaultdict(list)
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[assign.group(2)].append(assign.group(1))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        cell, name, body = instance.groups()
        cells[name] = cell
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            connections[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
        pins[name] = connections
    return cells, pins, drivers, loads, aliases


def next_stage(net, cells, pins, loads, aliases, end_net):
    # Follow the net through buffers and inverters to the next scan input or the scan output.
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inverters, buffers = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end_net:
            found.append((None, inverters, buffers))
        for alias in aliases.get(current, []):
            pending.append((alias, inverters, buffers))
        for name, pin in loads.get(current, []):
            cell = cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((name, inverters, buffers))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((pins[name]["Y"], inverters, buffers + 1))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pins[name]["Y"], inverters + 1, buffers))
    return found


def source_of(net, cells, pins, drivers):
    # Walk back through buffers and inverters to a port or another cell.
    inverted = False
    while net in drivers:
        name = drivers[net]
        cell = cells[name]
        if BUFFER.match(cell):
            net = pins[name]["A"]
        elif INVERTER.match(cell):
            net = pins[name]["A"]
            inverted = not inverted
        else:
            return cell, name, inverted
    return None, net, inverted


def untestable_gates(cells, pins, drivers):
    # Find the clock gates whose test enable is not scan_mode or scan_en, and the scan flops behind them.
    gates = {}
    for name, cell in cells.items():
        if CLOCK_GATE.match(cell):
            source_cell, source, inverted = source_of(pins[name]["SE"], cells, pins, drivers)
            if source_cell is not None or source not in TEST_ENABLES or inverted:
                gates[name] = source_cell or source
    flops = 0
    for name, cell in cells.items():
        if SCAN_FLOP.match(cell):
            _, source, _ = source_of(pins[name]["CLK"], cells, pins, drivers)
            if source in gates:
                flops += 1
    return gates, flops


def clock_root(net, cells, pins, drivers):
    # Walk back through buffers, inverters and clock gates to the cell that makes the clock.
    while True:
        cell, name, _ = source_of(net, cells, pins, drivers)
        if cell is None or not CLOCK_GATE.match(cell):
            return name
        net = pins[name]["CLK"]


def trace_chain(index, cells, pins, loads, aliases):
    net = f"scan_in[{index}]"
    end_net = f"scan_out[{index}]"
    flops = []
    seen = set()
    inverters = 0
    buffers = 0
    while True:
        found = next_stage(net, cells, pins, loads, aliases, end_net)
        where = flops[-1] if flops else net
        if not found:
            raise CheckError(f"chain {index} breaks after {where}")
        if len(found) > 1:
            names = ", ".join(name or end_net for name, _, _ in found[:4])
            raise CheckError(f"chain {index} forks after {where} into {names}")
        name, stage_inverters, stage_buffers = found[0]
        inverters += stage_inverters
        buffers += stage_buffers
        if name is None:
            return flops, inverters, buffers
        if name in seen:
            raise CheckError(f"chain {index} loops back to {name}")
        seen.add(name)
        flops.append(name)
        net = pins[name].get("QN")
        if net is None:
            raise CheckError(f"scan flop {name} has no QN connection")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the placed netlist.")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the placed design")
    parser.add_argument("--out", default="build/simchk/scan", help="folder for the run")
    parser.add_argument("--models", help="folder of the kit's cell models")
    parser.add_argument("--design", default="design.json", help="design description, for the macro models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=256, help="bits compared after the first one arrives")
    args = parser.parse_args()

    # find the simulator hook
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        raise CheckError("SIMULATE is not set; run through make scan-flush")
    if shutil.which(simulate[0]) is None:
        raise CheckError(f"simulator command {simulate[0]} not found")

    # find the inputs
    models = args.models
    if models is None:
        platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
        models = os.path.join(platform, "verilog/stdcell")
    with open(args.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(args.design))
    model_files = [os.path.join(models, name) for name in KIT_MODELS]
    macro_files = [os.path.join(root, "macros", f"{name}.sv") for name in design["macros"]]
    bench = os.path.join(root, BENCH)
    for path in [args.netlist, bench] + model_files + macro_files:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    os.makedirs(args.out, exist_ok=True)

    # trace the chains in the netlist
    say(f"reading {args.netlist}")
    cells, pins, drivers, loads, aliases = parse_netlist(args.netlist, design["top"])
    spare_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell) and SPARE_CELL.match(name)}
    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell)} - spare_flops
    clock_gates = [name for name, cell in cells.items() if CLOCK_GATE.match(cell)]
    say(f"{len(cells)} instances, {len(scan_flops)} scan flops, {len(spare_flops)} spare flops left out, "
        f"{len(clock_gates)} clock gates")

    # A clock gate that scan_mode cannot open stops the shift of every flop behind it.
    gates, gated_flops = untestable_gates(cells, pins, drivers)
    if gates:
        sources = collections.Counter(gates.values())
        say(f"{len(gates)} clock gates take their test enable from "
            f"{', '.join(f'{source} ({count})' for source, count in sources.most_common(3))}, "
            f"not scan_mode or scan_en; {gated_flops} scan flops sit right behind them, such as {sorted(gates)[0]}")
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        flops, inverters, buffers = trace_chain(index, cells, pins, loads, aliases)
        spares = spare_flops.intersection(flops)
        if spares:
            raise CheckError(f"chain {index} passes {len(spares)} spare flops, such as {sorted(spares)[0]}")
        twice = on_chain.intersection(flops)
        if twice:
            raise CheckError(f"chain {index} shares {len(twice)} flops with an earlier chain")
        on_chain.update(flops)
        roots = collections.Counter(clock_root(pins[name]["CLK"], cells, pins, drivers) for name in flops)
        if len(roots) != 1:
            raise CheckError(f"chain {index} mixes clocks from {', '.join(sorted(roots))}")
        invert = (len(flops) + inverters) % 2
        chains.append((len(flops), inverters, buffers, invert))
        say(f"chain {index} ({CHAIN_CLOCKS[index]}): {len(flops)} flops clocked from {next(iter(roots))}, "
            f"{inverters} inverters, {buffers} buffers, scan_out {'inverted' if invert else 'not inverted'}")
    left_out = scan_flops - on_chain
    if left_out:
        raise CheckError(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")

    # The kit has cell models in RVT only, and the other flavours behave the same.
    netlist_copy = os.path.join(args.out, "rtb_rvt.v")
    with open(args.netlist) as source, open(netlist_copy, "w") as target:
        target.write(VT_SUFFIX.sub(r"\1R", source.read()))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(model_files + macro_files + [netlist_copy, bench]) + "\n")

    # shift through every chain
    plusargs = [f"+seed={args.seed}", f"+margin={args.margin}"]
    for index, (length, _, _, invert) in enumerate(chains):
        plusargs += [f"+length{index}={length}", f"+invert{index}={invert}"]
    log_path = os.path.join(args.out, "scan_flush.log")
    say(f"simulating, log in {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(simulate + ["--gates", "rtb_scan_tb", file_list] + plusargs,
                                stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()

    # read the verdict of every chain
    reported = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+): length (\d+), (.*), first known after (-?\d+) shifts, "
                         r"(\d+) bits compared, (\d+) mismatches, (\S+)$", line)
        if match:
            reported[int(match.group(1))] = match
    passed = "scan: PASS" in lines
    summary = []
    for index, (length, _, _, invert) in enumerate(chains):
        match = reported.get(index)
        if match is None:
            raise CheckError(f"no result for chain {index} in {log_path}, exit status {result.returncode}")
        arrival = int(match.group(4))
        verdict = match.group(7)
        arrives = f"after {arrival:5d}" if arrival >= 0 else "never      "
        summary.append(f"chain {index}  {CHAIN_CLOCKS[index]:8s}  length {length:5d}  arrives {arrives}  "
                       f"{'inverted' if invert else 'not inverted':12s}  {match.group(5)} bits  {match.group(6)} mismatches  {verdict}")
        if verdict != "ok" or arrival != length:
            passed = False
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    for line in summary:
        say(line)
    if result.returncode != 0 or not passed:
        first_failures = [line for line in lines if re.search(r"scan: chain \d+ after \d+ shifts", line)]
        for line in first_failures or lines[-15:]:
            say(f"| {line}")
        raise CheckError(f"scan shift failed, exit status {result.returncode}, see {log_path}")
    say(f"PASS: {CHAINS} chains, {len(on_chain)} flops")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
