import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# technology copy
# The kit's technology file finds its layer map and LEFs relative to the DEF,
# and a DEF read from elsewhere then loses its signal vias with only a
# warning. The run-time copy names them by absolute path.
with open(arguments.technology) as handle:
    text = handle.read()
kit_dir = os.path.dirname(os.path.abspath(arguments.technology))
text = re.sub(r"<map-file>([^<]*)</map-file>",
              lambda match: f"<map-file>{os.path.join(kit_dir, match.group(1))}</map-file>", text)
lef_files = "".join(f"<lef-files>{os.path.abspath(name)}</lef-files>" for name in arguments.lef)
text = text.replace("<lef-files></lef-files>", lef_files)
copy = os.path.splitext(arguments.out)[0] + ".lyt"
with open(copy, "w") as handle:
    handle.write(text)

technology = kdb.Technology()
technology.load(copy)
options = technology.load_layout_options
config = options.lefdef_config
if not os.path.isabs(config.map_file) or len(config.lef_files) != len(arguments.lef):
    sys.exit(f"{copy} names its map file or LEFs wrongly")

layout = kdb.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# cell layouts
# The DEF reader makes an abstract of each LEF cell. Those are emptied and
# filled from the kit's GDS, while the vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in arguments.gds:
    layout.read(name)

result = kdb.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)

# The SRAM's GDS holds bit-cell placeholders with no shapes.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = []
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.fullmatch(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != arguments.top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
if errors:
    sys.exit("\n".join(errors))

result.write(arguments.out)
print(f"wrote {arguments.out} with {result.cells()} cells")
