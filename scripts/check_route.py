#!/usr/bin/env python3
"""Routed design check."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/rtb")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()
build = Path(args.build)

# read the open items that the project lists for its own checks
pending = set()
pending_file = Path(args.pending)
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        key = line.split(maxsplit=1)[0] if line.strip() and not line.startswith("#") else ""
        if key and ":" not in key:
            pending.add(key)

failures = []
opened = []


def judge(key, ok, text):
    if ok:
        print(f"  ok    {text}")
    elif key in pending:
        print(f"  open  {text} (listed as {key})")
        opened.append(key)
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
for line in need(build / "reports/route_wns.txt").splitlines():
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
drc = need(build / "reports/route_drc.rpt")
markers = len(re.findall(r"violation type", drc, re.IGNORECASE))
judge("route_drc", markers == 0 and not drc.strip(), f"{markers} router DRC violations")
antenna = need(build / "reports/antenna.txt")
judge("route_antenna", not antenna.strip(), "no antenna violation")

# global route and every net routed
print("route: log")
log = need(build / "logs/route.log")
overflow = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", log)
judge("route_overflow", bool(overflow) and overflow[-1] == "0", f"global route overflow {overflow[-1] if overflow else 'not reported'} tracks")
unrouted = re.findall(r"(\d+) unrouted nets|DRT-0\d+\].*unrouted", log)
judge("route_nets", not unrouted, "no unrouted net reported")
judge("route_files", (build / "final.def").exists() and (build / "final.gds").exists(), "final DEF and GDS written")

print(f"route: {len(failures)} failed, {len(opened)} open")
sys.exit(1 if failures else 0)
