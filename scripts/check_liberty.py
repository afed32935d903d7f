import argparse
import bisect
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE]-?\d+)?"


class CannotRun(Exception):
    pass


def session(command, environment, log, timeout):
    """Runs one timing session and gives its TIMING lines split into words."""
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, **environment))
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{log.stem} still running after {timeout} s")
    except OSError as error:
        raise CannotRun(str(error))
    log.write_text(result.stdout + result.stderr)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("TIMING ")]
    if result.returncode != 0 or ["DONE"] not in lines:
        raise CannotRun(f"{log.stem} exited with {result.returncode} and no complete report, see {log}")
    return lines


def sdc_lines(path):
    """Gives the SDC's commands with continuations joined."""
    text = re.sub(r"\\\n\s*", " ", pathlib.Path(path).read_text())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def port_budgets(lines):
    """Gives {port: (direction, clock, delay)} from the -max port delays of a written SDC."""
    budgets = {}
    for line in lines:
        match = re.match(rf"set_(input|output)_delay ({NUMBER}) -clock \[get_clocks \{{(\S+)\}}\] (.*)$", line)
        if not match or "-max" not in match.group(4).split():
            continue
        port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", match.group(4))
        if not port:
            raise CannotRun(f"unparsed port delay '{line[:100]}'")
        budgets[port.group(1)] = (match.group(1), match.group(3), float(match.group(2)))
    if not budgets:
        raise CannotRun("the SDC sets no -max port delay")
    return budgets


