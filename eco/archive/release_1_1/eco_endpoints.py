import argparse
import json
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"eco_endpoints: {message}")


# LIBERTY
# The data and clear pins of each flip-flop, from its ff group.
def read_register_pins(paths):
    pins = {}
    for path in paths:
        cell = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(next_state|clear)\s*:\s*\"([^\"]+)\"", line)
            if match and cell:
                pins.setdefault(cell, {})[match.group(1)] = match.group(2)
    return pins


def register_masters(path, names):
    masters = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(2).lstrip("\\")
            if name in names:
                masters[name] = match.group(1)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the check of the old netlist against the new RTL")
    parser.add_argument("output")
    parser.add_argument("--netlist", required=True, help="the old netlist that the check read")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    report = json.loads(pathlib.Path(args.report).read_text())

    # VERDICT
    # Only a proved difference with every point decided gives a list. An
    # equivalent result means the patch changes no function, and no answer
    # leaves points that may differ unlisted.
    if report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        fail(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}), not a proved difference")
    diagnosis = report.get("diagnosis")
    if not diagnosis:
        fail("the report has no diagnosis")
    if diagnosis.get("undecided", 1) != 0 or diagnosis.get("open"):
        fail(f"{diagnosis.get('undecided')} points undecided, open: {diagnosis.get('open')}")
    failing = diagnosis.get("failing", [])
    if not failing or len(failing) != diagnosis.get("failing_found"):
        fail(f"{len(failing)} failing points listed of {diagnosis.get('failing_found')} found")

    # ENDPOINTS
    # A register's next state is judged at its data pin and its reset at its
    # clear pin. Any other kind of point (an output, a clock gate's enable, a
    # preset, a macro pin) would need a patch that this flow does not make.
    points = []
    for point in failing:
        name, _, kind = point["candidate"].rpartition(":")
        if kind not in ("data", "clear") or not name:
            fail(f"point {point['candidate']} is of a kind that the patch does not handle")
        points.append((kind, name))

    masters = register_masters(args.netlist, {name for _, name in points})
    pins = read_register_pins(args.lib)
    rows = []
    for kind, name in points:
        if name not in masters:
            fail(f"register {name} is not in {args.netlist}")
        function = pins.get(masters[name], {})
        if kind == "data":
            pin = function.get("next_state", "")
        else:
            match = re.fullmatch(r"!\s*(\w+)", function.get("clear", ""))
            pin = match.group(1) if match else ""
        if not re.fullmatch(r"\w+", pin):
            fail(f"{masters[name]} of {name} has no single {kind} pin")
        rows.append((kind, name, pin))

    lines = [f"{kind} {name} {pin}" for kind, name, pin in sorted(rows)]
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
