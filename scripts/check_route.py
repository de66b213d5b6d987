#!/usr/bin/env python3
"""Routed design check."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import route_log  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/rtb")
parser.add_argument("--stage", default="route", choices=["route", "eco"], help="the stage that routed the design last")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()
build = Path(args.build)
stage = args.stage

# read the open items that the project lists for its own checks, each with its reason
pending = {}
pending_file = Path(args.pending)
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        fields = line.split(maxsplit=1) if line.strip() and not line.startswith("#") else []
        if fields and ":" not in fields[0]:
            pending[fields[0]] = fields[1] if len(fields) > 1 else ""

failures = []
opened = []


# A failed item is open only while its key is listed and held says that its figure is no worse
# than the row's figure. An item without a figure to hold (held None) fails even when listed.
def judge(key, ok, text, held=None, figure=""):
    if ok and key in pending:
        print(f"  ok    {text} (listed as {key} in {pending_file}, which can go)")
    elif ok:
        print(f"  ok    {text}")
    elif key in pending and held:
        print(f"  open  {text} (listed as {key} with {figure})")
        opened.append(key)
    elif key in pending and held is None:
        print(f"  FAIL  {text} (listed as {key} without a figure that this check reads)")
        failures.append(key)
    elif key in pending:
        print(f"  FAIL  {text}, worse than the {figure} listed as {key}")
        failures.append(key)
    else:
        print(f"  FAIL  {text}")
        failures.append(key)


def need(path):
    if not path.exists():
        print(f"  FAIL  {path} is missing")
        sys.exit(1)
    return path.read_text()


# slack of every mode and corner after routing
print("route: slack")
scenes = 0
for line in need(build / f"reports/{stage}_wns.txt").splitlines():
    match = re.match(r"^(\S+)\s+setup wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+ps$", line)
    if not match:
        print(f"  FAIL  unparsed line: {line}")
        failures.append("route_report")
        continue
    scene, setup, _, hold, _ = match.groups()
    scenes += 1
    judge(f"route_setup_{scene}", float(setup) >= 0, f"{scene} setup WNS {setup} ps")
    judge(f"route_hold_{scene}", float(hold) >= 0, f"{scene} hold WNS {hold} ps")
judge("route_scenes", scenes == 6, f"{scenes} of 6 mode and corner scenes reported")

# router and antenna violations
print("route: violations")
drc = need(build / f"reports/{stage}_drc.rpt")
markers = len(re.findall(r"violation type", drc, re.IGNORECASE))
judge("route_drc", markers == 0 and not drc.strip(), f"{markers} router DRC violations")
antenna = need(build / ("reports/antenna.txt" if stage == "route" else f"reports/{stage}_antenna.txt"))
judge("route_antenna", not antenna.strip(), "no antenna violation")

# final overflow of every global route, the first one and the incremental one after repair
print("route: global routes")
log = need(build / f"logs/{stage}.log")
routes = route_log.global_routes(log)
kinds = [kind for kind, _ in routes]
expected_first = ["first"] if stage == "route" else []
if kinds[:len(expected_first)] != expected_first or "incremental" not in kinds:
    print(f"  FAIL  expected {' and '.join(expected_first + ['incremental'])} global routes, read {kinds or 'none'}")
    failures.append("route_report")

# A listed overflow gives the tracks that each kind of global route may end over, in its reason
# as [figure first N tracks, incremental N tracks].
allowed = {}
if "route_overflow" in pending:
    figure = re.search(r"\[figure ([^]]*)\]", pending["route_overflow"])
    for kind in ("first", "incremental"):
        match = re.search(rf"\b{kind} (\d+) tracks\b", figure.group(1)) if figure else None
        if match:
            allowed[kind] = int(match.group(1))
        else:
            print(f"  FAIL  route_overflow in {pending_file} gives no figure for the {kind} global route")
            failures.append("route_pending")

reports = {"first": "congestion_first.rpt", "incremental": "congestion_repair.rpt"}
for kind, tracks in routes:
    if tracks is None:
        print(f"  FAIL  {kind} global route: final overflow not read")
        failures.append("route_report")
        continue
    held = tracks <= allowed[kind] if kind in allowed else None
    judge("route_overflow", tracks == 0, f"{kind} global route ends {tracks} tracks over the derated capacity",
          held, f"{allowed.get(kind)} tracks")

    # The router writes a congestion report only where overflow is left, so one that lists
    # edges after a clean route means the log was misread.
    report = build / "reports" / reports[kind]
    listed = 0
    if report.exists():
        for capacity, usage in re.findall(r"capacity:(\d+) usage:(\d+)", report.read_text()):
            listed += int(usage) - int(capacity)
    if tracks == 0 and listed:
        print(f"  FAIL  {report} lists {listed} tracks of overflow")
        failures.append("route_report")

print("route: log")
unrouted = re.findall(r"(\d+) unrouted nets|DRT-0\d+\].*unrouted", log)
judge("route_nets", not unrouted, "no unrouted net reported")
judge("route_files", (build / "final.def").exists() and (build / "final.gds").exists(), "final DEF and GDS written")

print(f"route: {len(failures)} failed, {len(opened)} open")
sys.exit(1 if failures else 0)
