#!/usr/bin/env python3
"""ECO change on the routed layout."""

import argparse
import re
import sys
import time

import klayout.db as db

from layout_picture import (CONNECTION, INK, MACRO_FILL, Canvas, Frame, cell_box, platform_lefs, read_def,
                            read_lef_masters, unescape)

WIDTH = 900
MARGIN = 5.0
DETAIL_WIDTH = 430
DETAIL_HEIGHT = 190
DETAIL_MARGIN = 0.8

LOGIC_FILL = 0xc9ced6
PHYSICAL_FILL = 0xebedf0
ADDED_LOGIC = 0xd62728
ADDED_FILL = 0x8fd0c9
ADDED_FILL_EDGE = 0x13877b
REMOVED_EDGE = 0x202020
EDGES = {"physical": LOGIC_FILL, "macro": INK, "added fill": ADDED_FILL_EDGE}
NET_COLORS = [0x1f5fbf, 0xf08c00, 0x2a9d3a, 0x9c4dcc, 0x8c564b, 0x17becf]

ROUTE_START = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")
ROUTE_TOKEN = re.compile(r"\( ([^)]*) \)|(\S+)")


class InputError(Exception):
    pass


# DEF reading
def read_layout(path, masters):
    try:
        design = read_def(path)
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if design.die is None or not design.cells:
        raise InputError(f"{path} has no die area or no components")
    unknown = sorted({master for master, _, _, _ in design.cells.values() if master not in masters})
    if unknown:
        raise InputError(f"{path} places masters that no LEF defines: {', '.join(unknown[:5])}")
    return design


def read_net_text(path):
    """Return the whole statement of every net, one line a net, by name."""
    nets = {}
    try:
        with open(path) as def_file:
            for line in def_file:
                if line.startswith("NETS "):
                    break
            name = None
            lines = []
            for line in def_file:
                if line.startswith("END NETS"):
                    break
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    lines = []
                lines.append(text)
                if text.endswith(";") and name is not None:
                    nets[name] = " ".join(lines)
                    name = None
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    return nets


def split_net(text):
    head, plus, rest = text.partition(" +")
    pins = sorted((unescape(inst), pin) for inst, pin in CONNECTION.findall(head))
    return pins, plus + rest


def net_wires(text):
    """Return the segments, vias and patches of the routing in a net statement."""
    segments = []
    vias = []
    patches = []
    routing = text.rstrip(" ;")
    for statement in ROUTE_START.split(routing)[1:]:
        statement = statement.split(" + ")[0]
        tokens = ROUTE_TOKEN.findall(statement)
        if not tokens:
            continue
        layer = tokens[0][1]
        points = []
        expect = None
        for group, word in tokens[1:]:
            if expect == "skip":
                expect = None
            elif group and expect == "rect":
                left, bottom, right, top = (int(value) for value in group.split()[:4])
                x, y = points[-1]
                patches.append((layer, db.Box(x + left, y + bottom, x + right, y + top)))
                expect = None
            elif group:
                values = group.split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif word == "RECT":
                expect = "rect"
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                expect = "skip"
            elif word not in ("TAPER", "VIRTUAL") and points:
                vias.append((layer, word, points[-1]))
        segments.extend((layer, start, end) for start, end in zip(points, points[1:]))
    return segments, vias, patches


def wire_box(segments, vias, patches):
    box = db.Box()
    for _, start, end in segments:
        box += db.Point(*start)
        box += db.Point(*end)
    for _, _, point in vias:
        box += db.Point(*point)
    for _, patch in patches:
        box += patch
    return box


# Comparison
def compare_cells(base, eco):
    added = sorted(set(eco.cells) - set(base.cells))
    removed = sorted(set(base.cells) - set(eco.cells))
    changed = sorted(name for name in set(base.cells) & set(eco.cells) if base.cells[name] != eco.cells[name])
    return added, removed, changed


