import re
import sys

import klayout.db as kdb

gds_path, layer_properties = sys.argv[1], sys.argv[2]


def result(verdict, text):
    print(f"CHECK tm2-check {verdict} {text}")
    sys.exit(0 if verdict == "PASS" else 1)


# layer numbers from the kit's layer properties
sources = {}
with open(layer_properties) as properties:
    for name, source in re.findall(r"<name>(\w+)\.\w+</name>\s*<source>(\d+)/\d+</source>", properties.read()):
        sources.setdefault(name, set()).add(int(source))
checked_layers = {}
for name in ("TopMetal2", "TopVia2"):
    if len(sources.get(name, ())) != 1:
        result("FAIL", f"no single layer number for {name} in {layer_properties}")
    checked_layers[name] = sources[name].pop()

layout = kdb.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    result("FAIL", f"cannot read {gds_path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    result("FAIL", f"{gds_path} has {len(tops)} top cells")
top = tops[0]
if top.bbox().empty():
    result("FAIL", f"top cell {top.name} of {gds_path} is empty")

# every datatype of each layer, through the whole hierarchy
counts = {}
for name, number in checked_layers.items():
    counts[name] = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if counts[name] < 5:
                box = shapes.shape().bbox().transformed(shapes.trans())
                print(f"{name} shape in {shapes.cell().name} at {box.to_dtype(layout.dbu)}")
            counts[name] += 1
            shapes.next()

figure = (f"topmetal2_shapes {counts['TopMetal2']} (layer {checked_layers['TopMetal2']}) "
          f"topvia2_shapes {counts['TopVia2']} (layer {checked_layers['TopVia2']}) in {top.name}")
if counts["TopMetal2"] or counts["TopVia2"]:
    result("FAIL", figure)
result("PASS", figure + "; TM2.bR (5 um beside wide TopMetal2 lines over 50 um) holds trivially with no TopMetal2")
