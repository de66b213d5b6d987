#!/usr/bin/env python3
"""Register bank activity on the workload"""

import argparse
import json
import re
import os
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Clock roots of the netlist, by the instance that drives them, with the net that
# carries the same clock in the RTL.
CLOCK_ROOTS = {
    "u_clock_mux": ("core_clk", "core_clk"),
    "nfi_select": ("nfi_clk", "nfi_clk_int"),
    "apb_select": ("pclk", "pclk_int"),
}
PASS_CELLS = re.compile(r"^(BUF|INV|HB\dx)")
GATE_CELLS = re.compile(r"^ICG")
MACRO_WRAPPERS = {
    "rtb_sram_sp": [("clk", "enable")],
    "rtb_sram_2clk": [("write_clk", "write_enable"), ("read_clk", "read_enable")],
}
KEYWORDS = {"begin", "end", "if", "else", "for", "case", "casez", "casex", "endcase",
            "unique", "priority", "default"}


def fail(message):
    print(f"register_activity: {message}", file=sys.stderr)
    sys.exit(1)


# RTL text

def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    pattern = r"\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+|[A-Za-z_$][\w$]*|<=|==|!=|&&|\|\||<<|>>|\S"
    return re.findall(pattern, text)


class BlockParser:
    """Walks one always_ff body and records each target with its enclosing conditions."""

    def __init__(self, tokens, position):
        self.tokens = tokens
        self.position = position
        self.assignments = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise ValueError("always_ff body runs past the end of the module")
        self.position += 1
        return token

    def group(self):
        # take a parenthesized group, returning its inner tokens
        if self.take() != "(":
            raise ValueError(f"expected ( at token {self.position}")
        depth, inner = 1, []
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return inner
            inner.append(token)

    def statement(self, conditions):
        token = self.peek()
        if token == "begin":
            self.take()
            if self.peek() == ":":
                self.take(), self.take()
            while self.peek() != "end":
                self.statement(conditions)
            self.take()
            if self.peek() == ":":
                self.take(), self.take()
        elif token == "if":
            self.take()
            condition = self.group()
            self.statement(conditions + [("if", condition)])
            if self.peek() == "else":
                self.take()
                self.statement(conditions + [("else", condition)])
        elif token in ("unique", "priority"):
            self.take()
            self.statement(conditions)
        elif token == "for":
            self.take()
            self.group()
            self.statement(conditions + [("for", [])])
        elif token in ("case", "casez", "casex"):
            self.take()
            self.group()
            while self.peek() != "endcase":
                depth = 0
                while not (depth == 0 and self.peek() == ":") and self.peek() != "default":
                    token = self.take()
                    depth += token in "({"
                    depth -= token in ")}"
                if self.take() == "default" and self.peek() == ":":
                    self.take()
                self.statement(conditions + [("case", [])])
            self.take()
        elif token == ";":
            self.take()
        else:
            statement = []
            while self.peek() != ";":
                statement.append(self.take())
            self.take()
            if "<=" in statement:
                self.assignments.append((statement[0], conditions))


def plain_enable(conditions):
    # A load condition counts as plain when the target sits under one positive
    # if on a bare signal, with at most a reset branch around it.
    rest = [c for c in conditions if not (c[0] == "else" and any("rst" in t for t in c[1]))]
    if len(rest) == 1 and rest[0][0] == "if" and len(rest[0][1]) == 1:
        name = rest[0][1][0]
        if re.fullmatch(r"[A-Za-z_]\w*", name) and name not in KEYWORDS:
            return name
    return None


def read_rtl(files):
    modules = {}
    for file in files:
        text = (ROOT / file).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    parsed = {}
    for name, text in modules.items():
        tokens = tokenize(text)
        instances = {}
        for index in range(len(tokens) - 2):
            if tokens[index] in modules and tokens[index - 1] not in (".", "module"):
                position = index + 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += tokens[position] == "("
                        depth -= tokens[position] == ")"
                        position += 1
                        if depth == 0:
                            break
                instances[tokens[position]] = tokens[index]
        targets = {}
        for index, token in enumerate(tokens):
            if token != "always_ff":
                continue
            if tokens[index + 1] != "@":
                raise ValueError(f"{name}: always_ff without an event control")
            parser = BlockParser(tokens, index + 2)
            sensitivity = parser.group()
            edge = sensitivity.index("posedge") if "posedge" in sensitivity else sensitivity.index("negedge")
            clock = sensitivity[edge + 1]
            parser.statement([])
            by_target = defaultdict(list)
            for target, conditions in parser.assignments:
                by_target[target].append(conditions)
            for target, uses in by_target.items():
                enable = plain_enable(uses[0]) if len(uses) == 1 else None
                targets[target] = {"clock": clock, "enable": enable}
        parsed[name] = {"instances": instances, "targets": targets}
    return parsed


