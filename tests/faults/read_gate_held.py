# deliberate test bug: the root clock gate of the high-energy reader is held enabled in the final netlist, as a
# gate enable stuck high would hold it, so its branch is clocked through every idle cycle
import re
import sys

path = sys.argv[1]
text = open(path).read()

statements = [match for match in re.finditer(r"(?s)\n sg13g2_slgcp_\w+ \\u_gate_read_hi\.u_icg\s[^;]*;", text)]
if len(statements) != 1:
    sys.exit(f"found {len(statements)} gates u_gate_read_hi.u_icg in {path}")
statement = statements[0].group(0)
damaged, count = re.subn(r"\.GATE\([^)]*\)", ".GATE(1'b1)", statement)
if count != 1:
    sys.exit(f"u_gate_read_hi.u_icg has {count} GATE pins")
open(path, "w").write(text.replace(statement, damaged))
print("u_gate_read_hi.u_icg: GATE tied high")
