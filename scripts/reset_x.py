import argparse
import pathlib
import re
import shlex
import subprocess
import sys


def run_view(name, command, log, timeout):
    """Runs one view and returns its unknown count, or a reason why it can't be judged."""
    print(f"reset_x {name}: {command}")
    try:
        run = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"{name} still running after {timeout} s"
    except OSError as error:
        return None, f"{name}: {error}"
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        return None, f"{name} exited with {run.returncode}, see {log}"

    done = None
    listed = 0
    for line in run.stdout.splitlines():
        if not line.startswith("RESET_X "):
            continue
        unknown = re.fullmatch(r"RESET_X UNKNOWN (\w+) cycles (\d+) first (\d+)", line)
        finish = re.fullmatch(r"RESET_X DONE outputs (\d+) cycles (\d+) unknown (\d+)", line)
        if unknown:
            print(f"reset_x {name}: {unknown.group(1)} unknown in {unknown.group(2)} cycles,"
                  f" first in cycle {unknown.group(3)} after reset")
            listed += int(unknown.group(2))
        elif finish:
            done = [int(value) for value in finish.groups()]
        else:
            return None, f"{name}: unparsed line '{line}'"
    if done is None:
        return None, f"{name} printed no closing line"
    outputs, cycles, total = done
    if total != listed:
        return None, f"{name} counted {total} unknown samples but listed {listed}"
    print(f"reset_x {name}: {outputs} control outputs over {cycles} cycles, {total} unknown samples")
    return total, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "COMMAND"), required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    logs = pathlib.Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)
    figures = []
    problems = []
    misses = []
    for name, command in options.run:
        total, problem = run_view(name, command, logs / f"{name}.log", options.timeout)
        if problem:
            problems.append(problem)
        else:
            figures.append(f"{name} {total}")
            if total:
                misses.append(name)

    summary = "unknown control output samples after reset: " + ", ".join(figures or ["none judged"])
    if problems:
        print(f"FAIL reset_x: cannot run: {'; '.join(problems)} ({summary})")
        sys.exit(1)
    if misses:
        print(f"FAIL reset_x: {summary}, in {' and '.join(misses)}")
        sys.exit(1)
    print(f"PASS reset_x: {summary}")


if __name__ == "__main__":
    main()