# netlist

def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip() for pin, net in connections.items()})
    return instances


def clock_roots(instances, registers):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "rd_out", "rdata_out"):
                drivers[net] = (name, cell, pins)
    roots = {}
    for register in registers:
        if register not in instances:
            raise ValueError(f"register {register} is not in the netlist")
        cell, pins = instances[register]
        net = pins.get("CLK") or pins.get("clk") or pins.get("wclk")
        gated = False
        while True:
            if net not in drivers:
                roots[register] = (net, gated)
                break
            name, cell, pins = drivers[net]
            if GATE_CELLS.match(cell):
                gated = True
                net = pins["CLK"]
            elif PASS_CELLS.match(cell):
                net = pins["A"]
            else:
                roots[register] = (name.split(".")[0], gated)
                break
    return roots


# banks

def split_path(name):
    return re.findall(r"[^.\[\]]+(?:\[\d+\])*", name)


def read_banks(signoff, rtl):
    lines = (signoff / "power" / "clocks.log").read_text().splitlines()
    registers = []
    for line in lines:
        if line.startswith("GROUP sequential "):
            registers.append(line.split(" ", 2)[2])
    if not registers:
        raise ValueError("no GROUP sequential line in power/clocks.log")

    netlist = signoff / "frozen" / "final.v"
    print(f"register_activity: reading {netlist}", file=sys.stderr)
    instances = read_netlist(netlist)
    roots = clock_roots(instances, registers)

    banks = {}
    unmatched = []
    for register in registers:
        cell = instances[register][0]
        if cell.startswith("fake"):
            continue
        segments = split_path(register.split("$")[0])
        module = "rtb"
        concrete = []
        for segment in segments[:-1]:
            base = segment.split("[")[0]
            concrete.append(segment)
            if base in rtl[module]["instances"]:
                module = rtl[module]["instances"][base]
        target = segments[-1].split("[")[0]
        if target not in rtl[module]["targets"]:
            unmatched.append(f"{register} ({module}.{target})")
            continue
        reference = ".".join(concrete + [target])
        key = re.sub(r"\[\d+\]\.", "[*].", reference + ".")[:-1]
        root, gated = roots[register]
        if root not in CLOCK_ROOTS:
            unmatched.append(f"{register} (clock root {root})")
            continue
        bank = banks.setdefault(key, {
            "bank": key, "unit": segments[0].split("[")[0], "module": module, "target": target,
            "domain": CLOCK_ROOTS[root][0], "root_net": CLOCK_ROOTS[root][1],
            "enable": rtl[module]["targets"][target]["enable"],
            "flops": 0, "gated_flops": 0, "references": []})
        bank["flops"] += 1
        bank["gated_flops"] += gated
        if reference not in bank["references"]:
            bank["references"].append(reference)

        # Count each row of an array on its own, so that one row written does not
        # count as a load of the whole bank.
        indices = re.findall(r"\[\d+\]", segments[-1])
        element = reference + "".join(indices[:-1])
        bank.setdefault("elements", {})
        bank["elements"][element] = bank["elements"].get(element, 0) + 1
    if unmatched:
        raise ValueError("registers not matched to an always_ff target or clock root:\n  "
                         + "\n  ".join(unmatched[:20]) + f"\n  ({len(unmatched)} in all)")

    macros = []
    for register in registers:
        if instances[register][0].startswith("fake"):
            wrapper = register.rsplit(".", 1)[0]
            module = "rtb"
            for segment in split_path(wrapper):
                base = segment.split("[")[0]
                module = rtl[module]["instances"].get(base, module)
            for clock, enable in MACRO_WRAPPERS[module]:
                macros.append({"macro": register, "wrapper": wrapper, "module": module,
                               "clock": clock, "enable": enable})
    return list(banks.values()), macros


