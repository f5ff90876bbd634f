#!/usr/bin/env python3
"""Picture of a metal-only change: the cells around it, the spares that it uses, its new wires and the
wires that it cut, by layer."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from congestion_picture import OUTLINE, Image, macro_sizes  # noqa: E402
from eco2_cut import Item  # noqa: E402
from eco2_splice import net_entries  # noqa: E402

CELL = (222, 226, 231)
SPARE_USED = (30, 110, 200)
CUT = (150, 150, 150)
LAYER_COLOURS = {"Metal1": (120, 60, 170), "Metal2": (210, 30, 30), "Metal3": (20, 150, 60)}
VIA = (20, 20, 20)


def items_of(lines):
    _, _, text = "".join(lines).partition("+ ROUTED")
    text = text.rstrip().rstrip(";")
    return set(item.strip() for item in re.split(r"\bNEW\b", text)) if text.strip() else set()


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--start", required=True)
    arguments.add_argument("--final", required=True)
    arguments.add_argument("--touched", required=True)
    arguments.add_argument("--map", required=True, help="the spares that the change uses, a CSV of the mapping")
    arguments.add_argument("--lef", nargs="+", required=True)
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()

    touched = set(line.strip() for line in open(options.touched) if line.strip())
    start = net_entries(options.start, touched)
    final = net_entries(options.final, touched)
    added = []
    cut = []
    for name in touched:
        old = items_of(start.get(name, []))
        new = items_of(final.get(name, []))
        added += [Item(text) for text in new - old]
        cut += [Item(text) for text in old - new]
    with open(options.map) as handle:
        used = {row["spare"] for row in csv.DictReader(handle)}
    if not added or not used:
        sys.exit(f"FAIL {len(added)} new wires, {len(used)} spares")

    points = [point for item in added + cut for point in item.points]
    x0 = min(x for x, _ in points) / 1000 - 15
    x1 = max(x for x, _ in points) / 1000 + 15
    y0 = min(y for _, y in points) / 1000 - 15
    y1 = max(y for _, y in points) / 1000 + 15

    sizes = macro_sizes(options.lef)
    cells = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(options.final) as layout:
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                if x + width >= x0 and x <= x1 and y + height >= y0 and y <= y1:
                    cells.append((match.group(1).replace("\\", ""), x, y, width, height))

    width = 1800
    pitch = (x1 - x0) / (width - 40)
    height = int((y1 - y0) / pitch) + 80
    image = Image(width, height)

    def px(x):
        return 20 + (x - x0) / pitch

    def py(y):
        return height - 20 - (y - y0) / pitch

    for name, x, y, w, h in cells:
        colour = SPARE_USED if name in used else CELL
        image.box(px(x), py(y + h), px(x + w), py(y), colour)
        image.frame(px(x), py(y + h), px(x + w), py(y), (200, 204, 210))

    def draw(item, colour):
        if item.via:
            x, y = item.points[0]
            image.box(px(x / 1000) - 2, py(y / 1000) - 2, px(x / 1000) + 2, py(y / 1000) + 2, colour)
        elif len(item.points) == 2:
            (xa, ya), (xb, yb) = item.points
            image.box(min(px(xa / 1000), px(xb / 1000)) - 1, min(py(ya / 1000), py(yb / 1000)) - 1,
                      max(px(xa / 1000), px(xb / 1000)) + 1, max(py(ya / 1000), py(yb / 1000)) + 1, colour)

    for item in cut:
        draw(item, CUT)
    for item in sorted(added, key=lambda item: item.layer):
        draw(item, VIA if item.via else LAYER_COLOURS.get(item.layer, OUTLINE))
    image.frame(20, 20, width - 20, height - 20, OUTLINE, 2)
    image.text(30, height - 50, f"WINDOW {x0:.0f}-{x1:.0f} X {y0:.0f}-{y1:.0f} UM   SPARES USED {len(used)} (BLUE)   "
               f"NEW WIRES: METAL1 PURPLE, METAL2 RED, METAL3 GREEN, VIAS BLACK   CUT WIRES GREY", 2, OUTLINE)
    image.save(options.out)
    print(f"picture: {len(added)} new and {len(cut)} cut wire items, {len(used)} spares, {len(cells)} cells in the window")


if __name__ == "__main__":
    main()
