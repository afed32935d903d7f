import collections
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

import clock_tree
import idle_power

SCRIPTS = pathlib.Path(__file__).resolve().parent
COMMAND = os.environ.get("CLOCK_COMMAND", "")
TIMEOUT = 1800

# Per-cell sums must give the clock group of the same run.
LEAST_COVERED = 0.999
TOP_NETS = 20


class CannotRun(Exception):
    pass


def setting(name, required=True, is_file=False):
    value = os.environ.get(name, "")
    if required and not value:
        raise CannotRun(f"{name} is not set")
    if value and is_file and not pathlib.Path(value).is_file():
        raise CannotRun(f"{name} names no file: {value}")
    return value


def bench_window(sim_log, dump):
    """The workload's window in the dump's steps, from the figures the bench printed."""
    text = pathlib.Path(sim_log).read_text()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        raise CannotRun(f"{sim_log} does not end with BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.MULTILINE))
    if "load_from_ns" not in figures or "load_to_ns" not in figures:
        raise CannotRun(f"{sim_log} has no load_from_ns and load_to_ns")
    step_ps = idle_power.dump_step_ps(dump)
    start = int(figures["load_from_ns"]) * 1000 // step_ps
    end = int(figures["load_to_ns"]) * 1000 // step_ps
    if end <= start:
        raise CannotRun(f"the window of {sim_log} is empty")
    return start, end, step_ps


def run_power(work, environment):
    command = shlex.split(COMMAND) + [str(SCRIPTS / "clock_power.tcl")]
    log = work / "clock_power.log"
    print(f"clock_power: {' '.join(command)}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, env=environment)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the layout session still running after {TIMEOUT} s")
    except OSError as error:
        raise CannotRun(str(error))
    log.write_text(result.stdout + result.stderr)
    error = re.search(r"^CLOCK_POWER ERROR (.*)$", result.stdout, re.MULTILINE)
    if error:
        raise CannotRun(error.group(1))
    if result.returncode != 0:
        raise CannotRun(f"the layout session exited with {result.returncode}, see {log}")
    return result.stdout, log


# TREE RECORDS
CELL = re.compile(r"CLOCK_POWER CELL (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)")
NET = re.compile(r"CLOCK_POWER NET (\S+) (\S+) ([0-9.]+) ([0-9.]+) ([0-9.]+) (\d+)")
LOADS = re.compile(r"CLOCK_POWER LOADS (\S+) (\d+) (\d+)")


def read_tree(output, log):
    cells = {}
    nets = {}
    loads = {}
    done = False
    for line in output.splitlines():
        if not line.startswith("CLOCK_POWER "):
            continue
        cell = CELL.fullmatch(line)
        net = NET.fullmatch(line)
        load = LOADS.fullmatch(line)
        try:
            if cell:
                name, master, clock, level, gate, driver = cell.groups()[:6]
                internal, switching, leakage, total, rate_in, rate_out = map(float, cell.groups()[6:])
                cells[name] = dict(master=master, clock=clock, level=int(level), gate=gate, driver=driver,
                                   internal=internal, switching=switching, leakage=leakage, total=total,
                                   rate_in=rate_in, rate_out=rate_out, sinks=0, others=0)
            elif net:
                name, driver, length, wire, pins, fanout = net.groups()
                nets[driver] = dict(name=name, length=float(length), wire=float(wire), pins=float(pins),
                                    fanout=int(fanout))
            elif load:
                loads[load.group(1)] = (int(load.group(2)), int(load.group(3)))
            elif line == "CLOCK_POWER DONE":
                done = True
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"unparsed line '{line}' in {log}")
    if not done or not cells:
        raise CannotRun(f"no complete tree in {log}")
    if set(nets) != set(cells):
        raise CannotRun(f"{log} lists {len(cells)} clock cells and {len(nets)} of their nets")
    ports = {}
    for driver, (sinks, others) in loads.items():
        if driver in cells:
            cells[driver]["sinks"] = sinks
            cells[driver]["others"] = others
        else:
            ports[driver] = sinks
    return cells, nets, ports


def clock_group(work):
    try:
        report = json.loads((work / "groups.json").read_text())
        share = idle_power.annotated_share("the clock power run", (work / "annotation.txt").read_text())
        return report["Clock"], share
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"unreadable power report in {work}: {error}")
    except idle_power.CannotRun as error:
        raise CannotRun(str(error))


def own_check_figure(path):
    text = pathlib.Path(path).read_text()
    found = re.search(r"^idle_power: standard cells, clock network\s+([0-9.]+)\s+([0-9.]+)$", text, re.MULTILINE)
    if not found:
        raise CannotRun(f"{path} has no clock network line")
    return float(found.group(2))


# TABLES
def milliwatts(value):
    return f"{1e3 * value:.3f}"


def table(title, header, rows, lines):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines += ["", title, ""]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())


