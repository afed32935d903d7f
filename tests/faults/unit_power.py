import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


# FULL-LOAD STANDARD-CELL POWER ONE PERCENT HIGHER
def higher(match):
    return f"{match.group(1)}{float(match.group(2)) * 1.01:.3f}"


spoiled = re.sub(r"^(idle_power: standard cells\s+[0-9.]+\s+)([0-9.]+)$", higher, text, count=1, flags=re.M)
if spoiled == text:
    sys.exit(f"unit_power: nothing changed in {source}")
open(target, "w").write(spoiled)
print(f"unit_power: spoiled copy of {source} in {target}")
