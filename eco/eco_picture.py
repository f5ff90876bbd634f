#!/usr/bin/env python3
"""Picture of the changed layout: macros, the patch's cells and the spare clusters."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from congestion_picture import DIE, Image, MACRO, OUTLINE, PictureError, macro_sizes, read_def  # noqa: E402

PATCH = (210, 30, 30)
SPARE = (30, 110, 200)
REACH = (200, 220, 245)


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--def", dest="def_file", required=True)
    arguments.add_argument("--lef", nargs="+", required=True)
    arguments.add_argument("--clusters", required=True, help="spare clusters as placed, a CSV of the ECO")
    arguments.add_argument("--patch", required=True, help="pattern of the patch's cell names")
    arguments.add_argument("--reach", type=float, default=150.0)
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()

    try:
        die, macros = read_def(options.def_file, macro_sizes(options.lef))
    except (OSError, PictureError) as error:
        sys.exit(f"FAIL {error}")
    with open(options.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pattern = re.compile(options.patch)
    patch = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        if pattern.search(match.group(1).replace("\\", "")):
            patch.append((int(match.group(2)) / scale, int(match.group(3)) / scale))
    with open(options.clusters) as handle:
        clusters = [(float(row["x (um)"]), float(row["y (um)"])) for row in csv.DictReader(handle)]
    if not patch or not clusters or not macros:
        sys.exit(f"FAIL {len(patch)} patch cells, {len(clusters)} clusters, {len(macros)} macros")

    width = 1800
    pitch = (die[2] - die[0]) / (width - 40)
    height = int((die[3] - die[1]) / pitch) + 40
    image = Image(width, height)

    def x_of(x):
        return 20 + (x - die[0]) / pitch

    def y_of(y):
        return height - 20 - (y - die[1]) / pitch

    image.box(x_of(die[0]), y_of(die[3]), x_of(die[2]), y_of(die[1]), DIE)
    reach = options.reach / pitch
    half = reach / 1.4142
    for x, y in clusters:
        image.box(max(x_of(x) - half, x_of(die[0])), max(y_of(y) - half, y_of(die[3])),
                  min(x_of(x) + half, x_of(die[2])), min(y_of(y) + half, y_of(die[1])), REACH)
    for _, x0, y0, x1, y1 in macros:
        image.box(x_of(x0), y_of(y1), x_of(x1), y_of(y0), MACRO)
        image.frame(x_of(x0), y_of(y1), x_of(x1), y_of(y0), OUTLINE)
    image.frame(x_of(die[0]), y_of(die[3]), x_of(die[2]), y_of(die[1]), OUTLINE, 2)
    for x, y in clusters:
        image.box(x_of(x) - 5, y_of(y) - 5, x_of(x) + 5, y_of(y) + 5, SPARE)
    for x, y in patch:
        image.frame(x_of(x) - 14, y_of(y) - 14, x_of(x) + 14, y_of(y) + 14, PATCH, 3)
    image.text(30, 30, f"PATCH {len(patch)} CELLS (RED)   SPARE CLUSTERS {len(clusters)} (BLUE), "
               f"SQUARE OF {options.reach:.0f} UM REACH", 2, OUTLINE)
    image.save(options.out)
    print(f"picture: {len(patch)} patch cells, {len(clusters)} spare clusters, {len(macros)} macros")


if __name__ == "__main__":
    main()