def compare_nets(base_nets, eco_nets):
    """Describe every net that is in one DEF only or whose connections or routing differ."""
    changes = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name not in base_nets:
            changes.append((name, f"added, {len(split_net(eco_nets[name])[0])} pins"))
        elif name not in eco_nets:
            changes.append((name, "removed"))
        elif base_nets[name] != eco_nets[name]:
            base_pins, base_route = split_net(base_nets[name])
            eco_pins, eco_route = split_net(eco_nets[name])
            notes = []
            if base_pins != eco_pins:
                notes.append(f"{len(base_pins)} to {len(eco_pins)} pins")
            if base_route != eco_route:
                notes.append("rerouted")
            changes.append((name, ", ".join(notes) or "other attributes"))
    return changes


def is_physical(masters, master):
    kind = masters[master]["class"]
    return "SPACER" in kind or "WELLTAP" in kind


def microns(design, value):
    return value / design.dbu


def place_text(design, cell):
    master, x, y, orient = cell
    return f"{master} at ({microns(design, x):.3f}, {microns(design, y):.3f}) {orient}"


# Drawing
def draw_cells(canvas, frame, boxes, color, seam):
    """Fill the cells, each shrunk by the seam so that neighbours stay apart."""
    region = db.Region()
    for box in boxes:
        if box.width() > 2 * seam and box.height() > 2 * seam:
            region.insert(box.enlarged(-seam, -seam))
    canvas.blend(frame.coverage(region), color, 0, 0)


def dashed_outline(canvas, left, top, right, bottom, color, width=2, dash=4):
    for x in range(left, right, 2 * dash):
        canvas.rectangle(x, top, min(x + dash, right), top + width, color)
        canvas.rectangle(x, bottom - width, min(x + dash, right), bottom, color)
    for y in range(top, bottom, 2 * dash):
        canvas.rectangle(left, y, left + width, min(y + dash, bottom), color)
        canvas.rectangle(right - width, y, right, min(y + dash, bottom), color)


def draw_wires(canvas, frame, wires, color, width, via_size):
    segments, vias, patches = wires
    half = width / 2.0
    for _, start, end in segments:
        left, right = sorted((frame.x(start[0]), frame.x(end[0])))
        top, bottom = sorted((frame.y(start[1]), frame.y(end[1])))
        canvas.rectangle(round(left - half), round(top - half), round(right + half), round(bottom + half), color)
    for _, patch in patches:
        left, top, right, bottom = frame.box(patch)
        canvas.rectangle(left, top, max(right, left + 1), max(bottom, top + 1), color)
    half = via_size // 2
    for _, _, (x, y) in vias:
        px, py = round(frame.x(x)), round(frame.y(y))
        canvas.rectangle(px - half, py - half, px - half + via_size, py - half + via_size, color)
        if via_size > 4:
            canvas.outline(px - half, py - half, px - half + via_size, py - half + via_size, INK)


def panel(frame, layout, wires, width, via_size, seam):
    """Draw the cells of the ECO layout, the changes and the changed nets in a window of their own."""
    canvas = Canvas(frame.columns, frame.rows, 0xffffff)
    window = frame.die
    design = layout["eco"]
    base = layout["base"]
    masters = layout["masters"]
    logic = []
    physical = []
    macros = []
    for name, cell in design.cells.items():
        box = cell_box(design, masters, name)
        if not box.overlaps(window):
            continue
        kind = masters[cell[0]]["class"]
        if kind.startswith("BLOCK"):
            macros.append(box & window)
        elif is_physical(masters, cell[0]):
            physical.append(box & window)
        else:
            logic.append(box & window)

    draw_cells(canvas, frame, physical, PHYSICAL_FILL, seam)
    draw_cells(canvas, frame, logic, LOGIC_FILL, seam)
    for box in macros:
        left, top, right, bottom = frame.box(box)
        canvas.rectangle(left, top, right, bottom, MACRO_FILL)
        canvas.outline(left, top, right, bottom, INK)

    # Fill the added cells
    for name in layout["added"] + layout["changed"]:
        left, top, right, bottom = frame.box(cell_box(design, masters, name))
        if is_physical(masters, design.cells[name][0]):
            canvas.rectangle(left, top, right, bottom, ADDED_FILL)
            canvas.outline(left, top, right, bottom, ADDED_FILL_EDGE)
        else:
            canvas.rectangle(left, top, right, bottom, ADDED_LOGIC)

    for index, name in enumerate(layout["net_names"]):
        draw_wires(canvas, frame, wires[name], NET_COLORS[index % len(NET_COLORS)], width, via_size)

    # Outline the added logic over its wires and the removed cells where they stood
    for name in layout["added"] + layout["changed"]:
        if not is_physical(masters, design.cells[name][0]):
            canvas.outline(*frame.box(cell_box(design, masters, name)), ADDED_LOGIC, width=2)
    for name in layout["removed"] + layout["changed"]:
        left, top, right, bottom = frame.box(cell_box(base, masters, name))
        dashed_outline(canvas, left - 1, top - 1, right + 1, bottom + 1, REMOVED_EDGE)
    canvas.outline(0, 0, frame.columns, frame.rows, INK)
    return canvas