def write_probe(banks, macros, path):
    lines = ["`timescale 1ns/1ps", "module rtb_activity_probe;", "  real from_ns, to_ns;",
             "  initial begin",
             "    if (!$value$plusargs(\"from_ns=%f\", from_ns)) $fatal(1, \"probe: no +from_ns\");",
             "    if (!$value$plusargs(\"to_ns=%f\", to_ns)) $fatal(1, \"probe: no +to_ns\");",
             "  end"]
    final = []
    by_root = defaultdict(list)
    for index, bank in enumerate(banks):
        by_root[bank["root_net"]].append((index, bank))
    for root, members in by_root.items():
        lines.append(f"  longint cycles_{root};")
        body = [f"  always @(posedge rtb_tb.dut.{root}) if ($realtime >= from_ns && $realtime < to_ns) begin",
                f"    cycles_{root}++;"]
        for index, bank in members:
            lines.append(f"  longint enabled_{index};")
            for number, element in enumerate(bank["elements"]):
                lines.append(f"  var type(rtb_tb.dut.{element}) last_{index}_{number};")
                lines.append(f"  longint changes_{index}_{number};")
                body.append(f"    if (rtb_tb.dut.{element} != last_{index}_{number}) changes_{index}_{number}++;")
                body.append(f"    last_{index}_{number} = rtb_tb.dut.{element};")
                final.append(f"    $display(\"ACTIVITY element {index} {number} %0d\", changes_{index}_{number});")
            if bank["enable"]:
                scopes = sorted({reference.rsplit(".", 1)[0] if "." in reference else ""
                                 for reference in bank["references"]})
                enables = [f"(rtb_tb.dut.{scope + '.' if scope else ''}{bank['enable']} === 1'b1)"
                           for scope in scopes]
                # count the share of instances enabled, summed over cycles
                body.append(f"    enabled_{index} += {' + '.join(enables)};")
            final.append(f"    $display(\"ACTIVITY bank {index} %0d %0d\", cycles_{root}, enabled_{index});")
        body.append("  end")
        lines += body
    for index, macro in enumerate(macros):
        scope = f"rtb_tb.dut.{macro['wrapper']}"
        lines.append(f"  longint port_cycles_{index}, port_enabled_{index};")
        lines.append(f"  always @(posedge {scope}.{macro['clock']}) if ($realtime >= from_ns && $realtime < to_ns) begin")
        lines.append(f"    port_cycles_{index}++;")
        lines.append(f"    port_enabled_{index} += ({scope}.{macro['enable']} === 1'b1);")
        lines.append("  end")
        final.append(f"    $display(\"ACTIVITY port {index} %0d %0d\", port_cycles_{index}, port_enabled_{index});")
    lines += ["  final begin"] + final + ["    $display(\"ACTIVITY done\");", "  end", "endmodule",
                                         "bind rtb_tb rtb_activity_probe activity_probe();", ""]
    path.write_text("\n".join(lines))


# steps

def build_and_run(work, design, from_ns, to_ns, threads, optimize):
    files = [str(ROOT / file) for file in design["files"]]
    files += sorted(str(path) for path in (ROOT / "macros").glob("*.sv"))
    files += [str(ROOT / file) for file in design["bench"]["files"]]
    includes = [f"-I{ROOT / path}" for path in design["bench"]["inc"]] + [f"-I{ROOT / 'rtl'}"]
    build = shlex.split(os.environ.get("VERILATE", f"bash {ROOT / 'tools' / 'verilate.sh'}")) + ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench",
             "-j", str(threads), "-CFLAGS", optimize, "--output-split", "20000", "--output-split-cfuncs", "1000",
             *includes, *files, str(work / "probe.sv")]
    print("register_activity: building the bench with the probe", file=sys.stderr)
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the build failed, see {work / 'build.log'}")
    period = design["clocks"][0]["period_ns"]
    run = [str(work / "obj" / "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={period}",
           f"+from_ns={from_ns}", f"+to_ns={to_ns}"]
    print("register_activity: running +test=workload", file=sys.stderr)
    with open(work / "run.log", "w") as log:
        result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600)
    if result.returncode:
        fail(f"the bench exited with {result.returncode}, see {work / 'run.log'}")


