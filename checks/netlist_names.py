import pathlib
import re
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
text = source.read_text()

# Icarus and Verilator reject a net named like an instance, as some lockup latches and clock buffers are. The
# net is renamed, so that the instance keeps the name that its activity is read under.
nets = set(re.findall(r"(?m)^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text))
instances = set(re.findall(r"(?m)^\s*\w+\s+(\S+)\s*\(", text))
clashes = nets & instances
if clashes:
    names = "|".join(sorted(map(re.escape, clashes), key=len, reverse=True))
    text = re.sub(rf"(?<![\w$\\.])({names})(?![\w$\[.])", r"\1_net", text)
    text = re.sub(rf"(?m)^(\s*\w+\s+)({names})_net(\s*\()", r"\1\2\3", text)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"netlist_names: {len(clashes)} nets named like an instance renamed")
