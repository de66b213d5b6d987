#!/usr/bin/env bash
# Project checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
opened=0
failures=()
mkdir -p build/checks

# A step whose name stands in signoff/pending is open only when it passes and its log has an
# open line, which its own check prints while the measured figure is no worse than the row's.
# A failed step fails, listed or not, and a listed step that passes with no open line fails so
# that its row gets removed.
listed() {
    [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

# Start a named step in the background, and judge it later with collect.
declare -A background_pid background_start
start_step() {
    local name="$1"
    shift
    echo "== $name (started in the background): $*"
    rm -f "build/checks/$name.seconds"
    {
        local begun
        begun=$(date +%s)
        local status=0
        "$@" > "build/checks/$name.log" 2>&1 || status=$?
        echo $(($(date +%s) - begun)) > "build/checks/$name.seconds"
        exit "$status"
    } &
    background_pid[$name]=$!
    background_start[$name]=$SECONDS
}

# Wait for a step started in the background and judge it; its label gives how long it ran and
# how long after its start it was collected.
collect() {
    local name="$1"
    local status=0
    wait "${background_pid[$name]}" || status=$?
    local ran="unknown"
    [ -f "build/checks/$name.seconds" ] && ran="$(cat "build/checks/$name.seconds") s"
    judge "$name" "$status" "${background_start[$name]}" "(background, ran $ran)"
}

# run one named step, log it, and count the outcome
step() {
    local name="$1"
    shift
    local start=$SECONDS
    local status=0
    echo "== $name: $*"
    "$@" > "build/checks/$name.log" 2>&1 || status=$?
    judge "$name" "$status" "$start" ""
}

judge() {
    local name="$1"
    local status="$2"
    local start="$3"
    local label="$4"
    local log="build/checks/$name.log"
    [ -n "$label" ] && echo "== $name $label"
    if [ "$status" -eq 0 ] && listed "$name" && grep -q "^  open  " "$log"; then
        opened=$((opened + 1))
        echo "   open ($((SECONDS - start)) s), listed in signoff/pending and held by its figure:"
        grep "^  open  " "$log" | sed 's/^/   | /'
    elif [ "$status" -eq 0 ] && listed "$name"; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s): passes but is listed in signoff/pending, remove the row"
    elif [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
    fi
    grep -h "^SIGNOFF\|FIGURE\|^ss \|^ff " "$log" | sed 's/^/   > /' || true
}

# check that the installed tools are there
step tools make tools-present

# reference model
step model python3 -m unittest discover -s model

# control outputs known after reset, four states
step xcheck make xcheck

# each reset at its minimum length with an access in the first cycle after it, on the RTL
step reset make reset-check

# design description, bench, mutants and coverage on the RTL, beside the layout
start_step function signoff run signoff/rtb.toml --only "${CHECK_FUNCTION:-lock,design,bench,mutants,coverage}" -j 6 --out build/signoff/check-function

# layout at full size as far as the flow goes
step layout make "${CHECK_LAYOUT_TARGET:-gds}"

# The hand-off views and the constraint checks start from the layout beside the checks below.
start_step views make views-check
start_step early signoff run signoff/rtb.toml --early build/rtb/placed.def --out build/signoff/check-early

# routed netlist equal to the RTL, which also writes the routed netlist for the reset runs
step equiv make equiv EQUIV_BUDGET_S="${EQUIV_BUDGET_S:-600}"

# The reset runs on the routed netlist, from an unknown start, and the clock checks of the
# routed design go beside the checks below, so that the whole stays within 30 minutes.
start_step reset-netlist make reset-check-netlist RESET_NETLIST=build/equiv/final.v RESET_STARTS=x
start_step clocks make check-clocks STAGE=final

# supply pins and nets of the routed design, in the foreground: with it in the background a run
# beside the whole sign-off runs went short of memory, and each sign-off process holds several GB
step supply signoff run signoff/rtb.toml --only grid --out build/signoff/check-supply

# routed design: slack, router DRC, antennas, overflow
step route python3 scripts/check_route.py

# floorplan, scan and Vt targets
step floorplan make check-floorplan
step utilization make check-utilization
step slvt make check-slvt

# shift through every scan chain of the placed netlist
step scan make scan-flush

# design and function, constraints and taps on the placed design, the hand-off views written
# from the routed design and read back, the reset runs on it and its clock tree
collect function
collect early
collect views
collect reset-netlist
collect clocks

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $opened open and listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
