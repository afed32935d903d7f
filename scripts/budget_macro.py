import argparse
import bisect
import re
import sys

OCV_LATE = 1.05
CLASSES = ("wm_read", "acc_read")


def fail(message):
    print(f"budget_macro: {message}", file=sys.stderr)
    sys.exit(2)


# LIBERTY
# The clock-to-DOUT table of one output bus, rise or fall, as written by the
# macro's Liberty view: index_1 the clock pin's slew, index_2 the load.
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def read_table(path, bus, clock, edge):
    with open(path) as view:
        text = view.read()
    start = text.find(f"bus({bus})")
    if start < 0:
        fail(f"{path}: no bus({bus})")
    block = text[start:text.find("\nbus(", start + 1) if text.find("\nbus(", start + 1) > 0 else len(text)]
    timing = re.search(r'related_pin\s*:\s*"' + clock + r'"\s*;\s*timing_type\s*:\s*rising_edge\s*;(.*?)'
                       r'(?=\n\s*timing\(\)|\Z)', block, re.S)
    if not timing:
        fail(f"{path}: no rising_edge arc from {clock} to {bus}")
    table = re.search(r"cell_" + edge + r"\([^)]*\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*index_2\(\"([^\"]+)\"\);"
                      r"\s*values\s*\((.*?)\);", timing.group(1), re.S)
    if not table:
        fail(f"{path}: no cell_{edge} table from {clock} to {bus}")
    slews, loads, values = numbers(table.group(1)), numbers(table.group(2)), numbers(table.group(3))
    if len(values) != len(slews) * len(loads):
        fail(f"{path}: cell_{edge} of {bus} holds {len(values)} values for {len(slews)} x {len(loads)}")
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, rows


# Linear between the two nearest points of an axis, and beyond its ends, as the timer reads a table.
def bracket(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])


def lookup(table, slew, load):
    slews, loads, rows = table
    low_row, high_row, row_part = bracket(slews, slew)
    low_column, high_column, column_part = bracket(loads, load)

    def along(row):
        return rows[row][low_column] + column_part * (rows[row][high_column] - rows[row][low_column])

    return along(low_row) + row_part * (along(high_row) - along(low_row))


# PATH REPORT
# The worst path of each macro read class, as budget_paths.tcl reports it. A point carries fanout, load,
# slew and delay where the timer knows them, and always its time. With ideal clocks the capture
# register's clock point follows the uncertainty and pessimism steps, so they are taken out of it.
POINT = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|"
                  r"library setup time)$")
EDGE = re.compile(r"^[\s\d.-]*\s(-?\d+\.\d+)\s+clock clk \(rise edge\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def read_paths(path):
    blocks = {}
    arcs = {}
    lines = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"^(CLASS|DCALC) (\S+)", line)
            if heading:
                lines = blocks if heading.group(1) == "CLASS" else arcs
                lines[heading.group(2)] = []
                lines = lines[heading.group(2)]
            elif lines is not None:
                lines.append(line.rstrip("\n"))
    return blocks, arcs


# The macro's clock-to-DOUT arc as the timer computed it for the DOUT edge of the path: the clock
# slew and the load at which it read the table, the effective load where the net has parasitics.
def read_arc(lines, name, edge):
    heading = re.compile(r"^\S+ \^ -> \S+ ([\^v])$")
    found = {}
    current = None
    for line in lines:
        match = heading.match(line)
        if match:
            current = match.group(1)
            found[current] = {}
            continue
        for key, pattern in (("slew", r"input_net_transition = (\d+\.\d+)"),
                             ("load", r"total_output_net_capacitance = (\d+\.\d+)"),
                             ("delay", r"^Delay = (\d+\.\d+)")):
            match = re.search(pattern, line)
            if current and match and key not in found[current]:
                found[current][key] = float(match.group(1))
    arc = found.get(edge, {})
    if sorted(arc) != ["delay", "load", "slew"]:
        fail(f"class {name}: no clock-to-DOUT arc with slew, load and delay for the {edge} edge")
    return arc


def read_point(match):
    values = [float(value) for value in match.group(1).split()]
    names = ("time", "delay", "slew", "cap")
    point = {name: value for name, value in zip(names, reversed(values))}
    point.update(edge=match.group(2), pin=match.group(3), cell=match.group(4))
    return point


