# Drawn layers of two routed DEFs compared shape by shape: the area where they differ, on each layer
# Run as: klayout -zz -r scripts/compare_layers.py -rd start=... -rd final=... -rd tech_file=... -rd map_file=...
#         -rd lef_files="..." -rd report=...

import os

import pya

names = ("start", "final", "tech_file", "map_file", "lef_files", "report")
missing = [name for name in names if name not in globals()]
if missing:
    raise RuntimeError("compare_layers: missing -rd " + ", ".join(missing))

# Metal and via layers with their GDS numbers, drawing datatype
LAYERS = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50),
          ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134)]


def read(path):
    technology = pya.Technology()
    technology.load(os.path.abspath(tech_file))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(map_file)
    lefdef.lef_files = [os.path.abspath(lef) for lef in lef_files.split()]
    lefdef.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(os.path.abspath(path), options)
    if len(layout.top_cells()) != 1:
        raise RuntimeError("compare_layers: %s gives %d top cells" % (path, len(layout.top_cells())))
    return layout


start_layout = read(start)
final_layout = read(final)
lines = ["layer\tstart_shapes\tfinal_shapes\tdiffering_area_um2\tchanged"]
for name, number in LAYERS:
    regions = []
    for layout in (start_layout, final_layout):
        index = layout.find_layer(number, 0)
        region = pya.Region()
        if index is not None:
            region = pya.Region(layout.top_cell().begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * start_layout.dbu * start_layout.dbu
    lines.append("%s\t%d\t%d\t%.4f\t%s" % (name, regions[0].count(), regions[1].count(), area,
                                           "yes" if not difference.is_empty() else "no"))
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
