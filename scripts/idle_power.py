import argparse
import hashlib
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

SCOPE = "spa_tb/dut"
LEAST_ANNOTATED = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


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


def annotated_share(name, text):
    """Share of pins whose activity came from the dump, from the annotation report."""
    counts = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise CannotRun(f"unparsed line '{line}' in the annotation of {name}")
        counts[words[0]] = int(words[1])
    if "unannotated" not in counts or len(counts) < 2:
        raise CannotRun(f"the annotation report of {name} lacks the annotated or the unannotated count")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    return annotated / max(1, annotated + counts["unannotated"])


def check_parasitics(name, log_text):
    """A routed layout must leave no driver without parasitics."""
    if "parasitics: estimated from placement" in log_text:
        return "estimated from placement"
    missing = re.search(r"^Found (\d+) unannotated drivers\.$", log_text, re.MULTILINE)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", log_text, re.MULTILINE)
    if not missing or not partial:
        raise CannotRun(f"the power run of {name} reported no parasitic annotation")
    listed = re.search(r"^Found \d+ unannotated drivers\.\n((?: \S+\n)*)", log_text, re.MULTILINE)
    without = set(listed.group(1).split()) if listed else set()
    if len(without) != int(missing.group(1)):
        raise CannotRun(f"the power run of {name} lists {len(without)} of {missing.group(1)} drivers"
                        f" without parasitics")
    unloaded = set(re.findall(r"^unloaded driver: (\S+)$", log_text, re.MULTILINE))
    if without - unloaded or int(partial.group(1)) != 0:
        raise CannotRun(f"{len(without - unloaded)} loaded drivers have no parasitics"
                        f" ({' '.join(sorted(without - unloaded)[:3])}) and {partial.group(1)} have them"
                        f" in part in the power run of {name}")
    source = re.search(r"^parasitics: read from (\S+)", log_text, re.MULTILINE)
    text = f"read from {source.group(1)}" if source else "extracted here"
    if without:
        text += f", {len(without)} drivers without load or wire ({' '.join(sorted(without))})"
    return text


def power_groups(name, dump, start, end, step_ps, command, spef, work, timeout):
    """Power in watts over the window by group: logic, clock network, macros and total."""
    out = work / name
    environment = dict(os.environ, POWER_SCOPE=SCOPE, POWER_VCD=str(dump), POWER_FROM=str(start),
                       POWER_TO=str(end), POWER_OUT=str(out), POWER_SPEF=spef)
    log = work / f"{name}.power.log"
    run(shlex.split(command), log, timeout, environment)
    try:
        report = json.loads(pathlib.Path(f"{out}.json").read_text())
        annotation = pathlib.Path(f"{out}.annotation").read_text()
        totals = {group: report[group]["total"] for group in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"unreadable power report of {name}: {error}")
    parasitics = check_parasitics(name, log.read_text())
    share = annotated_share(name, annotation)
    if share < LEAST_ANNOTATED:
        raise CannotRun(f"the {name} dump gives the activity of only {100 * share:.1f} % of the pins")

    figures = {
        "logic": totals["Sequential"] + totals["Combinational"],
        "clock": totals["Clock"],
        "macros": totals["Macro"] + totals["Pad"],
        "total": totals["Total"],
    }
    figures["cells"] = figures["logic"] + figures["clock"]
    if abs(figures["cells"] + figures["macros"] - figures["total"]) > 1e-3 * max(figures["total"], 1e-9):
        raise CannotRun(f"the groups of {name} do not add up to its total")
    print(f"idle_power {name}: {(end - start) * step_ps / 1e6:.1f} us from {start * step_ps // 1000} ns,"
          f" {100 * share:.1f} % of pins annotated, parasitics {parasitics}")
    return figures


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "START_FIGURE", "END_FIGURE", "COMMAND"))
    parser.add_argument("--power", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--layout-def", default="")
    parser.add_argument("--corner", default="typical")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--max-cells-mw", type=float, default=None)
    parser.add_argument("--max-clock-mw", type=float, default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    names = [entry[0] for entry in options.run]
    if sorted(names) != ["full", "idle"]:
        print(f"FAIL idle_power: cannot run: wants the runs idle and full, got {names}")
        sys.exit(1)

    # The sign-off's extraction is taken only with the report of a sign-off
    # that judged this same layout, which records the hash of its DEF.
    if options.spef:
        try:
            report = pathlib.Path(options.signoff_report).read_text()
            layout = hashlib.sha256(pathlib.Path(options.layout_def).read_bytes()).hexdigest()
        except OSError as error:
            print(f"FAIL idle_power: cannot run: {error}")
            sys.exit(1)
        if f'"{layout}"' not in report:
            print(f"FAIL idle_power: cannot run: {options.signoff_report} judged another layout"
                  f" than {options.layout_def}")
            sys.exit(1)
        if not pathlib.Path(options.spef).is_file():
            print(f"FAIL idle_power: cannot run: no parasitics file {options.spef}")
            sys.exit(1)

    powers = {}
    try:
        for name, start_figure, end_figure, command in options.run:
            dump, start, end, step_ps = simulate(name, start_figure, end_figure, command, work, options.timeout)
            powers[name] = power_groups(name, dump, start, end, step_ps, options.power, options.spef,
                                        work, options.timeout)
            dump.unlink()
    except CannotRun as error:
        print(f"FAIL idle_power: cannot run: {error}")
        sys.exit(1)

    # FIGURES
    # Macro power comes from the macros' own Liberty at one corner, so it is
    # given as an estimate.
    print(f"idle_power: power in mW at the {options.corner} corner")
    print(f"idle_power: {'':30s} {'idle':>9s} {'full':>9s}")
    rows = [("standard cells, logic", "logic"), ("standard cells, clock network", "clock"),
            ("standard cells", "cells"), ("macros (estimate)", "macros"), ("total", "total")]
    for label, key in rows:
        print(f"idle_power: {label:30s} {milliwatts(powers['idle'][key]):>9s} {milliwatts(powers['full'][key]):>9s}")

    full = powers["full"]["cells"]
    if full <= 0:
        print("FAIL idle_power: cannot run: no full-load power")
        sys.exit(1)
    ratio = 100 * powers["idle"]["cells"] / full
    summary = (f"idle {milliwatts(powers['idle']['cells'])} mW is {ratio:.2f} % of full load {milliwatts(full)} mW"
               f" in standard cells at the {options.corner} corner (at most {options.limit_pct:g} %)")
    passed = ratio <= options.limit_pct

    # FULL-LOAD LIMITS
    clock = powers["full"]["clock"]
    for label, value, limit in (("standard cells", full, options.max_cells_mw),
                                ("clock network", clock, options.max_clock_mw)):
        if limit is not None:
            summary += f", {label} {milliwatts(value)} mW at full load (at most {limit:g} mW)"
            passed = passed and 1e3 * value <= limit
    print(f"{'PASS' if passed else 'FAIL'} idle_power: {summary}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
