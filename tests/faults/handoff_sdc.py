import re
import sys

source, target, item = sys.argv[1:4]
text = open(source).read()

if item == "sdc_standalone":
    # ONE INPUT DELAY AS AN EXPRESSION
    # The value stays the same, so only the form is wrong.
    delay = re.search(r"^set_input_delay ([0-9.]+) (.*-max .*)$", text, re.M)
    spoiled = text.replace(delay.group(0), f"set_input_delay [expr {{{delay.group(1)}}}] {delay.group(2)}", 1)

elif item == "sdc_slack":
    # UNCERTAINTY 30 PS WIDER ON EVERY CLOCK
    def wider(match):
        return f"{match.group(1)}{float(match.group(2)) + 0.030:.4f}"
    spoiled = re.sub(r"^(set_clock_uncertainty -(?:setup|hold) )([0-9.]+)", wider, text, flags=re.M)

else:
    sys.exit(f"no fault for {item}")

if spoiled == text:
    sys.exit(f"{item}: nothing changed in {source}")
open(target, "w").write(spoiled)
print(f"{item}: spoiled copy of {source} in {target}")