def wrapper(netlist, top, path):
    """Writes a top that holds the block as one instance of its model, with the netlist's ports."""
    text = pathlib.Path(netlist).read_text()
    header = re.search(rf"module {re.escape(top)}\s*\((.*?)\);(.*?)\n\s*(?:wire|{re.escape(top)}|sg13g2|RM_|endmodule)",
                       text, re.S)
    if not header:
        raise CannotRun(f"no module {top} in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = [line.strip() for line in header.group(2).splitlines() if line.strip()]
    if not ports or any(not re.match(r"(input|output|inout)\b.*;$", line) for line in declarations):
        raise CannotRun(f"unparsed port declarations of {top} in {netlist}")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    path.write_text(f"module {top}_model_top ({', '.join(ports)});\n" + "\n".join(declarations) +
                    f"\n  {top} u_model (\n    {connections});\nendmodule\n")
    return f"{top}_model_top"


def clock_tree_paths(liberty, clock):
    """Gives {min, max: (transitions, delays)} of the clock_tree_path arcs at a clock pin of the model."""
    text = pathlib.Path(liberty).read_text()
    templates = {name: [float(value) for value in values.split(",")] for name, values in
                 re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"\)", text)}
    pin = re.search(rf'\n\s*pin\("{re.escape(clock)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not pin:
        return {}
    found = {}
    for group in re.split(r"\n\s*timing\(\)\s*\{", pin.group(1))[1:]:
        kind = re.search(r"timing_type : (min|max)_clock_tree_path;", group)
        table = re.search(r"cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)", group)
        if kind and table and table.group(1) in templates:
            found[kind.group(1)] = (templates[table.group(1)], [float(value) for value in table.group(2).split(",")])
    return found


def interpolate(table, slew):
    transitions, delays = table
    if len(transitions) != len(delays):
        raise CannotRun("clock tree table and its template differ in length")
    index = min(max(bisect.bisect_left(transitions, slew), 1), len(transitions) - 1)
    low, high = transitions[index - 1], transitions[index]
    share = (slew - low) / (high - low)
    return delays[index - 1] + share * (delays[index] - delays[index - 1])


def interface_of(port):
    return re.sub(r"\[\d+\]$", "", port).split("_")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "SIGNOFF_CORNER", "MODEL", "LIBERTY", "SPEF"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--insertion-tolerance-ns", type=float, default=0.010)
    parser.add_argument("--command", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--key", default="handoff_liberty")
    options = parser.parse_args()

    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    budget_misses = []
    insertion_faults = []
    try:
        lines = sdc_lines(options.sdc)
        budgets = port_budgets(lines)
        clocks = re.findall(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", "\n".join(lines))
        if not clocks:
            raise CannotRun(f"no clock in {options.sdc}")
        kept = [line for line in lines if line.split()[0] in ("create_clock", "set_clock_uncertainty",
                                                                 "set_driving_cell", "set_load", "set_case_analysis")]
        top = wrapper(options.netlist, options.top, work / "model_top.v")
        try:
            figures = json.loads(pathlib.Path(options.signoff_report).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"no sign-off figures in {options.signoff_report}: {error}")

        for name, signoff_corner, model, libraries, spef in options.corner:
            # CLOCK INSERTION
            # The model gives the tree from its clock pin without the derates. It is read at the
            # slew that the port driver gives and held to the earliest and latest register clock of
            # the routed netlist, timed without derates and counted from the pins behind the port.
            flat = session(options.command, {"CHECK_LIBS": libraries, "CHECK_NETLIST": options.netlist,
                                             "CHECK_TOP": options.top, "CHECK_SPEF": spef, "CHECK_SDC": options.sdc},
                           work / f"{name}_netlist.log", options.timeout)
            arrivals = {words[1]: [float(value) for value in words[2:8]] for words in flat if words[0] == "ARRIVAL"}
            for clock, port in clocks:
                if clock not in arrivals:
                    raise CannotRun(f"{name}: no register arrival of {clock}, see {work / f'{name}_netlist.log'}")
                derated_early, derated_late, earliest, latest, at_port, slew = arrivals[clock]
                earliest -= at_port
                latest -= at_port
                tables = clock_tree_paths(model, port)
                if set(tables) != {"min", "max"}:
                    missing = " and ".join(sorted({"min", "max"} - set(tables)))
                    insertion_faults.append(f"{name} {port} states no {missing} insertion")
                    print(f"{options.key} {name} {port}: no {missing} clock tree path in the model")
                    continue
                shortest, longest = interpolate(tables["min"], slew), interpolate(tables["max"], slew)
                print(f"{options.key} {name} {port}: insertion {shortest:.3f} to {longest:.3f} ns in the model,"
                      f" {earliest:.3f} to {latest:.3f} ns in the netlist without derates"
                      f" ({derated_early - at_port:.3f} to {derated_late - at_port:.3f} ns with them)")
                for side, stated, measured in (("min", shortest, earliest), ("max", longest, latest)):
                    if abs(stated - measured) > options.insertion_tolerance_ns:
                        insertion_faults.append(f"{name} {port} {side} {stated:.3f} against {measured:.3f} ns")

            # PORT BUDGETS
            # The clocks are propagated as at the parent, so the arcs count from the model's clock
            # pin. Each budget counts from the mean register clock arrival that the sign-off
            # measured at this corner.
            constraints = kept + ["set_propagated_clock [all_clocks]"]
            for port, (direction, clock, delay) in sorted(budgets.items()):
                key = f"clock_arrival_{clock}_{options.mode}_{signoff_corner}_ns"
                if key not in figures:
                    raise CannotRun(f"no {key} in {options.signoff_report}")
                value = delay + figures[key] if direction == "input" else delay - figures[key]
                constraints.append(f"set_{direction}_delay {value:.4f} -clock [get_clocks {{{clock}}}] -max"
                                   f" [get_ports {{{port}}}]")
            used = [f"{clock} {figures[f'clock_arrival_{clock}_{options.mode}_{signoff_corner}_ns']:.3f} ns"
                    for clock in sorted({clock for direction, clock, delay in budgets.values()})]
            print(f"{options.key} {name}: budgets count from the sign-off's {options.mode} clock arrivals"
                  f" at {signoff_corner}, {', '.join(used)}")
            sdc = work / f"{name}_model.sdc"
            sdc.write_text("\n".join(constraints) + "\n")
            result = session(options.command, {"CHECK_LIBS": f"{libraries} {model}", "CHECK_NETLIST": str(work / "model_top.v"),
                                               "CHECK_TOP": top, "CHECK_SPEF": "", "CHECK_SDC": str(sdc), "CHECK_PORTS": "1"},
                             work / f"{name}_model.log", options.timeout)
            slacks = {words[1]: words[2] for words in result if words[0] == "PORT"}
            groups = {}
            for port, (direction, clock, delay) in budgets.items():
                if port not in slacks:
                    raise CannotRun(f"{name}: port {port} missing from {work / f'{name}_model.log'}")
                group = groups.setdefault((interface_of(port), direction),
                                          {"delay": delay, "worst": None, "port": "", "timed": 0, "open": 0})
                if slacks[port] == "none":
                    group["open"] += 1
                    continue
                slack = float(slacks[port])
                group["timed"] += 1
                if group["worst"] is None or slack < group["worst"]:
                    group["worst"], group["port"] = slack, port
            for (interface, direction), group in sorted(groups.items()):
                arc = "setup" if direction == "input" else "clock-to-output"
                if group["timed"] == 0:
                    budget_misses.append(f"{name} {interface} {direction}s have no {arc} arc")
                    print(f"{options.key} {name} {interface} {direction}s: budget {group['delay']:g} ns, no {arc} arc")
                    continue
                print(f"{options.key} {name} {interface} {direction}s: budget {group['delay']:g} ns,"
                      f" worst {arc} slack {group['worst']:.3f} ns at {group['port']}"
                      f" ({group['timed']} timed, {group['open']} without an arc)")
                if group["worst"] < 0:
                    budget_misses.append(f"{name} {group['port']} {group['worst']:.3f} ns")
    except CannotRun as error:
        print(f"FAIL {options.key}: cannot run: {error}")
        sys.exit(1)

    # The functional items keep their names, and those of another mode carry it.
    items = "liberty" if options.mode == "func" else f"liberty_{options.mode}"
    print(f"{'FAIL' if budget_misses else 'PASS'} {items}_budgets: {len(budget_misses)} misses {budget_misses[:4]}")
    print(f"{'FAIL' if insertion_faults else 'PASS'} {items}_insertion: within"
          f" {1000 * options.insertion_tolerance_ns:g} ps, {len(insertion_faults)} faults {insertion_faults[:4]}")
    failed = [item for item, faults in ((f"{items}_budgets", budget_misses), (f"{items}_insertion", insertion_faults))
              if faults]
    if failed:
        print(f"FAIL {options.key}: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS {options.key}: every corner's {options.mode} model meets the port budgets and states the clock insertion")


if __name__ == "__main__":
    main()
