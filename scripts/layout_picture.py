#!/usr/bin/env python3
"""Layout picture of the block."""

import argparse
import collections
import glob
import os
import re
import struct
import sys
import time
import zlib

import numpy as np
import klayout.db as db

WIDTH = 900
HEIGHT = 460

# Units by the first level of the instance name, in legend order
UNITS = [
    ("spill path", ("u_spill_path",), 0x4e79a7),
    ("fill path", ("u_fill_path",), 0xf28e2b),
    ("staging", ("u_staging",), 0x59a14f),
    ("scheduler", ("u_scheduler",), 0xb07aa1),
    ("AXI master", ("u_axi_master",), 0xe15759),
    ("FIFOs", ("u_input_fifo", "u_output_fifo"), 0x2bb3b3),
    ("pass-through", ("u_passthrough",), 0xe8c22a),
    ("clock mux", ("u_clock_mux",), 0xd81b9c),
    ("other", (), 0xa8a8a8),
]
OTHER = len(UNITS) - 1

# Macro functions by the instance path of the macro
MACRO_LABELS = [
    ("u_staging", ("STAGING", "BANK")),
    ("u_scheduler", ("DESCRIPTORS",)),
    ("u_input_fifo", ("INPUT", "FIFO")),
    ("u_output_fifo", ("OUTPUT", "FIFO")),
]

# Pin groups by port name, drawn as ticks on the die edge
PIN_GROUPS = [
    ("write path", ("wp_",), 0x1f4e99),
    ("read return", ("rr_",), 0xb8860b),
    ("AXI4", ("axi_",), 0xb22222),
    ("APB", ("apb_",), 0x2e7d32),
    ("clocks, resets, scan", (), 0x202020),
]

BACKGROUND = 0xffffff
MACRO_FILL = 0xdde1e6
INK = 0x202020
REGION_OUTLINE = 0xd81b9c
SPARE_MARK = 0x000000

# Spare cells of flow/spares.tcl, drawn as one mark a group rather than by unit
SPARE_CELL = re.compile(r"^spare_g(\d+)_")


def rgb(value):
    return np.array([(value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff], dtype=float) / 255.0


# LEF sizes and classes
def read_lef_masters(lef_files):
    masters = {}
    name = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def platform_lefs():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))


