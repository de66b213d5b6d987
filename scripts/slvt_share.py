#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF."""

import re
import sys

LIMIT = 32.0
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if vt and not SKIP.match(master):
                counts[vt.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no standard cells in {path}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%, at most {LIMIT:.0f}%)")
    if share > LIMIT:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: pass")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: slvt_share.py DEF")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
