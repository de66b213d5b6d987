#!/usr/bin/env bash
# Project checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/checks

# run one named step, log it, and count the outcome
step() {
    local name="$1"
    shift
    local log="build/checks/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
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

# design description, bench and mutants on the RTL
step function signoff run signoff/rtb.toml --only "${CHECK_FUNCTION:-lock,design,bench,mutants}" -j 8 --out build/signoff/check-function

# layout at full size as far as the flow goes
step layout make "${CHECK_LAYOUT_TARGET:-gds}"

# constraints and taps on the placed design
step early signoff run signoff/rtb.toml --early build/rtb/placed.def --out build/signoff/check-early

# routed design: slack, router DRC, antennas, overflow, clock skew and insertion delay
step route python3 scripts/check_route.py
step clocks make check-clocks STAGE=final

# floorplan, scan and Vt targets
step floorplan make check-floorplan
step slvt make check-slvt

# shift through every scan chain of the placed netlist
step scan make scan-flush

# routed netlist equal to the RTL
step equiv make equiv

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
