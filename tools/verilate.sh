#!/usr/bin/env bash
# Two-state simulator build hook
set -euo pipefail

# check that the simulator is installed
if ! command -v poppy > /dev/null; then
    echo "verilate: poppy is not installed" >&2
    exit 2
fi

# take the compiler's options as they are
exec poppy verilate "$@"
