#!/usr/bin/env python3
"""Power of a sign-off run by class, unit and macro"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLASSES = ("clock", "sequential", "combinational")
TOLERANCE_MW = 0.005

# Cells without a unit prefix, by the name that the flow gave them
LOOSE_CELLS = [
    (r"clkbuf_", "clock tree buffers"),
    (r"clockgate\$", "clock gates inferred by synthesis"),
    (r"\w+_root_delay\d+$", "clock root delay buffers"),
    (r"rebuffer\d+$", "timing repair buffers"),
    (r"load_slew\d+$", "slew repair buffers"),
    (r"hold\d+$", "hold buffers"),
    (r"remap\d+$", "cells remapped in the layout"),
    (r"(input|output)\d+$|\w+_input\d+$", "port buffers"),
    (r"eco\d+_", "ECO cells"),
    (r"_\d+_(_\d+)?$", "logic named by synthesis"),
    (r"(ECO\d+_)?FILLER_|TAP_|PHY_EDGE_", "fill, tap and end cells"),
]


class ReportError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    return path.read_text().splitlines()


def read_groups(folder):
    groups = {}
    for name in ("clocks.log", "power.log"):
        lines = read_lines(folder / "power" / name)
        if "SCRIPT FINISHED" not in lines:
            raise ReportError(f"power/{name} has no SCRIPT FINISHED line")
        for number, line in enumerate(lines, 1):
            if not line.startswith("GROUP"):
                continue
            fields = line.split(" ")
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                raise ReportError(f"power/{name}:{number}: unparsed line: {line}")
            # A clock cell that is also a register counts as clock, as in the totals.
            if groups.get(fields[2]) != "clock":
                groups[fields[2]] = fields[1]
    if "clock" not in groups.values() or "sequential" not in groups.values():
        raise ReportError("no GROUP clock or GROUP sequential lines in power/clocks.log or power/power.log")
    return groups


def read_instances(folder):
    lines = read_lines(folder / "power" / "instances.tsv")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise ReportError("power/instances.tsv does not start with its header")
    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (1e3 * float(field) for field in fields[2:])
        except ValueError:
            raise ReportError(f"power/instances.tsv:{number}: unparsed line: {line}") from None
        if abs(internal + switching + leakage - total) > 1e-6:
            raise ReportError(f"power/instances.tsv:{number}: parts do not add up to the total")
        instances.append({"name": fields[0], "cell": fields[1], "internal": internal,
                          "switching": switching, "leakage": leakage, "total": total})
    if not instances:
        raise ReportError("power/instances.tsv lists no instance")
    return instances


def read_macro_views(folder, macro_cells):
    views = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        match = re.search(r"library\s*\(\s*(\w+)\s*\)", text)
        if not match:
            raise ReportError(f"{path.name}: no library name")
        clocks = {}
        for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            if re.search(r"clock\s*:\s*true", pin.group(2)):
                energies = re.findall(r"(rise|fall)_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+),\s*([\d.]+)\"\)", pin.group(2))
                if len(energies) != 2:
                    raise ReportError(f"{path.name}: clock pin {pin.group(1)} has no rise and fall energy")
                clocks[pin.group(1)] = sum(float(low) + float(high) for _, low, high in energies) / 4
        if not clocks:
            raise ReportError(f"{path.name}: no clock pin")
        views[match.group(1)] = clocks
    missing = set(macro_cells) - set(views)
    if missing:
        raise ReportError(f"no Liberty view in power/ for {', '.join(sorted(missing))}")
    return views


def read_pin_activity(folder, pins):
    wanted = {pin.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$"): pin for pin in pins}
    found = {}
    for line in read_lines(folder / "activity" / "activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match and match.group(1) in wanted:
            found[wanted[match.group(1)]] = float(match.group(2))
    missing = set(pins) - set(found)
    if missing:
        raise ReportError(f"activity/activity.tcl sets no activity on {', '.join(sorted(missing))}")
    return found


def unit_of(name):
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".")[0])
    for pattern, row in LOOSE_CELLS:
        if re.match(pattern, name):
            return row
    return "other cells without a unit"


def table(title, rows, columns):
    width = max(len(row[0]) for row in rows)
    print(f"{title:{width}}  " + "  ".join(f"{column:>13}" for column in columns))
    for row in rows:
        print(f"{row[0]:{width}}  " + "  ".join(f"{value:13.3f}" if isinstance(value, float) else f"{value:>13}"
                                            for value in row[1:]))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off folder, such as build/signoff/rtb_eco")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "rtb.limits.toml",
                        help="limits file whose [power] macro_mw the sign-off added to each macro")
    parser.add_argument("--macro-activity", type=Path,
                        help="JSON of register_activity.py, for the macros' port-enable shares")
    arguments = parser.parse_args()
    folder = arguments.signoff

    try:
        report_path = folder / "report.json"
        if not report_path.is_file():
            raise ReportError(f"missing file {report_path}")
        figures = json.loads(report_path.read_text()).get("figures", {})
        wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "leakage_power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw"]
        missing = [name for name in wanted if name not in figures]
        if missing:
            raise ReportError(f"report.json has no {', '.join(missing)}")
        if not arguments.limits.is_file():
            raise ReportError(f"missing file {arguments.limits}")
        macro_mw = tomllib.loads(arguments.limits.read_text()).get("power", {}).get("macro_mw")
        if macro_mw is None:
            raise ReportError(f"{arguments.limits} has no [power] macro_mw")

        groups = read_groups(folder)
        instances = read_instances(folder)

        # classify each instance
        by_class = defaultdict(lambda: defaultdict(float))
        by_unit = defaultdict(lambda: defaultdict(float))
        macros = []
        for instance in instances:
            if instance["cell"] in macro_mw:
                macros.append(instance)
                continue
            if not re.search(r"_ASAP7_75t_(R|L|SL)$", instance["cell"]):
                raise ReportError(f"{instance['name']}: cell {instance['cell']} is neither a standard cell nor a macro of {arguments.limits.name}")
            kind = groups.get(instance["name"], "combinational")
            unit = unit_of(instance["name"])
            for part in ("internal", "switching", "leakage", "total"):
                by_class[kind][part] += instance[part]
            by_class[kind]["cells"] += 1
            by_unit[unit][kind] += instance["total"]
            by_unit[unit]["total"] += instance["total"]
            by_unit[unit]["cells"] += 1
            by_unit[unit]["gates"] += instance["cell"].startswith("ICG")
        unknown = set(groups) - {instance["name"] for instance in instances}
        if unknown:
            raise ReportError(f"{len(unknown)} GROUP lines name no instance of power/instances.tsv, such as {sorted(unknown)[0]}")
        for kind in CLASSES:
            if kind not in by_class:
                raise ReportError(f"no {kind} cell in power/instances.tsv")

        # read the macro views and clock activity
        views = read_macro_views(folder, {macro["cell"] for macro in macros})
        clock_pins = [f"{macro['name']}.{pin}" for macro in macros for pin in views[macro["cell"]]]
        transitions = read_pin_activity(folder, clock_pins)
    except (ReportError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_report: {error}", file=sys.stderr)
        return 1

    standard = sum(by_class[kind]["total"] for kind in CLASSES)
    print(f"Sign-off folder {folder}, {len(instances)} instances, {len(macros)} macros\n")

    rows = [(kind, int(by_class[kind]["cells"]), by_class[kind]["internal"], by_class[kind]["switching"],
             by_class[kind]["leakage"], by_class[kind]["total"], f"{100 * by_class[kind]['total'] / standard:.1f}%")
            for kind in CLASSES]
    rows.append(("standard cells", sum(row[1] for row in rows), *(sum(row[index] for row in rows) for index in range(2, 6)), "100.0%"))
    table("class", rows, ["cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"])

    rows = sorted(((unit, int(values["cells"]), int(values["gates"]), values["clock"], values["sequential"],
                    values["combinational"], values["total"], f"{100 * values['total'] / standard:.1f}%")
                   for unit, values in by_unit.items()), key=lambda row: -row[6])
    table("unit or kind of cell", rows, ["cells", "clock gates", "clock mW", "sequential mW",
                                         "combinational mW", "total mW", "share"])

    rows = []
    macro_views = macro_config = clock_total = 0.0
    activity = {}
    if arguments.macro_activity:
        for port in json.loads(arguments.macro_activity.read_text())["macros"]:
            activity[port["macro"], port["clock"]] = port["enabled_share"]
    port_of_pin = {"clk": "clk", "wclk": "write_clk", "rclk": "read_clk"}
    saving = 0.0
    for macro in sorted(macros, key=lambda macro: macro["name"]):
        configured = macro_mw[macro["cell"]]
        clock = 0.0
        idle = 0.0
        for pin, energy in views[macro["cell"]].items():
            pin_power = energy * transitions[f"{macro['name']}.{pin}"] * 1e-9
            clock += pin_power
            key = (macro["name"], port_of_pin.get(pin, pin))
            if key in activity:
                idle += pin_power * (1 - activity[key])
        saving += idle
        macro_views += macro["total"]
        macro_config += configured
        clock_total += clock
        rows.append((macro["name"], macro["cell"], macro["internal"], macro["switching"], macro["leakage"],
                     clock, idle if activity else "-", configured, macro["total"] + configured))
    rows.append(("macros", str(len(macros)), sum(macro["internal"] for macro in macros),
                 sum(macro["switching"] for macro in macros), sum(macro["leakage"] for macro in macros),
                 clock_total, saving if activity else "-", macro_config, macro_views + macro_config))
    table("macro", rows, ["cell", "internal mW", "switching mW", "leakage mW", "clock pins mW",
                          "enable low mW", "configured mW", "total mW"])

    # reconcile with the sign-off figures
    checks = [
        ("clock_power_mw", by_class["clock"]["total"]),
        ("sequential_power_mw", by_class["sequential"]["total"]),
        ("combinational_power_mw", by_class["combinational"]["total"]),
        ("macro_power_mw", macro_views + macro_config),
        ("leakage_power_mw", sum(by_class[kind]["leakage"] for kind in CLASSES) + sum(m["leakage"] for m in macros)),
        ("power_mw", standard + macro_views + macro_config),
    ]
    failed = 0
    for name, value in checks:
        verdict = "agrees" if abs(value - figures[name]) <= TOLERANCE_MW else "DIFFERS"
        failed += verdict != "agrees"
        print(f"{name:24} report.json {figures[name]:9.3f}  here {value:9.3f}  {verdict}")
    print(f"\nmacro clock pins {clock_total:.2f} mW of {macro_views:.2f} mW from the Liberty views")
    if activity:
        print(f"macro clock edges with the enable low {saving:.2f} mW")
    print(f"power: standard cells {standard:.2f} mW")
    if failed:
        print(f"power_report: {failed} totals do not reconcile with report.json", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
