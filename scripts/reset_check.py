#!/usr/bin/env python3
# Reset and restart check

import argparse
import glob
import itertools
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

BENCH = "tests/sim/rtb_reset_tb.sv"
BENCH_TOP = "rtb_reset_tb"
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(SL|L)\b")
RESETS = ["core", "nfi", "apb", "all"]
MODES = ["full", "low"]
STARTS = ["random", "x"]
PAGES = 16
RESETS_PER_RUN = 2

PREFIX = "reset-check: "
SUMMARY = re.compile(r"reset (\w+) mode (\w+) start (\w+) seed (\d+): (\d+) resets, (\d+) pages out, "
                     r"(\d+) known samples, (\d+) closed samples, (\d+) errors$")
# every other line that the bench writes
BENCH_LINES = [
    re.compile(r"reset \w+, mode \w+, start \w+, seed \d+, group \d+$"),
    re.compile(r"power-up resets released at [\d.]+ ns$"),
    re.compile(r"first HMB_BASE_LO write (accepted|refused)$"),
    re.compile(r"HMB_BASE_LO write in the core reset (accepted|refused)$"),
    re.compile(r"started at [\d.]+ ns, base [0-9a-f]+, spill ring \d+ beats, group \d+$"),
    re.compile(r"\w+ reset from [\d.]+ ns, page -?\d+ beat -?\d+ in$"),
    re.compile(r"access (ended|completed before the reset) by the APB reset$"),
    re.compile(r"\w+ reset released at [\d.]+ ns, \d+ probe beats taken$"),
    re.compile(r"\d+ pages out by [\d.]+ ns$"),
    re.compile(r"IRQ_STATUS [0-9a-f]+, CNT_SPILLED \d+ at the end$"),
    re.compile(r"error at [\d.]+ ns: .*$"),
    re.compile(r"\d+ x .+$"),
    re.compile(r"(PASS|FAIL)$"),
]


# Directed benches of cases that a reset meets, each with its own top. They run on the RTL
# only, since some reach into the design by hierarchical name.
DIRECTED = [
    {"name": "input_abort", "bench": "tests/sim/rtb_input_abort_tb.sv", "top": "rtb_input_abort_tb", "args": []},
    {"name": "retire_race", "bench": "tests/sim/rtb_retire_race_tb.sv", "top": "rtb_retire_race_tb", "args": []},
    {"name": "apb_reset", "bench": "tests/sim/rtb_apb_reset_tb.sv", "top": "rtb_apb_reset_tb", "args": []},
    {"name": "pointer_zero", "bench": "tests/sim/rtb_pointer_zero_tb.sv", "top": "rtb_pointer_zero_tb", "args": []},
    {"name": "flushed_headers", "bench": "tests/sim/rtb_flushed_headers_tb.sv", "top": "rtb_flushed_headers_tb", "args": []},
]
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.MULTILINE)
DIRECTED_SUMMARY = re.compile(r"(\w+): (\d+) cases, (\d+) errors$")
DIRECTED_LINES = [
    re.compile(r"case .+$"),
    re.compile(r"error at [\d.]+ ns: .*$"),
    re.compile(r"(PASS|FAIL)$"),
]


class CheckError(Exception):
    pass


def say(message):
    print(f"reset-check: {message}", flush=True)


def bench_text(line):
    # A failure comes through $error, so the simulator puts its own words before the text.
    position = line.find(PREFIX)
    return None if position < 0 else line[position + len(PREFIX):]


def check_includes(bench_file):
    # The simulator looks for an include in the folder of the file that names it.
    with open(bench_file) as handle:
        names = INCLUDE.findall(handle.read())
    for name in names:
        path = os.path.join(os.path.dirname(bench_file), name)
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")


def scan_log(lines, summary_pattern, line_patterns):
    summary = None
    verdict = None
    failures = []
    problems = []
    for line in lines:
        text = bench_text(line)
        if text is None:
            if re.match(r"\s*(ERROR|FATAL|Error|Fatal)\b", line):
                problems.append(f"simulator: {line.strip()}")
            continue
        match = summary_pattern.match(text)
        if match:
            summary = match
            continue
        if not any(pattern.match(text) for pattern in line_patterns):
            problems.append(f"unparsed line: {text}")
            continue
        if text in ("PASS", "FAIL"):
            verdict = text
        elif text.startswith("error at"):
            failures.append(text)
    return summary, verdict, failures, problems