def paste(canvas, panel, left, top):
    rows, columns, _ = panel.pixels.shape
    canvas.pixels[top:top + rows, left:left + columns] = panel.pixels


def detail_window(box, dbu):
    """Centre a box of the detail panel's shape on the changed cells."""
    margin = round(DETAIL_MARGIN * dbu)
    width = max(box.width() + 2 * margin, round((box.height() + 2 * margin) * DETAIL_WIDTH / DETAIL_HEIGHT))
    height = round(width * DETAIL_HEIGHT / DETAIL_WIDTH)
    centre = box.center()
    return db.Box(centre.x - width // 2, centre.y - height // 2, centre.x + width - width // 2,
                  centre.y + height - height // 2)


def short_masters(design, names):
    if len(names) > 3:
        return f"{len(names)} cells"
    return ", ".join(design.cells[name][0].split("_")[0] for name in names)


def legend_entries(layout, net_changes, window):
    eco = layout["eco"]
    masters = layout["masters"]
    placed = layout["added"] + layout["changed"]
    entries = [("fill", LOGIC_FILL, "logic cells"), ("physical", PHYSICAL_FILL, "fill and tap cells")]
    if any(masters[cell[0]]["class"].startswith("BLOCK") and cell_box(eco, masters, name).overlaps(window)
           for name, cell in eco.cells.items()):
        entries.append(("macro", MACRO_FILL, "SRAM"))
    for name in placed:
        if not is_physical(masters, eco.cells[name][0]):
            entries.append(("fill", ADDED_LOGIC, f"{name} ({short_masters(eco, [name])})"))
    added_fill = [name for name in placed if is_physical(masters, eco.cells[name][0])]
    if added_fill:
        entries.append(("added fill", ADDED_FILL, "added fill " + short_masters(eco, added_fill)))
    notes = []
    if layout["removed"]:
        notes.append("removed " + short_masters(layout["base"], layout["removed"]))
    if layout["changed"]:
        notes.append(f"former place of {len(layout['changed'])} changed")
    if notes:
        entries.append(("dashed", REMOVED_EDGE, ", ".join(notes)))
    entries.append(("gap", None, ""))
    for index, (name, what) in enumerate(net_changes):
        entries.append(("net", NET_COLORS[index % len(NET_COLORS)], f"{name}, {what}"))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Picture of a functional ECO's change on the routed layout")
    parser.add_argument("base_def", help="released routed DEF")
    parser.add_argument("eco_def", help="routed DEF of the ECO")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="*", help="LEF files, by default every LEF of the platform")
    args = parser.parse_args()
    start = time.time()

    # Read both layouts
    try:
        masters = read_lef_masters(args.lef or platform_lefs())
        if not masters:
            raise InputError("no LEF masters found, set PLATFORM_DIR or give --lef")
        base = read_layout(args.base_def, masters)
        eco = read_layout(args.eco_def, masters)
        print(f"eco picture: read {len(base.cells)} and {len(eco.cells)} components in {time.time() - start:.1f} s")
        base_nets = read_net_text(args.base_def)
        eco_nets = read_net_text(args.eco_def)
    except (InputError, OSError) as error:
        print(f"eco picture: {error}", file=sys.stderr)
        return 1
    if not base_nets or not eco_nets:
        print("eco picture: a DEF has no NETS section", file=sys.stderr)
        return 1
    print(f"eco picture: read {len(base_nets)} and {len(eco_nets)} nets in {time.time() - start:.1f} s")

    # Compare cells and nets
    added, removed, changed = compare_cells(base, eco)
    for name in added:
        print(f"eco picture: added cell {name} {place_text(eco, eco.cells[name])}")
    for name in removed:
        print(f"eco picture: removed cell {name} {place_text(base, base.cells[name])}")
    for name in changed:
        print(f"eco picture: changed cell {name} {place_text(base, base.cells[name])}, "
              f"now {place_text(eco, eco.cells[name])}")
    net_changes = compare_nets(base_nets, eco_nets)
    for name, what in net_changes:
        print(f"eco picture: changed net {name}, {what}")
    if not (added or removed or changed or net_changes):
        print("eco picture: the two DEFs place the same cells and route the same nets", file=sys.stderr)
        return 1

    # Frame the changed cells and wires
    wires = {name: net_wires(eco_nets.get(name, "")) for name, _ in net_changes}
    del base_nets, eco_nets
    changed_cells = db.Box()
    for name in added + changed:
        changed_cells += cell_box(eco, masters, name)
    for name in removed + changed:
        changed_cells += cell_box(base, masters, name)
    window = db.Box(changed_cells)
    for name in wires:
        window += wire_box(*wires[name])
    margin = round(MARGIN * eco.dbu)
    window = window.enlarged(margin, margin) & eco.die
    print(f"eco picture: window ({microns(eco, window.left):.1f}, {microns(eco, window.bottom):.1f}) to "
          f"({microns(eco, window.right):.1f}, {microns(eco, window.top):.1f}) um")

    layout = {"base": base, "eco": eco, "masters": masters, "added": added, "removed": removed, "changed": changed,
              "net_names": [name for name, _ in net_changes]}
    main_frame = Frame(window, 0, 0, WIDTH - 24)
    main_panel = panel(main_frame, layout, wires, 2, 3, main_frame.pitch // 4)
    detail = None
    if not changed_cells.empty():
        detail = detail_window(changed_cells, eco.dbu)
        main_panel.outline(*main_frame.box(detail), INK, width=2)
    legend = legend_entries(layout, net_changes, window)
    height = 24 + main_frame.rows + max(DETAIL_HEIGHT if detail else 0, len(legend) * 17) + 48
    canvas = Canvas(WIDTH, height, 0xffffff)

    # Draw the whole change
    corner = f"({microns(eco, window.left):.1f}, {microns(eco, window.bottom):.1f})"
    canvas.text(f"ECO change, {microns(eco, window.width()):.0f} x {microns(eco, window.height()):.0f} um "
                f"with its lower left corner at {corner} um", 12, 16, 9, INK)
    paste(canvas, main_panel, 12, 24)
    x = 12
    y = 24 + main_frame.rows + 32

    # Draw the marked box in detail
    if detail:
        detail_frame = Frame(detail, 0, 0, DETAIL_WIDTH)
        canvas.text(f"marked box, {microns(eco, detail.width()):.1f} x {microns(eco, detail.height()):.1f} um",
                    x, y - 8, 9, INK)
        paste(canvas, panel(detail_frame, layout, wires, 3, 6, detail_frame.pitch), x, y)
        x += DETAIL_WIDTH + 28
        y += 10

    # Add the legend
    for mark, color, text in legend:
        if mark == "gap":
            y += 6
            continue
        if mark == "net":
            canvas.rectangle(x, y - 6, x + 12, y - 3, color)
        elif mark == "dashed":
            dashed_outline(canvas, x, y - 10, x + 13, y + 1, color, width=1, dash=2)
        else:
            canvas.rectangle(x, y - 9, x + 12, y, color)
            if mark in EDGES:
                canvas.outline(x, y - 9, x + 12, y, EDGES[mark])
        canvas.text(text, x + 20, y, 9, INK)
        y += 17

    try:
        canvas.save(args.png_file)
    except OSError as error:
        print(f"eco picture: cannot write {args.png_file}: {error}", file=sys.stderr)
        return 1
    print(f"eco picture: wrote {args.png_file} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