def sums(members, cells, nets):
    """Cell count, leaf cells, sinks, wire length, wire share of switching, and power of a group."""
    total = dict(cells=0, leaves=0, sinks=0, length=0.0, internal=0.0, switching=0.0, wire_switching=0.0,
                 leakage=0.0, total=0.0)
    for name in members:
        cell = cells[name]
        net = nets[name]
        total["cells"] += 1
        total["leaves"] += cell["sinks"] > 0
        total["sinks"] += cell["sinks"]
        total["length"] += net["length"]
        capacitance = net["wire"] + net["pins"]
        total["wire_switching"] += cell["switching"] * (net["wire"] / capacitance if capacitance else 0.0)
        for key in ("internal", "switching", "leakage", "total"):
            total[key] += cell[key]
    return total


def power_row(label, group, whole):
    wire_share = 100 * group["wire_switching"] / group["switching"] if group["switching"] else 0.0
    return [label, group["cells"], group["leaves"], group["sinks"], f"{group['length']:.0f}",
            milliwatts(group["internal"]), milliwatts(group["switching"]), f"{wire_share:.0f}",
            milliwatts(group["total"]), f"{100 * group['total'] / whole:.1f}"]


POWER_HEADER = ["cells", "leaf", "sinks", "wire um", "internal mW", "switching mW", "wire %", "total mW", "share %"]


def report(cells, nets, ports, group, share, slow, own, names):
    lines = [f"clock network power of {names['def']}",
             f"typical corner, activity of {names['vcd']} from {names['from']} to {names['to']} ns"
             f" ({100 * share:.1f} % of pins annotated), parasitics {names['parasitics']}"]
    everything = sums(cells, cells, nets)
    whole = everything["total"]

    # TOTALS
    lines += ["", "TOTALS", ""]
    lines.append(f"clock cells {everything['cells']}: internal {milliwatts(everything['internal'])} mW,"
                 f" switching {milliwatts(everything['switching'])} mW, leakage"
                 f" {milliwatts(everything['leakage'])} mW, total {milliwatts(whole)} mW")
    lines.append(f"clock group of the same run {milliwatts(group['total'])} mW"
                 f" ({100 * whole / group['total']:.2f} % covered by the tree walk)")
    if own is not None:
        gap = round(100 * (1e3 * group["total"] - own) / own, 2) + 0.0
        lines.append(f"own power check {own:.3f} mW, this run {milliwatts(group['total'])} mW,"
                     f" difference {gap:+.2f} %")
    leaves = sums([name for name in cells if cells[name]["sinks"]], cells, nets)
    lines.append(f"leaf cells {leaves['cells']} (those driving sinks): internal {milliwatts(leaves['internal'])} mW,"
                 f" switching {milliwatts(leaves['switching'])} mW, total {milliwatts(leaves['total'])} mW"
                 f" ({100 * leaves['total'] / whole:.1f} %)")
    lines.append(f"wire {100 * everything['wire_switching'] / everything['switching']:.0f} % of the switching power,"
                 f" which is split between wire and pins by their capacitance (wire %)")

    # STRUCTURE
    sinks_slow, trees_slow = slow
    rows = []
    for clock in sorted({cell["clock"] for cell in cells.values()}):
        members = [name for name, cell in cells.items() if cell["clock"] == clock]
        leaf_levels = [cells[name]["level"] for name in members if cells[name]["sinks"]]
        gates = sum(cells[name]["master"].startswith("sg13g2_slgcp") for name in members)
        registers = [sink for sink in sinks_slow if sink[0] == clock]
        counted = sum(sink[2] for sink in registers)
        latest = max((sink[3] for sink in registers), default=float("nan"))
        count, slew, pin = trees_slow.get(clock, (0, float("nan"), "-"))
        walked = sum(cells[name]["sinks"] for name in members) + ports.get(clock, 0)
        rows.append([clock, len(members), gates, len(leaf_levels), walked,
                     counted, f"{min(leaf_levels)}-{max(leaf_levels)}", f"{latest:.3f}", f"{slew:.3f}", pin])
    table("TREE (levels from the port; clock pins, insertion and slew at slow as the own clock tree check takes them;"
          " tree sinks also count the macros' BIST clock pins)",
          ["clock", "cells", "gates", "leaf cells", "tree sinks", "clock pins", "leaf levels", "insertion ns",
           "largest slew ns", "at pin"], rows, lines)

    # BY LEVEL
    rows = []
    for level in sorted({cell["level"] for cell in cells.values()}):
        members = [name for name, cell in cells.items() if cell["level"] == level]
        rows.append(power_row(str(level), sums(members, cells, nets), whole))
    table("BY LEVEL", ["level"] + POWER_HEADER, rows, lines)

    # BY CLOCK GATE
    # A gate's own rows stop at the gates below it. The enable share is the
    # rate of its output against that of its clock input.
    rows = []
    gates = sorted({cell["gate"] for cell in cells.values()})
    for gate in gates:
        members = [name for name, cell in cells.items() if cell["gate"] == gate]
        group_sums = sums(members, cells, nets)
        if gate == "none":
            label, parent, enable = "ungated", "-", "-"
        else:
            gate_cell = cells[gate]
            parent = cells[gate_cell["driver"]]["gate"] if gate_cell["driver"] in cells else "port"
            enable = f"{100 * gate_cell['rate_out'] / gate_cell['rate_in']:.1f}" if gate_cell["rate_in"] else "-"
            label = gate
        row = power_row(label, group_sums, whole)
        rows.append(row[:1] + [parent, enable] + row[1:])
    rows.sort(key=lambda row: -float(row[-2]))
    table("BY CLOCK GATE (subtree down to the next gate, the gate included)",
          ["gate", "above", "enabled %"] + POWER_HEADER, rows, lines)

    # BY CELL TYPE
    rows = []
    for master in sorted({cell["master"] for cell in cells.values()}):
        members = [name for name, cell in cells.items() if cell["master"] == master]
        rows.append(power_row(master, sums(members, cells, nets), whole))
    rows.sort(key=lambda row: -float(row[-2]))
    table("BY CELL TYPE", ["cell"] + POWER_HEADER, rows, lines)

    # LEAF CELLS BY SINKS
    rows = []
    leaves = collections.Counter((cells[name]["master"], cells[name]["sinks"]) for name in cells if cells[name]["sinks"])
    for (master, count), number in sorted(leaves.items()):
        rows.append([master, count, number])
    table("LEAF CELLS BY SINKS DRIVEN", ["cell", "sinks", "leaf cells"], rows, lines)

    # TOP NETS
    rows = []
    for name in sorted(cells, key=lambda key: -cells[key]["switching"])[:TOP_NETS]:
        cell = cells[name]
        net = nets[name]
        rows.append([net["name"], cell["master"], cell["level"], f"{net['length']:.0f}",
                     f"{1e3 * net['wire']:.1f}", f"{1e3 * net['pins']:.1f}", net["fanout"], cell["sinks"],
                     f"{1e6 * cell['switching']:.1f}", f"{1e6 * cell['total']:.1f}"])
    table(f"TOP {TOP_NETS} NETS BY SWITCHING POWER", ["net", "driver", "level", "wire um", "wire fF", "pin fF",
                                                       "fanout", "sinks", "switching uW", "driver total uW"],
          rows, lines)
    return lines