def read_log(lines, run):
    summary, verdict, failures, problems = scan_log(lines, SUMMARY, BENCH_LINES)
    if summary is not None:
        expected = (run["reset"], run["mode"], run["start"], str(run["seed"]))
        if summary.group(1, 2, 3, 4) != expected:
            problems.append(f"summary is of run {' '.join(summary.group(1, 2, 3, 4))}")
    return summary, verdict, failures, problems


def tell(passed, failures, problems, lines):
    for line in failures[:8]:
        say(f"  {line}")
    for line in problems[:8]:
        say(f"  {line}")
    if not passed and not failures:
        for line in lines[-10:]:
            say(f"| {line}")


def run_logged(command, log_path, timeout):
    started = time.monotonic()
    status = None
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - started
    with open(log_path) as log:
        lines = log.read().splitlines()
    return status, seconds, lines


def simulate_run(simulate, gates, file_list, run, out, timeout):
    name = f"{run['reset']}_{run['mode']}_{run['start']}_{run['seed']}"
    log_path = os.path.join(out, f"{name}.log")
    command = list(simulate)
    if gates:
        command.append("--gates")
    command += [BENCH_TOP, file_list, f"+reset={run['reset']}", f"+mode={run['mode']}",
                f"+start={run['start']}", f"+seed={run['seed']}", "--seed", str(run["seed"])]
    if run["start"] == "random":
        command += [f"--two-state=random:{run['seed']}", "--two-state-module", "rtb"]
    say(f"reset {run['reset']}, mode {run['mode']}, start {run['start']}, seed {run['seed']}: running, log in {log_path}")

    status, seconds, lines = run_logged(command, log_path, timeout)

    # judge the run from its exit, its summary and every line the bench wrote
    summary, verdict, failures, problems = read_log(lines, run)
    if status is None:
        problems.append(f"no end after {timeout} s")
    elif status != 0:
        problems.append(f"exit status {status}")
    if summary is None:
        problems.append("no summary")
    if verdict is None:
        problems.append("no verdict")
    if summary is not None:
        resets, pages, known, closed, errors = (int(value) for value in summary.group(5, 6, 7, 8, 9))
        if errors:
            problems.append(f"{errors} errors")
        if resets != RESETS_PER_RUN or pages != PAGES:
            problems.append(f"{resets} resets and {pages} pages, expected {RESETS_PER_RUN} and {PAGES}")
        if known == 0 or closed == 0:
            problems.append(f"{known} known samples and {closed} closed samples")
        text = f"{resets} resets, {pages} pages out, {known} known samples, {closed} closed samples, {errors} errors"
    else:
        text = "no summary"
    if verdict != "PASS" and verdict is not None and not problems:
        problems.append(f"verdict {verdict}")
    passed = not problems
    say(f"{'pass' if passed else 'FAIL'}  reset {run['reset']:4s} mode {run['mode']:4s} start {run['start']:6s} "
        f"seed {run['seed']}: {text}, {seconds:.1f} s")
    tell(passed, failures, problems, lines)
    return passed


