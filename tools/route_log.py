"""Global route figures in the laypnr log."""

import re

# end of each global_route command, the first route and the incremental one alike
ROUTE_END = re.compile(r"^\[INFO LPN-0001\] global_route: wall")

# A full route analyses the routing resources first and ends with its congestion table. The
# last column of the table's Total row is the overflow over the derated capacity, in tracks.
FULL_ROUTE = re.compile(r"^\[INFO GRT-0053\] Routing resources analysis")
TABLE_START = re.compile(r"^\[INFO GRT-0096\] Final congestion report:")
TABLE_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")

# Any route that still has overflow at its end says so in GRT-9010. An incremental route
# prints no table, so without GRT-9010 it ended with none.
REMAINING = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def global_routes(text):
    """Return a (kind, tracks) pair for each global route, with tracks None where unread."""
    routes = []
    block = []
    for line in text.splitlines():
        block.append(line)
        if ROUTE_END.search(line):
            routes.append(_judge(block))
            block = []
    return routes


def _judge(block):
    full = any(FULL_ROUTE.search(line) for line in block)
    table = None
    in_table = False
    remaining = None
    for line in block:
        if TABLE_START.search(line):
            in_table = True
        elif in_table and TABLE_TOTAL.match(line):
            table = int(TABLE_TOTAL.match(line).group(1))
            in_table = False
        match = REMAINING.search(line)
        if match:
            remaining = int(match.group(2))
    if not full:
        return ("incremental", remaining or 0)

    # the table and the closing line must agree
    if table is None or (remaining is not None and remaining != table):
        return ("first", None)
    return ("first", table)
