#!/usr/bin/env bash
# Simulator hook
set -euo pipefail

# check that the simulator is installed
if ! command -v poppy > /dev/null; then
    echo "simulate: poppy is not installed" >&2
    exit 2
fi

# take --gates for a netlist with the kit's cell models
gate_options=()
if [ "${1:-}" = "--gates" ]; then
    gate_options=(-nospecify)
    shift
fi
if [ $# -lt 2 ]; then
    echo "usage: simulate.sh [--gates] TOP FILE_LIST [+PLUSARG ...]" >&2
    exit 2
fi
top="$1"
file_list="$2"
shift 2

# run in four states on one thread, and build on two
exec poppy sim --threads 1 --build-threads 2 "${gate_options[@]}" --top "$top" -f "$file_list" "$@"
