"""Judge the stricter antenna reading of the final GDS.

Each item of the report is a gate polygon with the net's ratios as values.
A gate is judged by its largest cumulative ratio against the rule's limit,
which the category's text gives. Ratios up to 1.1 times the limit stand, as
'signoff help closing' (section ihp-sg13g2) gives for this reading; they are
listed. Any item of another rule fails outright. The report lists each gate
with the instance that holds it.
"""
import re
import sys

import klayout.db as kdb
import klayout.rdb as rdb

report_path, gds_path = sys.argv[1], sys.argv[2]
TOLERANCE = 1.1


def result(verdict, text):
    print(f"CHECK antenna-strict {verdict} {text}")
    sys.exit(0 if verdict == "PASS" else 1)


database = rdb.ReportDatabase("antenna")
try:
    database.load(report_path)
except RuntimeError as error:
    result("FAIL", f"cannot read {report_path}: {error}")

categories = list(database.each_category())
names = {category.name() for category in categories}
for expected in ("Ant.a", "Ant.c", "Ant.b_Metal2", "Ant.b_TopMetal2", "Ant.d_Via1"):
    if expected not in names:
        result("FAIL", f"the report has no category {expected}")

gates = {}
others = []
for item in database.each_item():
    category = database.category_by_id(item.category_id())
    name = category.name()
    polygon = None
    values = {}
    for value in item.each_value():
        tag = database.tag_name(value.tag_id) if value.tag_id else ""
        text = str(value)
        if text.startswith("polygon: "):
            polygon = kdb.DPolygon.from_s(text[len("polygon: "):])
        elif text.startswith("float: "):
            values[tag] = float(text[len("float: "):])
    if polygon is None:
        result("FAIL", f"an item of {name} has no polygon")
    if name.startswith("Ant.b_"):
        prefix = "sum_m1_"
    elif name.startswith("Ant.d_"):
        prefix = "sum_v"
    else:
        others.append((name, polygon))
        continue
    match = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)", category.description)
    if not match:
        result("FAIL", f"no limit in the text of {name}: {category.description}")
    limit = float(match.group(1))
    sums = [value for tag, value in values.items() if tag.startswith(prefix)]
    if not sums:
        result("FAIL", f"an item of {name} has no value {prefix}*")
    key = polygon.to_s()
    ratio = max(sums)
    if key not in gates or ratio / limit > gates[key][0] / gates[key][1]:
        gates[key] = (ratio, limit, name, polygon)

# the instance that holds each gate
layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cells()[0]
dbu = layout.dbu


def holder(polygon):
    centre = polygon.bbox().center()
    point = kdb.Point(round(centre.x / dbu), round(centre.y / dbu))
    for instance in top.each_inst():
        if instance.bbox().contains(point):
            return instance.cell.name
    return "(top)"


print(f"{'ratio':>8} {'limit':>6}  rule             gate at (um)            cell")
over_tolerance = 0
over_limit = 0
for ratio, limit, name, polygon in sorted(gates.values(), key=lambda entry: -entry[0] / entry[1]):
    if ratio > limit:
        over_limit += 1
    if ratio > TOLERANCE * limit:
        over_tolerance += 1
    centre = polygon.bbox().center()
    print(f"{ratio:8.1f} {limit:6.0f}  {name:16} ({centre.x:8.2f}, {centre.y:8.2f})  {holder(polygon)}")
for name, polygon in others:
    centre = polygon.bbox().center()
    print(f"{'-':>8} {'-':>6}  {name:16} ({centre.x:8.2f}, {centre.y:8.2f})  {holder(polygon)}")

worst = max((ratio / limit for ratio, limit, _, _ in gates.values()), default=0.0)
summary = (f"{len(gates)} gate polygons over a metal or via limit, {over_tolerance} over 1.1 times it, "
           f"worst {worst:.3f} of the limit; other rules {len(others)}")
if over_tolerance or others:
    result("FAIL", summary)
result("PASS", summary)