def directed_run(simulate, root, rtl_files, bench, out, timeout):
    name = bench["name"]
    log_path = os.path.join(out, f"directed_{name}.log")
    file_list = os.path.join(out, f"directed_{name}.f")
    bench_file = os.path.join(root, bench["bench"])
    if not os.path.isfile(bench_file):
        raise CheckError(f"missing file {bench_file}")
    check_includes(bench_file)
    with open(file_list, "w") as handle:
        handle.write("\n".join(rtl_files + [bench_file]) + "\n")
    command = list(simulate) + [bench["top"], file_list] + list(bench.get("args", []))
    say(f"directed {name}: running, log in {log_path}")

    status, seconds, lines = run_logged(command, log_path, timeout)

    # judge the run from its exit, its summary and every line the bench wrote
    summary, verdict, failures, problems = scan_log(lines, DIRECTED_SUMMARY, DIRECTED_LINES)
    if status is None:
        problems.append(f"no end after {timeout} s")
    elif status != 0:
        problems.append(f"exit status {status}")
    if summary is None:
        problems.append("no summary")
    else:
        if summary.group(1) != name:
            problems.append(f"summary is of bench {summary.group(1)}")
        if int(summary.group(2)) == 0:
            problems.append("no case run")
        if int(summary.group(3)):
            problems.append(f"{summary.group(3)} errors")
    if verdict != "PASS":
        problems.append(f"verdict {verdict or 'missing'}")
    passed = not problems
    text = f"{summary.group(2)} cases, {summary.group(3)} errors" if summary else "no summary"
    say(f"{'pass' if passed else 'FAIL'}  directed {name}: {text}, {seconds:.1f} s")
    tell(passed, failures, problems, lines)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Reset each domain at its minimum length from a random "
                                     "and an unknown start, then pass a group of pages.")
    parser.add_argument("--design", default="design.json", help="design description with the RTL files")
    parser.add_argument("--out", default="build/simchk/reset", help="folder for the runs")
    parser.add_argument("--netlist", help="gate netlist of the top to run instead of the RTL")
    parser.add_argument("--models", help="folder of the kit's cell models, for a netlist")
    # A changed copy of the RTL shows that the check fails on a fault, for example a clock gate in
    # front of the FIFO write pointer whose enable is the write alone, without the reset term.
    parser.add_argument("--rtl", help="folder that holds the RTL files instead of the project's root")
    parser.add_argument("--resets", nargs="+", default=RESETS, choices=RESETS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--starts", nargs="+", default=STARTS, choices=STARTS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--directed", nargs="*", help="run only these directed benches (all of them if none is named)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for each run")
    args = parser.parse_args()

    # find the simulator hook
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        raise CheckError("SIMULATE is not set; run through make")
    if shutil.which(simulate[0]) is None:
        raise CheckError(f"simulator command {simulate[0]} not found")

    # list the design, the models and the bench
    with open(args.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.out, exist_ok=True)
    macro_files = [os.path.join(root, "macros", f"{name}.sv") for name in design["macros"]]
    if args.netlist:
        models = args.models
        if models is None:
            platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
            models = os.path.join(platform, "verilog/stdcell")
        if not os.path.isfile(args.netlist):
            raise CheckError(f"missing netlist {args.netlist}")
        # The kit has cell models in RVT only, and the other flavours behave the same.
        netlist_copy = os.path.join(args.out, "netlist_rvt.v")
        with open(args.netlist) as source, open(netlist_copy, "w") as target:
            target.write(VT_SUFFIX.sub(r"\1R", source.read()))
        files = [os.path.join(models, name) for name in KIT_MODELS] + macro_files + [netlist_copy]
        say(f"netlist {args.netlist}")
    else:
        rtl_root = os.path.abspath(args.rtl) if args.rtl else root
        files = [os.path.join(rtl_root, name) for name in design["files"]]
        files += sorted(glob.glob(os.path.join(root, "macros", "*.sv")))
        say(f"RTL from {rtl_root}")
    files.append(os.path.join(root, BENCH))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    check_includes(files[-1])
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # run the directed benches alone when asked
    directed = DIRECTED
    if args.directed is not None:
        if args.netlist:
            raise CheckError("the directed benches run on the RTL only")
        unknown = set(args.directed) - {bench["name"] for bench in DIRECTED}
        if unknown:
            raise CheckError(f"unknown directed bench {', '.join(sorted(unknown))}")
        if args.directed:
            directed = [bench for bench in DIRECTED if bench["name"] in args.directed]
        if not directed:
            raise CheckError("no directed bench is listed")
        started = time.monotonic()
        failed = [bench["name"] for bench in directed
                  if not directed_run(simulate, root, files[:-1], bench, args.out, args.timeout)]
        minutes = (time.monotonic() - started) / 60
        if failed:
            raise CheckError(f"{len(failed)} of {len(directed)} directed benches failed ({', '.join(failed)}), {minutes:.1f} min")
        say(f"PASS: {len(directed)} of {len(directed)} directed benches, {minutes:.1f} min")
        return

    # run every reset in every mode from both starts
    runs = [{"reset": reset, "mode": mode, "start": start, "seed": args.seed}
            for start, mode, reset in itertools.product(args.starts, args.modes, args.resets)]
    say(f"{len(files)} files, {len(runs)} runs")
    started = time.monotonic()
    failed = [f"{run['reset']}/{run['mode']}/{run['start']}" for run in runs
              if not simulate_run(simulate, bool(args.netlist), file_list, run, args.out, args.timeout)]
    if args.netlist:
        say(f"the {len(DIRECTED)} directed benches run on the RTL only, not on this netlist")
    else:
        failed += [bench["name"] for bench in DIRECTED
                   if not directed_run(simulate, root, files[:-1], bench, args.out, args.timeout)]
    minutes = (time.monotonic() - started) / 60
    total = len(runs) + (0 if args.netlist else len(DIRECTED))
    if failed:
        raise CheckError(f"{len(failed)} of {total} runs failed ({', '.join(failed)}), {minutes:.1f} min")
    say(f"PASS: {total} of {total} runs, {minutes:.1f} min")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