def main():
    try:
        layout = setting("CHECK_DEF", is_file=True)
        sdc = setting("CHECK_SDC", is_file=True)
        dump = setting("CLOCK_VCD", is_file=True)
        sim_log = setting("CLOCK_SIM_LOG", is_file=True)
        spef = setting("CLOCK_SPEF", required=False, is_file=True)
        check_log = setting("CLOCK_CHECK_LOG", required=False, is_file=True)
        typical = setting("CLOCK_TYPICAL_LIBS")
        slow_libs = setting("CLOCK_SLOW_LIBS")
        out = pathlib.Path(setting("CLOCK_OUT"))
        work = pathlib.Path(setting("CLOCK_WORK"))
        for library in (typical + " " + slow_libs).split():
            if not pathlib.Path(library).is_file():
                raise CannotRun(f"no Liberty file {library}")
        work.mkdir(parents=True, exist_ok=True)
        own = own_check_figure(check_log) if check_log else None

        # TYPICAL POWER
        start, end, step_ps = bench_window(sim_log, dump)
        environment = dict(os.environ, CHECK_LIBS=typical, CHECK_WORK=str(work), POWER_SCOPE="spa_tb/dut",
                           POWER_VCD=dump, POWER_FROM=str(start), POWER_TO=str(end), POWER_SPEF=spef)
        output, log = run_power(work, environment)
        cells, nets, ports = read_tree(output, log)
        group, share = clock_group(work)
        if share < idle_power.LEAST_ANNOTATED:
            raise CannotRun(f"the dump gives the activity of only {100 * share:.1f} % of the pins")
        walked = sum(cell["total"] for cell in cells.values())
        if abs(walked - group["total"]) > (1 - LEAST_COVERED) * group["total"]:
            raise CannotRun(f"the tree walk finds {milliwatts(walked)} mW of a clock group of"
                            f" {milliwatts(group['total'])} mW")

        # SLOW TREE
        # The own clock tree check's script and reading, at slow in functional mode.
        slow = clock_tree.session(f"{COMMAND} {SCRIPTS / 'clock_tree.tcl'}", "func", sdc, "slow", slow_libs,
                                  work, TIMEOUT)
    except (CannotRun, clock_tree.CannotRun, idle_power.CannotRun, OSError) as error:
        print(f"FAIL clock_power: cannot run: {error}")
        sys.exit(1)

    names = {"def": layout, "vcd": dump, "from": start * step_ps // 1000, "to": end * step_ps // 1000,
             "parasitics": f"read from {spef}" if spef else "extracted here"}
    lines = report(cells, nets, ports, group, share, slow, own, names)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    print(f"clock_power: wrote {out}")


if __name__ == "__main__":
    main()
