import re
import sys

source, target, item = sys.argv[1:4]
text = open(source).read()


def pin_block(name):
    match = re.search(rf'\n    pin\("{re.escape(name)}"\)\s*\{{.*?\n    \}}', text, re.S)
    if not match:
        sys.exit(f"no pin {name} in {source}")
    return match.group(0)


def more_setup(name, nanoseconds):
    def later(match):
        return re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + nanoseconds:g}",
                      match.group(0))
    pin = pin_block(name)
    groups = re.split(r"(?=\n\s*timing\(\)\s*\{)", pin)
    spoiled_groups = [re.sub(r"values\(.*?\);", later, group, flags=re.S) if "setup_rising" in group else group
                      for group in groups]
    return text.replace(pin, "".join(spoiled_groups))


if item == "liberty_budgets":
    # SAMPLE VALID NEEDS 5 NS MORE SETUP
    spoiled = more_setup("smp_valid", 5.0)

elif item == "liberty_shift_budgets":
    # SCAN INPUT 4 NEEDS 30 NS MORE SETUP IN THE SHIFT VIEW
    spoiled = more_setup("scan_in[4]", 30.0)

elif item == "liberty_insertion":
    # THE LATEST CLOCK TREE PATH OF CLK DROPPED
    pin = pin_block("clk")
    group = re.search(r"\n\s*timing\(\)\s*\{\s*timing_sense : \w+;\s*timing_type : max_clock_tree_path;.*?\n      \}",
                      pin, re.S)
    spoiled = text.replace(pin, pin.replace(group.group(0), "")) if group else text

else:
    sys.exit(f"no fault for {item}")

if spoiled == text:
    sys.exit(f"{item}: nothing changed in {source}")
open(target, "w").write(spoiled)
print(f"{item}: spoiled copy of {source} in {target}")
