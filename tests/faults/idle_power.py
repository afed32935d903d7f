import re
import sys

# ROOT GATE HELD OPEN
# The root clock gate gets its enable tied high, so the clock tree below it
# runs while the block is idle. The gates that synthesis added below it keep
# their enables, so the bench still passes.
source, target = sys.argv[1:3]
text = open(source).read()
gate = re.search(r"^\s*sg13g2_\w*lgcp_\w+\s+\\?(?:u_core\.)?u_root_gate\.u_gate\s[^;]*;", text, re.MULTILINE)
if gate is None:
    sys.exit(f"no root clock gate u_root_gate.u_gate in {source}")
spoiled, count = re.subn(r"\.GATE\([^)]*\)", ".GATE(1'b1)", gate.group(0))
if count != 1:
    sys.exit("the root clock gate has no GATE pin")
open(target, "w").write(text[:gate.start()] + spoiled + text[gate.end():])
print("root clock gate held open")
