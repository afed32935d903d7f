import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys


class CannotRun(Exception):
    pass


def sdc_commands(path):
    """Gives the SDC's commands one a line, with comments dropped and continuations joined."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.split(";#")[0].strip()
        if line and not line.startswith("#"):
            yield line


def clock_path_limits(path):
    """Gives (limit in ns, clock names or None for all) for each set_max_transition -clock_path."""
    limits = []
    for line in sdc_commands(path):
        words = line.split()
        if words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(r"[0-9]*\.?[0-9]+(e-?[0-9]+)?", word)]
        objects = re.search(r"\[\s*get_clocks\s+\{?([^\]\}]*)\}?\s*\]", line)
        if not values or not (objects or "all_clocks" in line):
            raise CannotRun(f"unparsed line in {path}: '{line}'")
        clocks = None if "all_clocks" in line else objects.group(1).split()
        limits.append((float(values[0]), clocks))
    return limits


def session(command, mode, sdc, corner, libraries, work, timeout):
    """Runs the measuring script on one mode and corner and gives its sinks and tree pins."""
    folder = work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "clock_tree.log"
    environment = dict(os.environ, CHECK_SDC=sdc, CHECK_LIBS=libraries, CHECK_WORK=str(folder))
    print(f"clock_tree {mode} {corner}: {command}")
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True,
                                timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{mode} {corner} still running after {timeout} s")
    except OSError as error:
        raise CannotRun(str(error))
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"{mode} {corner} exited with {result.returncode}, see {log}")

    sinks = []
    trees = {}
    done = False
    for line in result.stdout.splitlines():
        if line.startswith("parasitics:"):
            print(f"clock_tree {mode} {corner}: {line}")
        if not line.startswith("CLOCK_TREE "):
            continue
        sink = re.fullmatch(r"CLOCK_TREE SINKS (\S+) (registers|macros) (\d+) (-?[0-9.]+) (\S+)", line)
        tree = re.fullmatch(r"CLOCK_TREE PINS (\S+) (\d+) ([0-9.]+) (\S+)", line)
        if sink:
            clock, kind, count, arrival, pin = sink.groups()
            sinks.append((clock, kind, int(count), float(arrival), pin))
        elif tree:
            clock, count, slew, pin = tree.groups()
            trees[clock] = (int(count), float(slew), pin)
        elif line == "CLOCK_TREE DONE":
            done = True
        else:
            raise CannotRun(f"unparsed line '{line}' in {log}")
    if not done or not sinks or not trees:
        raise CannotRun(f"{mode} {corner} gave no complete report, see {log}")
    return sinks, trees


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"))
    parser.add_argument("--insertion-corner", default="slow")
    parser.add_argument("--insertion-ns", type=float, default=2.7)
    parser.add_argument("--command", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    work = pathlib.Path(options.work)
    corners = dict(options.corner)
    main_mode, main_sdc = options.mode[0]
    misses = []
    figures = []
    try:
        if options.insertion_corner not in corners:
            raise CannotRun(f"no corner named {options.insertion_corner}")

        # INSERTION
        sinks, trees = session(options.command, main_mode, main_sdc, options.insertion_corner,
                               corners[options.insertion_corner], work, options.timeout)
        for clock, kind, count, arrival, pin in sinks:
            print(f"clock_tree insertion: {clock} {kind}, {count} pins, latest {arrival:.3f} ns at {pin}")
            if arrival > options.insertion_ns:
                misses.append(f"{clock} reaches {pin} after {arrival:.3f} ns")
        for clock in sorted({sink[0] for sink in sinks}):
            latest = max(sink[3] for sink in sinks if sink[0] == clock)
            figures.append(f"{clock} {latest:.3f} ns")
        insertion = f"insertion {', '.join(figures)} at {options.insertion_corner} (at most {options.insertion_ns:g} ns)"

        # SLEW ON CLOCK PATHS
        limited = {mode: clock_path_limits(sdc) for mode, sdc in options.mode}
        if not any(limited.values()):
            sdcs = ", ".join(sdc for _, sdc in options.mode)
            for clock, (count, slew, pin) in sorted(trees.items()):
                print(f"clock_tree slew: {clock} {count} tree pins, largest {slew:.3f} ns at {pin} ({main_mode} {options.insertion_corner})")
            slew_text = f"no clock-path slew limit in {sdcs}"
        else:
            worst = (0.0, "")
            for mode, sdc in options.mode:
                if not limited[mode]:
                    print(f"clock_tree slew: {sdc} sets no clock-path limit")
                    continue
                for corner, libraries in corners.items():
                    if (mode, corner) == (main_mode, options.insertion_corner):
                        corner_trees = trees
                    else:
                        _, corner_trees = session(options.command, mode, sdc, corner, libraries, work,
                                                  options.timeout)
                    for clock, (count, slew, pin) in sorted(corner_trees.items()):
                        bounds = [value for value, clocks in limited[mode] if clocks is None or clock in clocks]
                        if not bounds:
                            continue
                        bound = min(bounds)
                        print(f"clock_tree slew: {mode} {corner} {clock}, {count} tree pins,"
                              f" largest {slew:.3f} ns at {pin} (at most {bound:g})")
                        if slew > bound:
                            misses.append(f"{mode} {corner} {clock} slew {slew:.3f} ns at {pin} over {bound:g}")
                        worst = max(worst, (slew, f"{mode} {corner} {clock}"))
            slew_text = f"clock-path slew {worst[0]:.3f} ns at most ({worst[1]})"
    except CannotRun as error:
        print(f"FAIL clock_tree: cannot run: {error}")
        sys.exit(1)

    summary = f"{insertion}; {slew_text}"
    if misses:
        print(f"FAIL clock_tree: {summary}; {len(misses)} misses, first: {misses[0]}")
        sys.exit(1)
    print(f"PASS clock_tree: {summary}")


if __name__ == "__main__":
    main()