def read_counts(work, banks, macros):
    if not (work / "run.log").is_file():
        fail(f"no bench log {work / 'run.log'}")
    text = (work / "run.log").read_text()
    if "BENCH PASS" not in text:
        fail(f"no BENCH PASS in {work / 'run.log'}")
    if "ACTIVITY done" not in text:
        fail(f"no ACTIVITY done line in {work / 'run.log'}")
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] == ["ACTIVITY", "bank"]:
            bank = banks[int(fields[2])]
            bank["cycles"], bank["enabled"] = map(int, fields[3:5])
        elif fields[:2] == ["ACTIVITY", "element"]:
            bank = banks[int(fields[2])]
            bank.setdefault("changes", {})[int(fields[3])] = int(fields[4])
        elif fields[:2] == ["ACTIVITY", "port"]:
            macros[int(fields[2])]["cycles"], macros[int(fields[2])]["enabled"] = map(int, fields[3:5])
    for item in banks + macros:
        if not item.get("cycles"):
            fail(f"no cycles counted for {item.get('bank') or item.get('macro')}")


def report(banks, macros, limit):
    for bank in banks:
        if len(bank.get("changes", {})) != len(bank["elements"]):
            fail(f"not every row of {bank['bank']} was counted")
        loads = sum(flops * bank["changes"][number] for number, flops in enumerate(bank["elements"].values()))
        bank["changed_share"] = loads / bank["flops"] / bank["cycles"]
        instances = len({reference.rsplit(".", 1)[0] for reference in bank["references"]})
        bank["enabled_share"] = bank["enabled"] / bank["cycles"] / instances if bank["enable"] else None
        bank["held_flops"] = bank["flops"] * (1 - bank["changed_share"])
        if bank["gated_flops"] == bank["flops"]:
            bank["gate"] = "gated"
        elif bank["gated_flops"]:
            bank["gate"] = f"partly ({bank['gated_flops']})"
        else:
            bank["gate"] = "no"
    banks.sort(key=lambda bank: -bank["held_flops"])

    print(f"{'bank':58} {'unit':14} {'flops':>6} {'domain':8} {'changed':>8} {'enabled':>8} {'held flops':>10}  gate")
    for bank in banks[:limit]:
        enabled = f"{100 * bank['enabled_share']:7.2f}%" if bank["enabled"] is not None and bank["enable"] else "       -"
        print(f"{bank['bank']:58} {bank['unit']:14} {bank['flops']:6} {bank['domain']:8} "
              f"{100 * bank['changed_share']:7.2f}% {enabled} {bank['held_flops']:10.0f}  {bank['gate']}")
    flops = sum(bank["flops"] for bank in banks)
    held = sum(bank["held_flops"] for bank in banks)
    gated = sum(bank["gated_flops"] for bank in banks)
    print(f"banks {len(banks)}, flops {flops}, behind a clock gate {gated}, held flop-cycles {100 * held / flops:.1f}%")

    print()
    print(f"{'macro':40} {'clock':10} {'cycles':>7} {'enabled':>8}")
    for macro in macros:
        macro["enabled_share"] = macro["enabled"] / macro["cycles"]
        print(f"{macro['macro']:40} {macro['clock']:10} {macro['cycles']:7} {100 * macro['enabled_share']:7.2f}%")
    print(f"activity: {len(banks)} banks, {flops} flops, {100 * held / flops:.1f}% of flop-cycles held")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off folder whose netlist names the registers")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "activity")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--optimize", default="-O1", help="C++ optimization of the bench build")
    parser.add_argument("--top", type=int, default=25, help="banks to list")
    parser.add_argument("--json", type=Path, help="write every bank and macro port here")
    parser.add_argument("--reuse", action="store_true", help="read the counts of the last run in --work")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    try:
        figures = json.loads((arguments.signoff / "report.json").read_text())["figures"]
        from_ns, to_ns = figures["bench_window_start_ns"], figures["bench_window_end_ns"]
        rtl = read_rtl(design["files"] + [str(path.relative_to(ROOT)) for path in sorted((ROOT / "macros").glob("*.sv"))])
        banks, macros = read_banks(arguments.signoff, rtl)
    except (OSError, KeyError, ValueError) as error:
        fail(error)
    print(f"register_activity: {len(banks)} banks, {len(macros)} macro ports, window {from_ns} to {to_ns} ns",
          file=sys.stderr)

    arguments.work.mkdir(parents=True, exist_ok=True)
    if not arguments.reuse:
        write_probe(banks, macros, arguments.work / "probe.sv")
        build_and_run(arguments.work, design, from_ns, to_ns, arguments.threads, arguments.optimize)
    read_counts(arguments.work, banks, macros)
    report(banks, macros, arguments.top)
    if arguments.json:
        arguments.json.write_text(json.dumps({"banks": banks, "macros": macros}, indent=1))


if __name__ == "__main__":
    main()
