#!/usr/bin/env python3
# Reset X check of the RTL

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

BENCH = "tests/sim/rtb_xcheck_tb.sv"
SUMMARY = re.compile(r"xcheck: mode (\w+) seed (\d+): (\d+) samples, (\d+) axi_aclk edges, "
                     r"(\d+) rr_out cycles, (\d+) errors$")


class CheckError(Exception):
    pass


def say(message):
    print(f"xcheck: {message}", flush=True)


def run_mode(simulate, file_list, mode, seed, out):
    log_path = os.path.join(out, f"xcheck_{mode}_{seed}.log")
    say(f"mode {mode}, seed {seed}, log in {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(simulate + ["rtb_xcheck_tb", file_list, f"+mode={mode}", f"+seed={seed}"],
                                stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()

    # read the bench's summary and its list of failures
    summary = None
    for line in lines:
        match = SUMMARY.search(line)
        if match:
            summary = match
    if summary is None:
        for line in lines[-10:]:
            say(f"| {line}")
        raise CheckError(f"mode {mode}: no summary in {log_path}, exit status {result.returncode}")
    samples = int(summary.group(3))
    aclk_edges = int(summary.group(4))
    rr_cycles = int(summary.group(5))
    errors = int(summary.group(6))
    say(f"mode {mode}: {samples} samples, {aclk_edges} axi_aclk edges, {rr_cycles} rr_out cycles, {errors} errors")
    failures = [line for line in lines if re.match(r"xcheck: \d+ x ", line)]
    for line in failures:
        say(f"  {line[len('xcheck: '):]}")
    passed = result.returncode == 0 and errors == 0 and samples > 0 and aclk_edges > 0 and rr_cycles > 0
    if passed and "xcheck: PASS" not in lines:
        raise CheckError(f"mode {mode}: no verdict in {log_path}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Start the RTL from X, reset it and check that it idles.")
    parser.add_argument("--design", default="design.json", help="design description with the RTL files")
    parser.add_argument("--out", default="build/simchk/xcheck", help="folder for the run")
    parser.add_argument("--modes", nargs="+", default=["full", "low"])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # find the simulator hook
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        raise CheckError("SIMULATE is not set; run through make xcheck")
    if shutil.which(simulate[0]) is None:
        raise CheckError(f"simulator command {simulate[0]} not found")

    # list the RTL, the macro and cell models and the bench
    with open(args.design) as handle:
        design = json.load(handle)
    # paths in a design description count from the project's root
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    files = [os.path.join(root, name) for name in design["files"]]
    models = sorted(glob.glob(os.path.join(root, "macros", "*.sv")))
    if not models:
        raise CheckError(f"no models in {os.path.join(root, 'macros')}")
    files += models + [os.path.join(root, BENCH)]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    say(f"{len(files)} files, top {design['top']}")

    # run every mode
    failed = [mode for mode in args.modes if not run_mode(simulate, file_list, mode, args.seed, args.out)]
    if failed:
        raise CheckError(f"mode {' and '.join(failed)} failed")
    say(f"PASS: modes {' and '.join(args.modes)}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
