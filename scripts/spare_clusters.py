#!/usr/bin/env python3
"""Write the table of spare clusters (doc/spare_clusters.csv) from a placed or routed DEF."""

import argparse
import collections
import csv
import math
import os
import re
import sys

from report_spares import ReportError, centre, read_components, read_lef, setting

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--def", dest="def_file", default=os.path.join(REPO, "build", "flow", "final.def"))
    arguments.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    arguments.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    arguments.add_argument("--output", default=os.path.join(REPO, "doc", "spare_clusters.csv"))
    options = arguments.parse_args()

    try:
        spare = re.compile(setting(options.settings, "spare_pattern"))
        masters = read_lef(options.lef)
        components, units = read_components(options.def_file)

        # Cell centres by cluster number
        clusters = collections.defaultdict(list)
        for name, master, location, orientation in components:
            match = spare.search(name)
            if not match:
                continue
            if location is None:
                raise ReportError(f"spare cell {name} is not placed")
            if master not in masters:
                raise ReportError(f"spare cell {name} has master {master}, which is in no LEF file")
            number = int(re.search(r"\d+", match.group(0)).group(0))
            clusters[number].append(centre(location, orientation, masters[master]["size"], units))
        if not clusters:
            raise ReportError(f"no spare cells matching {spare.pattern}")
    except (ReportError, OSError, ValueError, IndexError, AttributeError, re.error) as error:
        print(f"FAIL spare clusters: {error}")
        return 1

    # Centre as the mean of the cells, spread as the farthest cell from it
    rows = []
    cells = 0
    spread = 0.0
    for number in sorted(clusters):
        points = clusters[number]
        x = sum(px for px, _ in points) / len(points)
        y = sum(py for _, py in points) / len(points)
        spread = max(spread, *(math.hypot(px - x, py - y) for px, py in points))
        cells += len(points)
        rows.append([number, f"{x:.1f}", f"{y:.1f}"])

    with open(options.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["Cluster", "x (um)", "y (um)"])
        writer.writerows(rows)
    print(f"spare clusters: {len(rows)} clusters, {cells} cells, each within {spread:.1f} um of its cluster's centre, "
          f"from {options.def_file} to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
