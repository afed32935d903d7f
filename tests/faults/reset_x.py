import re
import sys

# LOST RESET
# The flip-flop behind axi_bvalid (through buffers) gets RESET_B tied high, so
# it keeps its unknown start value after reset.
source, target, port = sys.argv[1], sys.argv[2], "axi_bvalid"
text = open(source).read()
cells = list(re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);", text, re.MULTILINE))

net = port
for _ in range(20):
    driver = next((cell for cell in cells
                   if re.search(r"\.(X|Y|Q)\(\s*" + re.escape(net) + r"\s*\)", cell.group(3))), None)
    if driver is None:
        sys.exit(f"no driver of {net} in {source}")
    if driver.group(1).startswith("sg13g2_sdf"):
        break
    if not re.match(r"sg13g2_buf_", driver.group(1)):
        sys.exit(f"{net} is driven by {driver.group(1)}, not a buffer or flip-flop")
    net = re.search(r"\.A\(\s*([^)\s]+)\s*\)", driver.group(3)).group(1)
else:
    sys.exit(f"no flip-flop found behind {port}")

spoiled, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", driver.group(0))
if count != 1:
    sys.exit(f"{driver.group(2)} has no RESET_B pin")
open(target, "w").write(text[:driver.start()] + spoiled + text[driver.end():])
print(f"RESET_B of {driver.group(2)} tied high")
