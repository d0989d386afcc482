# deliberate test bug: a 20 um square of TopMetal2 is drawn in the top cell of the final GDS, as a stray supply
# strap would leave it
import re
import sys

import klayout.db as kdb

gds_path, layer_properties = sys.argv[1], sys.argv[2]
numbers = set(re.findall(r"<name>TopMetal2\.drawing</name>\s*<source>(\d+)/(\d+)</source>", open(layer_properties).read()))
if len(numbers) != 1:
    sys.exit(f"no single TopMetal2.drawing layer in {layer_properties}")
layer, datatype = map(int, numbers.pop())

layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
centre = top.bbox().center()
size = int(20 / layout.dbu)
box = kdb.Box(centre.x - size // 2, centre.y - size // 2, centre.x + size // 2, centre.y + size // 2)
top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(gds_path)
print(f"TopMetal2 ({layer}/{datatype}) box {box.to_dtype(layout.dbu)} added to {top.name}")