def read_path(lines, name):
    launch = []
    capture = None
    period = None
    adjust = 0.0
    steps = {}
    slack = None
    for line in lines:
        edge = EDGE.match(line)
        point = POINT.match(line)
        step = STEP.match(line)
        found = SLACK.match(line)
        if edge:
            period = float(edge.group(1))
        elif step:
            steps[step.group(3)] = float(step.group(1))
            if step.group(3) != "library setup time":
                adjust += float(step.group(1))
        elif point and not period:
            launch.append(read_point(point))
        elif point and point.group(3).endswith("/CLK") and not point.group(4).startswith("RM_"):
            capture = read_point(point)["time"] - period - adjust
        elif found:
            slack = float(found.group(1))
    macro_clock = [point for point in launch if point["cell"].startswith("RM_") and point["pin"].endswith("_CLK")]
    dout = [point for point in launch if re.search(r"/[AB]_DOUT\[\d+\]$", point["pin"])]
    data = [point for point in launch if point["pin"].endswith("/D")]
    found = (len(macro_clock), len(dout), len(data), capture is not None, period is not None, slack is not None,
             len(steps))
    if found != (1, 1, 1, True, True, True, 3) or "cap" not in dout[0] or "slew" not in macro_clock[0]:
        fail(f"class {name}: the path report lacks a point (macro clock, DOUT, D, capture clock, period, slack, "
             f"steps: {found})")
    return macro_clock[0], dout[0], data[0], capture, period, steps, slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="paths.rpt of one timing run")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="slow_1p08V_125C")
    arguments = parser.parse_args()

    blocks, arcs = read_paths(arguments.paths)
    print(f"{'':40} {'working bank':>22} {'accumulator bank':>22}")
    columns = []
    for name in CLASSES:
        if name not in blocks:
            fail(f"{arguments.paths}: no path of class {name}")
        macro_clock, dout, data, capture, period, steps, slack = read_path(blocks[name], name)
        if name not in arcs:
            fail(f"{arguments.paths}: no clock-to-DOUT arc of class {name}")
        arc = read_arc(arcs[name], name, dout["edge"])
        bus = dout["pin"].split("/")[-1].split("[")[0]
        clock = bus.split("_")[0] + "_CLK"
        library = f"{arguments.lib_dir}/{dout['cell']}_{arguments.corner}.lib"
        table = read_table(library, bus, clock, "rise" if dout["edge"] == "^" else "fall")
        nominal = lookup(table, arc["slew"], arc["load"])

        # The timer's delay must be the table's value with the late derate, or the budget reads another arc.
        if abs(nominal * OCV_LATE - dout["delay"]) > 0.003:
            fail(f"class {name}: {library} gives {nominal:.4f} ns, x {OCV_LATE} = {nominal * OCV_LATE:.4f} ns, "
                 f"the timer {dout['delay']:.3f} ns")
        capture_arrival = capture
        rows = {
            "cell": dout["cell"],
            "pin": dout["pin"],
            "slew": arc["slew"],
            "load": arc["load"],
            "nominal": nominal,
            "derate": dout["delay"] - nominal,
            "wire": data["time"] - dout["time"],
            "setup": -steps["library setup time"],
            "uncertainty": -steps["clock uncertainty"],
            "clock": macro_clock["time"] - capture_arrival - steps["clock reconvergence pessimism"],
        }
        rows["total"] = sum(rows[key] for key in ("nominal", "derate", "wire", "setup", "uncertainty", "clock"))
        rows["period"] = period
        rows["slack"] = period - rows["total"]
        if abs(rows["slack"] - slack) > 0.003:
            fail(f"class {name}: the budget leaves {rows['slack']:.3f} ns, the timer {slack:.3f} ns")
        columns.append(rows)

    # Rounded to the report's digits, so that no -0.000 is printed.
    def line(label, key):
        print(f"{label:40} " + " ".join(f"{round(rows[key], 3) + 0.0:22.3f}" for rows in columns))

    print(f"{'macro':40} " + " ".join(f"{rows['cell'].replace('RM_IHPSG13_', ''):>22}" for rows in columns))
    line("clock pin slew (ns)", "slew")
    line("DOUT load, effective (pF)", "load")
    line("clock to DOUT, Liberty (ns)", "nominal")
    line("late derate, 5% (ns)", "derate")
    line("DOUT to capture D, wire (ns)", "wire")
    line("capture flop setup (ns)", "setup")
    line("setup uncertainty (ns)", "uncertainty")
    line("macro clock minus capture clock (ns)", "clock")
    line("total (ns)", "total")
    line("period (ns)", "period")
    line("slack (ns)", "slack")
    for rows in columns:
        print(f"worst: {rows['pin']}")


if __name__ == "__main__":
    main()
