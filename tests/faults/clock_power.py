import re
import sys

# CLOCK TREE OF WIDE BUFFERS
# Every buffer and inverter of the clock trees takes the largest size of its
# kind, as the trees of release 1.1 mostly had, so the clock network draws far
# more at full load while the function stays the same. The wider cells would
# short the routed wires, so the signal routing is left out and the check
# estimates the wires from the placement.
source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
section, count = re.subn(r"^(\s*- clkbuf\S* )sg13g2_(buf|inv)_\d+ ", r"\1sg13g2_\2_16 ", text[start:end], flags=re.MULTILINE)
if count < 100:
    sys.exit(f"only {count} clock tree cells in {source}")
text = text[:start] + section + text[end:]

nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
kept = []
for line in text[nets_start:nets_end].split("\n"):
    if re.match(r"\s*(\+ ROUTED|NEW) ", line):
        if line.rstrip().endswith(";"):
            kept[-1] += " ;"
        continue
    kept.append(line)
open(target, "w").write(text[:nets_start] + "\n".join(kept) + text[nets_end:])
print(f"{count} clock tree cells widened, signal routing left out")
