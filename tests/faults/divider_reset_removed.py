# deliberate test bug: the clk_reg divider enable flop of the final netlist loses its reset, so clk_reg and the
# AXI outputs stay unknown after reset
import re
import sys

path = sys.argv[1]
text = open(path).read()

statements = [match for match in re.finditer(r"(?s)\n sg13g2_\w+ [^;]*?\.Q\(divider_enable\)[^;]*;", text)]
if len(statements) != 1:
    sys.exit(f"found {len(statements)} flops driving divider_enable in {path}")
statement = statements[0].group(0)
damaged, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", statement)
if count != 1:
    sys.exit(f"the divider enable flop has {count} RESET_B pins")
open(path, "w").write(text.replace(statement, damaged))
print(f"divider enable flop: {statement.split()[1]} RESET_B tied high")
