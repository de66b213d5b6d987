#!/usr/bin/env python3
"""Power grid picture of the block."""

import argparse
import collections
import sys
import time

import numpy as np
import klayout.db as db

from layout_picture import INK, MACRO_FILL, Canvas, Frame, cell_box, platform_lefs, read_def, read_lef_masters

WIDTH = 900
HEIGHT = 380
LAYERS = ["M5", "M6", "M7", "M8", "M9"]
LAYER_COLORS = {"M5": 0x17a2b8, "M6": 0x2ca02c, "M7": 0x8c564b, "M8": 0x9467bd, "M9": 0xf0a000}
NETS = ("VDD", "VSS")
PANEL_WIDTH = 284
PANEL_GAP = 16
DETAIL_SIZE = (36.0, 18.0)


def is_vertical(box):
    return box.height() > box.width()


def describe(design, layer):
    """Name the direction, width and pitch of the straps that cross most of the core."""
    straps = [(net, box) for net, name, box in design.straps if name == layer]
    vertical = sum(is_vertical(box) for _, box in straps) * 2 > len(straps)
    span = design.die.height() if vertical else design.die.width()
    long_straps = [(net, box) for net, box in straps
                   if (box.height() if vertical else box.width()) > span / 2]
    widths = collections.Counter((box.width() if vertical else box.height()) for _, box in long_straps)
    width = widths.most_common(1)[0][0] if widths else 0
    steps = collections.Counter()
    for net in NETS:
        centres = sorted((box.center().x if vertical else box.center().y) for name, box in long_straps if name == net)
        steps.update(later - earlier for earlier, later in zip(centres, centres[1:]))
    pitch = steps.most_common(1)[0][0] if steps else 0
    direction = "vertical" if vertical else "horizontal"
    return f"{layer} {direction}, {width / design.dbu:.3g} um every {pitch / design.dbu:.3g} um", len(straps)


def draw_macros(canvas, frame, boxes, fill=True):
    for box in boxes:
        left, top, right, bottom = frame.box(box)
        if fill:
            canvas.rectangle(left, top, right, bottom, MACRO_FILL)
        canvas.outline(left, top, right, bottom, INK)


def layer_panel(design, frame, layer, macro_boxes, width, height):
    canvas = Canvas(width, height, 0xffffff)
    draw_macros(canvas, frame, macro_boxes)

    # Draw every strap at least a pixel wide.
    for _, name, box in design.straps:
        if name != layer:
            continue
        left, top, right, bottom = frame.box(box)
        right = max(right, left + 1)
        bottom = max(bottom, top + 1)
        canvas.rectangle(left, top, right, bottom, LAYER_COLORS[layer])
    draw_macros(canvas, frame, macro_boxes, fill=False)
    canvas.outline(0, 0, width, height, INK)
    return canvas


def detail_panel(design, frame, window, macro_boxes, width, height):
    canvas = Canvas(width, height, 0xffffff)
    draw_macros(canvas, frame, macro_boxes)

    # Draw the layers at their true widths, the wide M8 and M9 straps light and underneath, so
    # that the narrow straps stay visible.
    for layer in ["M8", "M9", "M5", "M6", "M7"]:
        region = db.Region()
        for _, name, box in design.straps:
            if name == layer and box.overlaps(window):
                region.insert(box & window)
        if region.is_empty():
            continue
        opacity = 0.35 if layer in ("M8", "M9") else 0.95
        canvas.blend(frame.coverage(region) * opacity, LAYER_COLORS[layer], 0, 0)
    draw_macros(canvas, frame, macro_boxes, fill=False)
    canvas.outline(0, 0, width, height, INK)
    return canvas


def detail_window(design, masters, macros):
    """Centre the detail on the gap between the two lowest register files of the input FIFO."""
    fifo = sorted((cell_box(design, masters, name) for name in macros if name.startswith("u_input_fifo")),
                  key=lambda box: (box.left, box.bottom))
    if len(fifo) >= 2 and fifo[0].left == fifo[1].left:
        lower, upper = fifo[0], fifo[1]
        centre = db.Point(lower.right, (lower.top + upper.bottom) // 2)
    else:
        centre = design.die.center()
    width = round(DETAIL_SIZE[0] * design.dbu)
    height = round(DETAIL_SIZE[1] * design.dbu)
    left = min(max(centre.x - width // 2, design.die.left), design.die.right - width)
    bottom = min(max(centre.y - height // 2, design.die.bottom), design.die.top - height)
    return db.Box(left, bottom, left + width, bottom + height)


def main():
    parser = argparse.ArgumentParser(description="Picture of the power straps on M5 to M9")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="*", help="LEF files, by default every LEF of the platform")
    args = parser.parse_args()
    start = time.time()

    # Read the masters, the macros and the straps.
    masters = read_lef_masters(args.lef or platform_lefs())
    design = read_def(args.def_file, want_straps=True)
    macros = [name for name, (master, _, _, _) in design.cells.items()
              if masters[master]["class"].startswith("BLOCK")]
    macro_boxes = [cell_box(design, masters, name) for name in macros]
    print(f"grid: read {len(design.straps)} straps and {len(macros)} macros in {time.time() - start:.1f} s")

    canvas = Canvas(WIDTH, HEIGHT, 0xffffff)
    block = Frame(design.die, 0, 0, PANEL_WIDTH)
    window = detail_window(design, masters, macros)

    def place(index, panel, title):
        left = 12 + index % 3 * (PANEL_WIDTH + PANEL_GAP)
        top = 22 + index // 3 * (block.rows + 36)
        rows, columns, _ = panel.pixels.shape
        canvas.pixels[top:top + rows, left:left + columns] = panel.pixels
        canvas.text(title, left, top - 7, 9, INK)

    # One panel a layer over the whole block, the last with the detail window marked
    for index, layer in enumerate(LAYERS):
        panel = layer_panel(design, block, layer, macro_boxes, block.columns, block.rows)
        if layer == LAYERS[-1]:
            panel.outline(*block.box(window), INK, width=2)
        title, count = describe(design, layer)
        place(index, panel, title)
        print(f"grid: {title}, {count} straps")

    # Detail of every layer at a register file
    detail = Frame(window, 0, 0, PANEL_WIDTH)
    panel = detail_panel(design, detail, window, [box & window for box in macro_boxes if box.overlaps(window)],
                         detail.columns, detail.rows)
    place(len(LAYERS), panel,
          f"M5 to M9 in the box, {window.width() / design.dbu:.0f} x {window.height() / design.dbu:.0f} um")

    # Legend
    y = HEIGHT - 12
    x = 12
    for layer in LAYERS:
        canvas.rectangle(x, y - 9, x + 12, y, LAYER_COLORS[layer])
        canvas.text(layer, x + 18, y, 9, INK)
        x += 56
    canvas.rectangle(x, y - 9, x + 12, y, MACRO_FILL)
    canvas.outline(x, y - 9, x + 12, y, INK)
    canvas.text("SRAM", x + 18, y, 9, INK)
    x += 90
    canvas.text("VDD and VSS in one colour", x, y, 9, INK)

    canvas.save(args.png_file)
    print(f"grid: wrote {args.png_file} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
