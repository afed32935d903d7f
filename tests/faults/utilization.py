import re
import sys

# SHORT CORE
# The upper third of the rows is dropped, so the core shrinks and its aspect
# moves off 1.3 : 1.
source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
rows = [(index, int(match.group(1))) for index, line in enumerate(lines)
        if (match := re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", line))]
if not rows:
    sys.exit(f"no ROW in {source}")
low = min(y for _, y in rows)
high = max(y for _, y in rows)
cut = low + 2 * (high - low) // 3
dropped = {index for index, y in rows if y > cut}
open(target, "w").writelines(line for index, line in enumerate(lines) if index not in dropped)
print(f"{len(dropped)} of {len(rows)} rows dropped")