# DEF reading
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.regions = {}
        self.cells = {}
        self.pins = []
        self.nets = []
        self.straps = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path, want_nets=False, want_straps=False):
    design = Design()
    section = None
    pin_name = None
    net = None
    net_open = False
    special_net = None
    with open(path) as def_file:
        for line in def_file:
            if section == "NETS" and line.startswith("      NEW"):
                continue
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                if not (want_nets or want_straps) and words[1] == "PINS":
                    break
                if not want_nets and words[1] == "SPECIALNETS":
                    break
                continue
            if section is None:
                if head == "UNITS":
                    design.dbu = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design.die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                elif head in ("REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = head
                continue

            if section == "REGIONS" and head == "-":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                boxes = [db.Box(*numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
                kind = words[words.index("TYPE") + 1] if "TYPE" in words else "REGION"
                design.regions[words[1]] = (kind, boxes)
            elif section == "COMPONENTS" and head == "-":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design.cells[unescape(name)] = (master, int(x), int(y), orient)
            elif section == "PINS":
                if head == "-":
                    pin_name = None if "SPECIAL" in words else words[1]
                if pin_name:
                    match = PIN_PLACED.search(line)
                    if match:
                        design.pins.append((pin_name, int(match.group(1)), int(match.group(2))))
                        pin_name = None
            elif section == "SPECIALNETS" and want_straps:
                if head == "-":
                    special_net = words[1]
                read_strap(design, special_net, words)
            elif section == "NETS" and want_nets:
                if head == "-":
                    net = {"name": words[1], "pins": [], "clock": False}
                    design.nets.append(net)
                    net_open = True
                if net_open:
                    end = line.find("+")
                    part = line if end < 0 else line[:end]
                    net["pins"].extend(CONNECTION.findall(part))
                    if end >= 0:
                        net_open = False
                if net is not None and "+ USE CLOCK" in line:
                    net["clock"] = True
    return design


def read_strap(design, net_name, words):
    if words[0] == "NEW":
        layer, width = words[1], int(words[2])
    elif words[0] == "+" and words[1] == "ROUTED":
        layer, width = words[2], int(words[3])
    else:
        return
    points = POINT.findall(" ".join(words))
    if "STRIPE" not in words or width == 0 or len(points) != 2:
        return
    (x0, y0), (x1, y1) = points
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    half = width // 2
    if x0 == x1:
        box = db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    else:
        box = db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    design.straps.append((net_name, layer, box))


def cell_box(design, masters, name):
    master, x, y, orient = design.cells[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * design.dbu), y + round(height * design.dbu))


# Unit assignment
def unit_of_name(name):
    top = re.split(r"[./]", name, 1)[0]
    for index, (_, prefixes, _) in enumerate(UNITS):
        if top in prefixes:
            return index
    return None


def assign_units(design, logic_cells):
    """Give each cell its unit, by name or else by the units of the cells it connects to."""
    # Synthesis flattens the design and numbers most of its cells, as the layout does with the
    # buffers that it adds, so only the registers, macros and named instances keep their path.
    units = {name: unit_of_name(name) for name in logic_cells}

    # Leave out clock nets, wide nets such as resets and scan_en, and scan stitching, because
    # none of them tells where a cell belongs.
    neighbours = collections.defaultdict(list)
    for net in design.nets:
        if net["clock"] or len(net["pins"]) > 32:
            continue
        members = [unescape(inst) for inst, pin in net["pins"]
                   if inst != "PIN" and pin not in ("SI", "SE") and unescape(inst) in units]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    # Spread the units out from the named cells, a ring of neighbours at a time.
    unknown = [name for name, unit in units.items() if unit is None]
    while unknown:
        found = {}
        for name in unknown:
            votes = collections.Counter(units[other] for other in neighbours[name] if units[other] is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        unknown = [name for name in unknown if name not in found]
    for name in unknown:
        units[name] = OTHER
    return units


# Drawing
class Canvas:
    def __init__(self, width, height, color):
        self.pixels = np.tile(rgb(color), (height, width, 1))
        self.font = db.TextGenerator.default_generator()

    def blend(self, alpha, color, left, top):
        color = rgb(color) if np.isscalar(color) else color
        if left < 0 or top < 0:
            alpha = alpha[max(-top, 0):, max(-left, 0):]
            if not np.isscalar(color) and color.ndim == 3:
                color = color[max(-top, 0):, max(-left, 0):]
            left, top = max(left, 0), max(top, 0)
        height, width = alpha.shape
        target = self.pixels[top:top + height, left:left + width]
        rows, columns = target.shape[:2]
        if color.ndim == 3:
            color = color[:rows, :columns]
        alpha = alpha[:rows, :columns, None]
        target *= 1.0 - alpha
        target += alpha * color

    def rectangle(self, left, top, right, bottom, color):
        height, width, _ = self.pixels.shape
        left, right = max(int(left), 0), min(int(right), width)
        top, bottom = max(int(top), 0), min(int(bottom), height)
        if left < right and top < bottom:
            self.pixels[top:bottom, left:right] = rgb(color)

    def outline(self, left, top, right, bottom, color, width=1):
        left, top, right, bottom = int(left), int(top), int(right), int(bottom)
        self.rectangle(left, top, right, top + width, color)
        self.rectangle(left, bottom - width, right, bottom, color)
        self.rectangle(left, top, left + width, bottom, color)
        self.rectangle(right - width, top, right, bottom, color)

    def text_size(self, string, height):
        return (len(string) * 600 - 100) * height / 700.0, height

    def text(self, string, x, y, height, color, vertical=False, anchor="left"):
        """Write text in capitals from its baseline at x, y. Vertical text reads upwards."""
        region = self.font.text(string.upper(), 0.001, 1.0)
        if region.is_empty():
            return
        step = 100
        scale = height * step / 700.0
        width = self.text_size(string, height)[0]
        if anchor == "center":
            shift = width / 2.0
        elif anchor == "right":
            shift = width
        else:
            shift = 0.0
        if vertical:
            transform = db.ICplxTrans(scale, 90, False, 0, 0)
            y += shift
        else:
            transform = db.ICplxTrans(scale, 0, False, 0, 0)
            x -= shift
        region = region.transformed(transform)
        box = region.bbox()

        # Snap the text to whole pixels so that its strokes stay sharp.
        left = int(np.floor(x + box.left / step))
        bottom = int(np.floor(y - box.bottom / step))
        columns = int(np.ceil(box.width() / step)) + 2
        rows = int(np.ceil(box.height() / step)) + 2
        origin = db.Point(box.left - step, box.bottom - step)
        grid = np.array(region.rasterize(origin, db.Vector(step, step), db.Vector(step, step), columns, rows))
        alpha = np.clip(grid[::-1] / float(step * step), 0.0, 1.0)
        self.blend(alpha, color, left - 1, bottom - rows + 1)

    def save(self, path):
        data = np.round(np.clip(self.pixels, 0.0, 1.0) * 255).astype(np.uint8)
        height, width, _ = data.shape
        raw = b"".join(b"\x00" + data[row].tobytes() for row in range(height))

        def chunk(tag, body):
            return struct.pack(">I", len(body)) + tag + body + struct.pack(">I", zlib.crc32(tag + body) & 0xffffffff)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


class Frame:
    """Map a box of the layout onto the canvas at a whole number of database units a pixel."""

    def __init__(self, die, left, top, width):
        self.die = die
        self.pitch = int(np.ceil(die.width() / float(width)))
        self.left = left
        self.top = top
        self.columns = int(np.ceil(die.width() / self.pitch))
        self.rows = int(np.ceil(die.height() / self.pitch))

    def x(self, value):
        return self.left + (value - self.die.left) / self.pitch

    def y(self, value):
        return self.top + (self.die.top - value) / self.pitch

    def box(self, box):
        return (round(self.x(box.left)), round(self.y(box.top)), round(self.x(box.right)), round(self.y(box.bottom)))

    def coverage(self, region):
        step = db.Vector(self.pitch, self.pitch)
        grid = region.rasterize(self.die.p1, step, step, self.columns, self.rows)
        return np.array(grid)[::-1] / float(self.pitch * self.pitch)


def edge_of(die, x, y):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def pin_group(name):
    for index, (_, prefixes, _) in enumerate(PIN_GROUPS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return len(PIN_GROUPS) - 1


def macro_label(name):
    for prefix, lines in MACRO_LABELS:
        if name.startswith(prefix):
            return lines
    return (name.split(".")[0].upper(),)


def draw_pins(canvas, frame, design, lane=3):
    """Tick each pin outside its edge, each pin group of an edge in a lane of its own."""
    edges = collections.defaultdict(list)
    for name, x, y in design.pins:
        edges[edge_of(design.die, x, y)].append((pin_group(name), x, y))
    left, top, right, bottom = frame.box(design.die)
    for edge, pins in edges.items():
        lanes = {group: index for index, group in enumerate(sorted({group for group, _, _ in pins}))}
        for group, x, y in pins:
            color = PIN_GROUPS[group][2]
            near = 2 + lanes[group] * (lane + 1)
            px, py = int(frame.x(x)), int(frame.y(y))
            if edge == "west":
                canvas.rectangle(left - near - lane, py, left - near, py + 2, color)
            elif edge == "east":
                canvas.rectangle(right + near, py, right + near + lane, py + 2, color)
            elif edge == "north":
                canvas.rectangle(px, top - near - lane, px + 2, top - near, color)
            else:
                canvas.rectangle(px, bottom + near, px + 2, bottom + near + lane, color)
    return {edge: len(pins) for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed block, cells coloured by unit")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="*", help="LEF files, by default every LEF of the platform")
    args = parser.parse_args()
    start = time.time()

    # Read the masters and the layout.
    masters = read_lef_masters(args.lef or platform_lefs())
    design = read_def(args.def_file, want_nets=True)
    print(f"picture: read {len(design.cells)} instances, {len(design.nets)} nets, {len(design.pins)} pins "
          f"in {time.time() - start:.1f} s")

    # Sort the instances into macros, logic and physical cells.
    macros = []
    logic = []
    spares = collections.defaultdict(list)
    for name, (master, _, _, _) in design.cells.items():
        kind = masters[master]["class"]
        spare = SPARE_CELL.match(name)
        if kind.startswith("BLOCK"):
            macros.append(name)
        elif spare:
            spares[spare.group(1)].append(name)
        elif kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind:
            logic.append(name)
    units = assign_units(design, logic)
    named = sum(1 for name in logic if unit_of_name(name) is not None)
    print(f"picture: {len(macros)} macros, {len(logic)} logic cells, {named} with a unit in their name, "
          f"{len(logic) - named} given one by their nets")

    canvas = Canvas(WIDTH, HEIGHT, BACKGROUND)
    frame = Frame(design.die, 16, 26, 750)
    die_left, die_top, die_right, die_bottom = frame.box(design.die)

    # Colour each pixel by the units of the cells in it, in full from 40% coverage up.
    regions = [db.Region() for _ in UNITS]
    for name in logic:
        regions[units[name]].insert(cell_box(design, masters, name))
    shares = np.stack([frame.coverage(region) for region in regions])
    total = shares.sum(axis=0)
    palette = np.stack([rgb(color) for _, _, color in UNITS])
    mixed = np.einsum("urc,uk->rck", shares, palette) / np.maximum(total, 1e-9)[:, :, None]
    canvas.blend(np.clip(total / 0.4, 0.0, 1.0), mixed, die_left, die_top)
    for (unit, _, _), region in zip(UNITS, regions):
        print(f"picture: {unit:13s} {region.count():6d} cells {region.area() / design.dbu ** 2:9.1f} um2")

    # Outline and name the macros by their function.
    for name in macros:
        left, top, right, bottom = frame.box(cell_box(design, masters, name))
        canvas.rectangle(left, top, right, bottom, MACRO_FILL)
        canvas.outline(left, top, right, bottom, INK)
        lines = macro_label(name)
        size = 8 if right - left < 30 else 9
        middle = (left + right) / 2.0
        for index, line in enumerate(lines):
            x = middle + (index - (len(lines) - 1) / 2.0) * (size + 4) + size / 2.0
            canvas.text(line, x, (top + bottom) / 2.0, size, INK, vertical=True, anchor="center")

    # Outline the fences and the clock mux region.
    for name, (kind, boxes) in design.regions.items():
        for box in boxes:
            left, top, right, bottom = frame.box(box)
            if kind == "FENCE":
                canvas.outline(left - 1, top, right + 1, bottom, INK)
            else:
                canvas.outline(left - 2, top - 2, right + 2, bottom + 2, REGION_OUTLINE, width=2)
        print(f"picture: outlined {kind.lower()} {name}")

    # Mark each spare group at its middle.
    for group, names in spares.items():
        box = db.Box()
        for name in names:
            box += cell_box(design, masters, name)
        x, y = round(frame.x(box.center().x)), round(frame.y(box.center().y))
        canvas.rectangle(x - 3, y - 3, x + 4, y + 4, BACKGROUND)
        canvas.rectangle(x - 2, y - 2, x + 3, y + 3, SPARE_MARK)
    print(f"picture: marked {len(spares)} spare groups of {sum(len(names) for names in spares.values())} cells")

    # Mark the pins on their edges.
    canvas.outline(die_left - 1, die_top - 1, die_right + 1, die_bottom + 1, INK)
    counts = draw_pins(canvas, frame, design)
    print("picture: pins " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # Legend of units and outlines
    x = die_right + 20
    y = die_top + 8
    canvas.text("cells by unit", x, y, 9, INK)
    y += 19
    for unit, _, color in UNITS:
        canvas.rectangle(x, y - 9, x + 12, y, color)
        canvas.text(unit, x + 18, y, 9, INK)
        y += 17
    y += 12
    canvas.rectangle(x, y - 9, x + 12, y, MACRO_FILL)
    canvas.outline(x, y - 9, x + 12, y, INK)
    canvas.text("SRAM", x + 18, y, 9, INK)
    y += 17
    canvas.outline(x + 3, y - 12, x + 9, y + 3, INK)
    canvas.text("fence", x + 18, y, 9, INK)
    y += 17
    canvas.outline(x, y - 9, x + 12, y, REGION_OUTLINE, width=2)
    canvas.text("mux region", x + 18, y, 9, INK)
    y += 17
    canvas.rectangle(x + 2, y - 8, x + 9, y - 1, BACKGROUND)
    canvas.rectangle(x + 3, y - 7, x + 8, y - 2, SPARE_MARK)
    canvas.text("spare group", x + 18, y, 9, INK)

    # Die size
    canvas.text(f"{design.die.width() / design.dbu:.2f} um wide", x, die_bottom - 17, 9, INK)
    canvas.text(f"{design.die.height() / design.dbu:.2f} um high", x, die_bottom, 9, INK)

    # Legend of pins
    x = die_left
    y = die_bottom + 28
    canvas.text("pins", x, y, 9, INK)
    x += 44
    for group, _, color in PIN_GROUPS:
        for offset in (0, 3, 6):
            canvas.rectangle(x + offset, y - 9, x + offset + 2, y, color)
        canvas.text(group, x + 14, y, 9, INK)
        x += 14 + canvas.text_size(group, 9)[0] + 24

    canvas.save(args.png_file)
    print(f"picture: wrote {args.png_file} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
