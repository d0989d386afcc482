# Generates the design.json of the ECO's patched source copy from the copy's
# own design.json, with each file that the copy holds named by its path from
# the project's root. make runs it after patching; the output is not edited.
import json
import sys
from pathlib import Path

source, output = sys.argv[1], sys.argv[2]
design = json.loads((Path(source) / "design.json").read_text())


def into_copy(value):
    if isinstance(value, list):
        return [into_copy(entry) for entry in value]
    if isinstance(value, str) and (Path(source) / value).exists():
        return f"{source}/{value}"
    return value


for key in ("files", "inc", "model", "verilog"):
    if key in design:
        design[key] = into_copy(design[key])

bench = design["bench"]
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = into_copy(bench[key])

# The bench runs from the project's root, so each run is pointed at the
# copy's cases. Runs keep the names that their plusargs alone would give.
bench_text = "".join(Path(name).read_text() for name in bench["files"])
if '"cases=' not in bench_text:
    sys.exit(f"{source}: the bench takes no +cases plusarg, so its runs would read the unpatched cases")
cases = f"+cases={source}/tests/cases"
bench["plusargs"] = {entry.replace("+", "").replace(" ", ","): f"{entry} {cases}" for entry in bench["plusargs"]}

Path(output).write_text(json.dumps(design, indent=2) + "\n")
