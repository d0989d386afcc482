import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kit_models", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--q-delay", default="0.01")
parser.add_argument("--precision")
arguments = parser.parse_args()

text = arguments.kit_models.read_text()

# The kit rounds every delay to 10 ps, which is a fifth of the margin that the clock phase check measures.
if arguments.precision:
    text, changes = re.subn(r"`timescale\s+1ns\s*/\s*10ps", f"`timescale 1ns/{arguments.precision}", text)
    if changes == 0:
        sys.exit("cell_models: no timescale to change")
modules = re.split(r"(?m)^(?=module )", text)
storage = re.compile(r"\bihp_(dff\w*|latch\w*)\s*\(")
output_buffer = re.compile(r"\bbuf\s*\(\s*(Q|Q_N)\s*,")

# Zero-delay flops behind a buffered or gated clock would load the value that an
# upstream flop on the same edge has just launched. A small clock-to-output delay
# on every storage cell keeps each capture on the old value.
patched = []
count = 0
for module in modules:
    if float(arguments.q_delay) > 0 and storage.search(module) and "GCLK" not in module.split(";", 1)[0]:
        module, changes = output_buffer.subn(rf"buf #({arguments.q_delay}) (\1,", module)
        if changes == 0:
            sys.exit(f"cell_models: no Q buffer in {module.split('(', 1)[0].strip()}")
        count += 1
    patched.append(module)

if float(arguments.q_delay) > 0 and count < 10:
    sys.exit(f"cell_models: only {count} storage cells found in {arguments.kit_models}")

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("".join(patched))
if count:
    print(f"cell_models: {count} storage cells given a {arguments.q_delay} ns output delay")
if arguments.precision:
    print(f"cell_models: time precision {arguments.precision}")
