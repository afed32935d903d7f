import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

SCOPE = "spa_tb/dut"
LEAST_ANNOTATED = 0.95


class CannotRun(Exception):
    pass


def run(command, log, timeout, environment=None):
    print("idle_power:", " ".join(shlex.quote(word) for word in command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                env=environment)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} still running after {timeout} s")
    except OSError as error:
        raise CannotRun(str(error))
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def simulate(name, start_figure, end_figure, command, work, timeout):
    """Runs the bench on the netlist with a dump, and gives the dump and its window in its steps."""
    dump = work / f"{name}.vcd"
    output = run(shlex.split(command) + [f"+dump={dump}"], work / f"{name}.sim.log", timeout)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        raise CannotRun(f"the {name} run did not pass on the netlist, see {work / (name + '.sim.log')}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.MULTILINE))
    if start_figure not in figures or end_figure not in figures:
        raise CannotRun(f"the {name} run printed no {start_figure} and {end_figure}")
    step_ps = dump_step_ps(dump)
    start = int(figures[start_figure]) * 1000 // step_ps
    end = int(figures[end_figure]) * 1000 // step_ps
    if end <= start:
        raise CannotRun(f"the {name} window is empty")
    return dump, start, end, step_ps


def dump_step_ps(dump):
    """The time step of a dump in picoseconds, from its header."""
    units = {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1000000}
    try:
        with open(dump, errors="replace") as handle:
            header = handle.read(4096)
    except OSError as error:
        raise CannotRun(str(error))
    found = re.search(r"\$timescale\s+(1|10|100)\s*(fs|ps|ns|us)\s+\$end", header)
    if not found or int(found.group(1)) * units[found.group(2)] < 1:
        raise CannotRun(f"no time step of whole picoseconds in the header of {dump}")
    return int(int(found.group(1)) * units[found.group(2)])


def cell_power(name, dump, start, end, step_ps, command, work, timeout):
    """Standard-cell power in watts over the window: every group but macros and pads."""
    out = work / name
    environment = dict(os.environ, POWER_SCOPE=SCOPE, POWER_VCD=str(dump), POWER_FROM=str(start),
                       POWER_TO=str(end), POWER_OUT=str(out))
    run(shlex.split(command), work / f"{name}.power.log", timeout, environment)
    try:
        groups = json.loads(pathlib.Path(f"{out}.json").read_text())
        annotation = pathlib.Path(f"{out}.annotation").read_text()
        total = groups["Total"]["total"]
        excluded = groups["Macro"]["total"] + groups["Pad"]["total"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"unreadable power report of {name}: {error}")
    counts = {}
    for line in annotation.splitlines():
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise CannotRun(f"unparsed line '{line}' in the annotation of {name}")
        counts[words[0]] = int(words[1])
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    share = annotated / max(1, annotated + counts.get("unannotated", 0))
    if share < LEAST_ANNOTATED:
        raise CannotRun(f"the {name} dump gives the activity of only {100 * share:.1f} % of the pins")
    cells = total - excluded
    print(f"idle_power {name}: {1e3 * cells:.3f} mW of standard cells ({1e3 * total:.3f} mW in all,"
          f" macros and pads {1e3 * excluded:.3f} mW), {(end - start) * step_ps / 1e6:.1f} us,"
          f" {100 * share:.1f} % of pins annotated")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "START_FIGURE", "END_FIGURE", "COMMAND"))
    parser.add_argument("--power", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", default="typical")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    names = [entry[0] for entry in options.run]
    if sorted(names) != ["full", "idle"]:
        print(f"FAIL idle_power: cannot run: wants the runs idle and full, got {names}")
        sys.exit(1)

    powers = {}
    try:
        for name, start_figure, end_figure, command in options.run:
            dump, start, end, step_ps = simulate(name, start_figure, end_figure, command, work, options.timeout)
            powers[name] = cell_power(name, dump, start, end, step_ps, options.power, work, options.timeout)
            dump.unlink()
    except CannotRun as error:
        print(f"FAIL idle_power: cannot run: {error}")
        sys.exit(1)

    if powers["full"] <= 0:
        print("FAIL idle_power: cannot run: no full-load power")
        sys.exit(1)
    ratio = 100 * powers["idle"] / powers["full"]
    summary = (f"idle {1e3 * powers['idle']:.3f} mW is {ratio:.2f} % of full load"
               f" {1e3 * powers['full']:.3f} mW at the {options.corner} corner (at most {options.limit_pct:g} %)")
    passed = ratio <= options.limit_pct
    print(f"{'PASS' if passed else 'FAIL'} idle_power: {summary}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
