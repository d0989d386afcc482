# deliberate test bug: every antenna diode cell is taken out of the final GDS, as a flow that skipped antenna
# repair would leave it
import sys

import klayout.db as kdb

gds_path = sys.argv[1]
layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    sys.exit(f"no cell sg13g2_antennanp in {gds_path}")
removed = [instance for instance in top.each_inst() if instance.cell_index == diode.cell_index()]
if not removed:
    sys.exit(f"no sg13g2_antennanp placed in {top.name}")
for instance in removed:
    instance.delete()
layout.write(gds_path)
print(f"{len(removed)} sg13g2_antennanp instances removed from {top.name}")
