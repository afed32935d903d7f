import re
import sys

# SPARE GATES GATHERED IN ONE PLACE
# Every spare XOR2 moves to the middle of the west edge, far from most
# registers of the control units.
source, target = sys.argv[1:3]
text = open(source).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
if not die:
    sys.exit(f"no DIEAREA in {source}")
x = int(die.group(1)) + 60000
y = (int(die.group(2)) + int(die.group(4))) // 2
text, count = re.subn(r"^(\s*- spare_\d+_xor2_\d+ sg13g2_xor2_1 .*?\+ (?:PLACED|FIXED|FIRM) \( )-?\d+ -?\d+( \))",
                      rf"\g<1>{x} {y}\g<2>", text, flags=re.MULTILINE)
if count < 10:
    sys.exit(f"only {count} spare XOR2 cells in {source}")
open(target, "w").write(text)
print(f"{count} spare XOR2 cells moved to {x} {y}")
