import re
import sys

# SCAN ENABLE CUT
# The middle scan flip-flop of the netlist gets SCE tied low, so it captures
# instead of shifting and its chain no longer flushes.
source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s[^;]*;", text, re.MULTILINE))
if not flops:
    sys.exit(f"no scan flip-flop in {source}")
flop = flops[len(flops) // 2]
spoiled, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"no SCE pin on {flop.group(0).split()[1]}")
open(target, "w").write(text[:flop.start()] + spoiled + text[flop.end():])
print(f"SCE of {flop.group(0).split()[1]} tied low")
