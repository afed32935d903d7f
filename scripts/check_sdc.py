import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_load",
    "set_case_analysis", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
    "set_units", "set_operating_conditions", "set_logic_zero", "set_logic_one", "set_ideal_network",
    "set_min_pulse_width", "set_max_time_borrow", "set_data_check", "set_fanout_load", "group_path",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
NUMBER = r"-?(\d+\.?\d*|\.\d+)([eE]-?\d+)?"


class CannotRun(Exception):
    pass


def commands(path):
    """Gives (line number, command) with continuations and bracketed lines joined."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    text = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not text:
            start = number
        text += line + "\n"
        if text.endswith("\\\n") or text.count("[") > text.count("]") or text.count("{") > text.count("}"):
            continue
        command = text.strip()
        text = ""
        if command and not command.startswith("#"):
            yield start, command
    if text.strip():
        raise CannotRun(f"{path} ends inside a command")


def standalone_faults(path):
    """Lists what keeps the SDC from being read alone: other commands, variables, paths, delays that are no numbers."""
    faults = []
    delays = 0
    for number, command in commands(path):
        where = f"{pathlib.Path(path).name}:{number}"
        name = command.split()[0]
        if name not in COMMANDS:
            faults.append(f"{where} runs {name}")
        # Text in braces is a name and is not substituted.
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if "$" in bare:
            faults.append(f"{where} reads a variable")
        for called in re.findall(r"\[\s*([^\s\]]+)", bare):
            if called not in QUERIES:
                faults.append(f"{where} calls {called}")
        if re.search(r"(^|[\s{\"])(/|~|\.\.?/)", command):
            faults.append(f"{where} names a path")
        if name in ("set_input_delay", "set_output_delay"):
            delays += 1
            words = bare.split()
            if len(words) < 2 or not re.fullmatch(NUMBER, words[1]):
                faults.append(f"{where} delay '{words[1] if len(words) > 1 else ''}' is no number")
    if delays == 0:
        faults.append(f"{pathlib.Path(path).name} sets no port delay")
    return faults, delays


def timing(command, environment, work, name, timeout):
    """Runs one fresh timing session and gives its worst setup and hold slack in ns."""
    log = work / f"{name}.log"
    print(f"handoff_sdc {name}: {command}")
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, **environment))
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} still running after {timeout} s")
    except OSError as error:
        raise CannotRun(str(error))
    log.write_text(result.stdout + result.stderr)
    slack = re.search(rf"^TIMING SLACK ({NUMBER}) ({NUMBER})$", result.stdout, re.M)
    if result.returncode != 0 or not slack or "TIMING DONE" not in result.stdout:
        raise CannotRun(f"{name} exited with {result.returncode} and no slack, see {log}")
    return float(slack.group(1)), float(slack.group(4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "SIGNOFF_CORNER", "LIBERTY", "SPEF"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--tolerance-ns", type=float, default=0.010)
    parser.add_argument("--command", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--key", default="handoff_sdc")
    options = parser.parse_args()

    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = []
    try:
        # STANDS ALONE
        for mode, path in options.sdc:
            faults, delays = standalone_faults(path)
            state = "FAIL" if faults else "PASS"
            print(f"{state} sdc_standalone: {mode} {path}, {delays} port delays, {len(faults)} faults {faults[:4]}")
            if faults:
                failed.append("sdc_standalone")

        # SLACK AGAINST THE SIGN-OFF
        # The written SDC resolves the port budgets against the register nearest the mean clock
        # arrival at the slow corner, where the sign-off picks one at each corner. Setup is judged
        # there, and hold at every corner.
        mode, sdc = options.sdc[0]
        try:
            figures = json.loads(pathlib.Path(options.signoff_report).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"no sign-off figures in {options.signoff_report}: {error}")
        misses = []
        for index, (name, signoff_corner, libraries, spef) in enumerate(options.corner):
            environment = {"CHECK_LIBS": libraries, "CHECK_NETLIST": options.netlist, "CHECK_TOP": options.top,
                           "CHECK_SPEF": spef, "CHECK_SDC": sdc}
            setup, hold = timing(options.command, environment, work, f"{mode}_{name}", options.timeout)
            for side, value in (("setup", setup), ("hold", hold)):
                key = f"{side}_slack_{mode}_{signoff_corner}_ns"
                if key not in figures:
                    raise CannotRun(f"no {key} in {options.signoff_report}")
                judged = side == "hold" or index == 0
                difference = value - figures[key]
                print(f"handoff_sdc {mode} {name} {side}: {value:.4f} ns, sign-off {figures[key]:.4f} ns,"
                      f" {1000 * difference:+.1f} ps{'' if judged else ' (not judged)'}")
                if judged and abs(difference) > options.tolerance_ns:
                    misses.append(f"{name} {side} {1000 * difference:+.1f} ps")
        state = "FAIL" if misses else "PASS"
        print(f"{state} sdc_slack: {mode} worst slack within {1000 * options.tolerance_ns:g} ps of the sign-off,"
              f" {len(misses)} misses {misses}")
        if misses:
            failed.append("sdc_slack")
    except CannotRun as error:
        print(f"FAIL {options.key}: cannot run: {error}")
        sys.exit(1)

    if failed:
        print(f"FAIL {options.key}: {', '.join(sorted(set(failed)))}")
        sys.exit(1)
    print(f"PASS {options.key}: every SDC stands alone, and {options.sdc[0][0]} times as the sign-off did")


if __name__ == "__main__":
    main()
