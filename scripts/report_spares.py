#!/usr/bin/env python3
"""Share of the spare cells in a placed or routed DEF, and the reach from each register to its nearest cluster."""

import argparse
import collections
import math
import os
import re
import sys

REGISTER = re.compile(r"sg13g2_\w*df\w*$")
ROTATED = {"E", "W", "FE", "FW"}
SHOWN = 5


class ReportError(Exception):
    pass


def setting(path, name):
    with open(path) as handle:
        match = re.search(rf"^set {name} (?:\{{(.*)\}}|(\S+))\s*$", handle.read(), re.M)
    if not match:
        raise ReportError(f"{path}: no setting {name}")
    return match.group(1) if match.group(1) is not None else match.group(2)


def read_lef(paths):
    """Size in um and class of every macro"""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    if not masters:
        raise ReportError("no macros in the LEF files")
    return masters


def read_components(path):
    """Name, master, location in DEF units and orientation of every component, and the DEF units per um"""
    units = None
    components = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                break
        else:
            raise ReportError(f"{path}: no COMPONENTS section")
        statement = []
        for line in handle:
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                components.append(component(path, statement))
                statement = []
        else:
            raise ReportError(f"{path}: COMPONENTS section without an end")
    if units is None:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
    return components, units


def component(path, words):
    if len(words) < 4 or words[0] != "-":
        raise ReportError(f"{path}: cannot read component '{' '.join(words[:8])}'")
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ReportError(f"{path}: cannot read the location of {name}")
            return name, master, (int(words[index + 2]), int(words[index + 3])), words[index + 5]
    return name, master, None, None


def centre(location, orientation, size, units):
    width, height = size if orientation not in ROTATED else size[::-1]
    return location[0] / units + width / 2, location[1] / units + height / 2


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--def", dest="def_file", required=True)
    arguments.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    arguments.add_argument("--settings", required=True, help="layout settings with spare_pattern and spare_reach")
    arguments.add_argument("--report")
    options = arguments.parse_args()

    try:
        spare = re.compile(setting(options.settings, "spare_pattern"))
        reach = float(setting(options.settings, "spare_reach"))
        masters = read_lef(options.lef)
        components, units = read_components(options.def_file)
        unknown = sorted({master for _, master, _, _ in components if master not in masters})
        if unknown:
            raise ReportError(f"masters in no LEF file: {', '.join(unknown[:SHOWN])}")

        # Standard cells without fill, and the spares among them
        cells = [entry for entry in components
                 if (masters[entry[1]]["class"] or "").startswith("CORE") and masters[entry[1]]["class"] != "CORE SPACER"]
        spares = [entry for entry in cells if spare.search(entry[0])]
        if not spares:
            raise ReportError(f"no spare cells matching {spare.pattern}")
        area = {entry[0]: masters[entry[1]]["size"][0] * masters[entry[1]]["size"][1] for entry in cells}
        cell_area = sum(area.values())
        spare_area = sum(area[entry[0]] for entry in spares)

        # Cluster centres, the middle of each cluster's cells
        boxes = collections.defaultdict(list)
        for name, master, location, orientation in spares:
            if location is None:
                raise ReportError(f"spare cell {name} is not placed")
            x, y = centre(location, orientation, masters[master]["size"], units)
            boxes[spare.search(name).group(0)].append((x, y))
        clusters = {key: ((min(x for x, _ in points) + max(x for x, _ in points)) / 2,
                          (min(y for _, y in points) + max(y for _, y in points)) / 2)
                    for key, points in boxes.items()}

        # Nearest cluster of every register that is not a spare
        registers = [entry for entry in cells if REGISTER.match(entry[1]) and not spare.search(entry[0])]
        if not registers:
            raise ReportError("no registers")
        reaches = []
        for name, master, location, orientation in registers:
            if location is None:
                raise ReportError(f"register {name} is not placed")
            x, y = centre(location, orientation, masters[master]["size"], units)
            key, (cx, cy) = min(clusters.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
            reaches.append((math.hypot(cx - x, cy - y), abs(cx - x) + abs(cy - y), name, master, (x, y), key, (cx, cy)))
    except (ReportError, OSError, ValueError, IndexError, re.error) as error:
        print(f"FAIL spare report: {error}")
        return 1

    reaches.sort(reverse=True)
    spare_masters = collections.Counter(master for _, master, _, _ in spares)
    lines = [
        f"Spare cells of {options.def_file}",
        f"Standard cells without fill: {len(cells)}, {cell_area:.1f} um2",
        f"Spare cells: {len(spares)} in {len(clusters)} clusters, {spare_area:.1f} um2",
        f"Spare share: {100.0 * len(spares) / len(cells):.2f}% of the cells, {100.0 * spare_area / cell_area:.2f}% of their area",
        "Spare cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(spare_masters.items())),
        "",
        f"Registers: {len(registers)} (masters sg13g2_*df*, spares left out)",
        f"Distance from a register to the centre of its nearest cluster: median {reaches[len(reaches) // 2][0]:.1f} um, "
        f"largest {reaches[0][0]:.1f} um ({reaches[0][1]:.1f} um in x plus y)",
        f"Registers farther than spare_reach ({reach:g} um): {sum(1 for entry in reaches if entry[0] > reach)}",
        "Farthest registers:",
    ]
    for distance, manhattan, name, master, (x, y), key, (cx, cy) in reaches[:SHOWN]:
        lines.append(f"  {distance:7.1f} um  {name.replace(chr(92), '')} ({master}) at ({x:.1f}, {y:.1f}), cluster {key.rstrip('_')} "
                     f"at ({cx:.1f}, {cy:.1f})")
    text = "\n".join(lines) + "\n"
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
