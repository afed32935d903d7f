import argparse
import collections
import hashlib
import pathlib
import re
import sys

import idle_power

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))
import added_cells  # noqa: E402

# Units of the specification's unit table, by instance path below the core.
# The first pattern that matches a path names its unit.
UNITS = [
    ("sample input (u_sample_in)", r"u_sample_in\..*"),
    ("framer (u_framer)", r"u_framer\..*"),
    ("frame control (u_frame_ctrl)", r"u_frame_ctrl\..*"),
    ("pass sequencer (u_pass_seq)", r"u_pass_seq\..*"),
    ("permutations (u_read_perm, u_write_perm)", r"u_(read|write)_perm\..*"),
    ("butterfly (u_butterfly)", r"u_butterfly\..*"),
    ("power units (u_accum.g_power)", r"u_accum\.g_power\[\d+\]\.u_power\..*"),
    ("accumulator (u_accum)", r"u_accum\..*"),
    ("readout (u_readout)", r"u_readout\..*"),
    ("register file, AXI side (u_regs)", r"u_regs\..*"),
    ("register file, clk side (u_status)", r"u_status\..*"),
    ("BIST access (u_bist)", r"u_bist\..*"),
    ("resets and synchronizers", r"u_(compute|register)_(reset|up_sync)\..*"),
    ("root clock gate (u_root_gate)", r"u_root_gate\..*"),
    ("working memory wrappers (g_wm)", r"g_wm\[\d+\]\.u_wm_ram\..*"),
    ("accumulator memory wrappers (g_acc)", r"g_acc\[\d+\]\.u_acc_ram\..*"),
]

# Cells that the layout added, by the group that the added cells breakdown
# gives them.
LAYOUT_KINDS = [
    ("layout: clock tree buffers", {"clkbuf", "clkload", "aclk_delay", "aclk_split"}),
    ("layout: repair buffers", added_cells.REPAIR_GROUPS | {"remap"}),
    ("layout: hold cells", {"hold"}),
    ("layout: port buffers", {"input", "output"}),
    ("layout: reset ties", {"reset tie"}),
    ("layout: ties", {"tie"}),
    ("layout: antenna diodes", {"antenna"}),
    ("layout: ECO logic", {"eco logic"}),
    ("layout: spare cells", {"spare"}),
]
FILL = re.compile(r"sg13g2_(fill|decap)\w*")
MADE_UP = re.compile(r"_\d+_")

# The per-instance sums must give the groups of the same power run.
LEAST_COVERED = 0.999


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# NETLISTS
def netlist_cells(path):
    """Cells of a flat netlist in order, as (cell type, name, {pin: net})."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CannotRun(str(error))
    found = []
    for cell in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))}
        found.append((cell.group(1), plain(cell.group(2)), pins))
    if not found:
        raise CannotRun(f"no cell in {path}")
    return found


# Synthesis numbers its made-up names anew in each kept module when it writes the paths, so the
# two netlists are paired cell by cell in order. Every pair must have the same cell type and pins
# and, unless made up, the same name, and the nets must pair one to one.
def unit_paths(synthesized, with_paths):
    """{flat name: name with the module path} of every cell of the synthesized netlist."""
    flat = netlist_cells(synthesized)
    paths = netlist_cells(with_paths)
    if len(flat) != len(paths):
        raise CannotRun(f"{synthesized} has {len(flat)} cells and {with_paths} {len(paths)}")
    found = {}
    nets = {}
    for (flat_type, flat_name, flat_pins), (path_type, path_name, path_pins) in zip(flat, paths):
        if flat_type != path_type or set(flat_pins) != set(path_pins):
            raise CannotRun(f"{flat_name} ({flat_type}) pairs with {path_name} ({path_type}) of another kind")
        if not MADE_UP.fullmatch(flat_name) and flat_name != path_name:
            raise CannotRun(f"{flat_name} pairs with {path_name}")
        for pin, net in flat_pins.items():
            if nets.setdefault(net, path_pins[pin]) != path_pins[pin]:
                raise CannotRun(f"net {net} pairs with {nets[net]} and {path_pins[pin]}")
        found[flat_name] = path_name
    if len(set(nets.values())) != len(nets):
        raise CannotRun(f"two nets of {synthesized} pair with one of {with_paths}")
    return found


def unit_of(path, core, top):
    inside = path[len(core) + 1:] if core and path.startswith(core + ".") else path
    if core and inside == path:
        return f"top level ({top})"
    for label, pattern in UNITS:
        if re.fullmatch(pattern, inside):
            return label
    if "." not in inside:
        return f"core top level ({core or top})"
    return "unknown"


# POWER RUN
def instance_power(path):
    """{name: (cell type, internal, switching, leakage, total)} in watts from the power run."""
    found = {}
    count = None
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if len(words) == 6:
                found[plain(words[0])] = (words[1], *map(float, words[2:]))
                continue
            if len(words) == 2 and words[0] == "end":
                count = int(words[1])
                continue
        except ValueError:
            pass
        raise CannotRun(f"unparsed line {number} of {path}: '{line}'")
    if count != len(found):
        raise CannotRun(f"{path} lists {len(found)} instances and ends on {count}")
    return found


def own_check_figures(path):
    """Standard-cell power of the own idle power check in mW, idle and full."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CannotRun(str(error))
    found = re.search(r"^idle_power: standard cells\s+([0-9.]+)\s+([0-9.]+)$", text, re.MULTILINE)
    if not found:
        raise CannotRun(f"{path} has no standard cells line")
    return {"idle": float(found.group(1)), "full": float(found.group(2))}


# TABLES
def milliwatts(value):
    return f"{round(1e3 * value, 3) + 0.0:.3f}"


def table(title, header, rows, lines):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines += ["", title, ""]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "START_FIGURE", "END_FIGURE", "COMMAND"))
    parser.add_argument("--power", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--with-paths", required=True)
    parser.add_argument("--core", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--check-log", required=True)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        names = sorted(entry[0] for entry in options.run)
        if names != ["full", "idle"]:
            raise CannotRun(f"wants the runs idle and full, got {names}")
        for option in ("spef", "check_log"):
            if not getattr(options, option):
                raise CannotRun(f"no {option.replace('_', ' ')} given, and no sign-off run of this layout to take it from")

        # The sign-off's extraction is taken only with the report of a sign-off that judged this
        # same layout, as the own power check takes it.
        report = pathlib.Path(options.signoff_report).read_text()
        layout = hashlib.sha256(pathlib.Path(options.layout_def).read_bytes()).hexdigest()
        if f'"{layout}"' not in report:
            raise CannotRun(f"{options.signoff_report} judged another layout than {options.layout_def}")
        if not pathlib.Path(options.spef).is_file():
            raise CannotRun(f"no parasitics file {options.spef}")
        own = own_check_figures(options.check_log)
        paths = unit_paths(options.synthesized, options.with_paths)

        rows = {}
        for name, start_figure, end_figure, command in options.run:
            dump, start, end, step_ps = idle_power.simulate(name, start_figure, end_figure, command, work,
                                                            options.timeout)
            groups = idle_power.power_groups(name, dump, start, end, step_ps, options.power, options.spef,
                                             work, options.timeout)
            dump.unlink()
            instances = instance_power(work / f"{name}.cells")
            rows[name] = (groups, instances, start * step_ps // 1000, end * step_ps // 1000)
    except (CannotRun, idle_power.CannotRun, OSError) as error:
        print(f"FAIL unit_power: cannot run: {error}")
        sys.exit(1)

    # BY UNIT
    lines = [f"standard-cell power by unit of {options.layout_def}",
             f"typical corner, parasitics read from {options.spef}, units from {options.with_paths}"]
    verdicts = []
    measured = {}
    for name, label in (("full", "FULL LOAD (test=workload)"), ("idle", "IDLE (test=idle)")):
        groups, instances, start_ns, end_ns = rows[name]
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        macros = 0.0
        for instance, (master, internal, switching, leakage, total) in instances.items():
            if master.startswith("RM_"):
                macros += total
                continue
            if instance in paths:
                unit = unit_of(paths[instance], options.core, options.top)
            elif FILL.fullmatch(master):
                unit = "layout: fill and decap cells"
            else:
                group, _ = added_cells.group_of(instance, master)
                unit = next((kind for kind, members in LAYOUT_KINDS if group in members), "unknown")
            row = sums[unit]
            row[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), 1):
                row[index] += value
        whole = sum(row[4] for row in sums.values())
        measured[name] = whole
        table_rows = [[unit, row[0], milliwatts(row[1]), milliwatts(row[2]), milliwatts(row[3]),
                       milliwatts(row[4]), f"{100 * row[4] / whole:.1f}"]
                      for unit, row in sorted(sums.items(), key=lambda item: -item[1][4])]
        totals = [sum(row[index] for row in sums.values()) for index in range(5)]
        table_rows.append(["total", totals[0], milliwatts(totals[1]), milliwatts(totals[2]), milliwatts(totals[3]),
                           milliwatts(totals[4]), "100.0"])
        table(f"{label}, {start_ns} to {end_ns} ns",
              ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], table_rows, lines)

        # TOTALS
        # The instances must add up to the standard-cell groups of the same run, and these to the
        # own power check's figure of the same layout.
        covered = whole / groups["cells"] if groups["cells"] else 0.0
        gap = 100 * (1e3 * whole - own[name]) / own[name]
        lines += ["",
                  f"{name}: standard cells {milliwatts(whole)} mW over {totals[0]} cells, groups of the same run"
                  f" {milliwatts(groups['cells'])} mW ({100 * covered:.2f} % covered), macros {milliwatts(macros)} mW",
                  f"{name}: own idle power check {own[name]:.3f} mW, this run {milliwatts(whole)} mW,"
                  f" difference {gap:+.2f} % (at most {options.tolerance_pct:g} %)"]
        if "unknown" in sums:
            lines.append(f"{name}: {sums['unknown'][0]} cells of no unit")
        if abs(covered - 1) > 1 - LEAST_COVERED:
            verdicts.append(f"{name} instances give {100 * covered:.2f} % of the groups")
        if abs(gap) > options.tolerance_pct:
            verdicts.append(f"{name} {milliwatts(whole)} mW against {own[name]:.3f} mW ({gap:+.2f} %)")

    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"unit_power: wrote {options.out}")
    if verdicts:
        print(f"FAIL unit_power: {', '.join(verdicts)}")
        sys.exit(1)
    print(f"PASS unit_power: full load {milliwatts(measured['full'])} mW and idle {milliwatts(measured['idle'])} mW"
          f" in standard cells, within {options.tolerance_pct:g} % of the own idle power check"
          f" ({own['full']:.3f} and {own['idle']:.3f} mW)")


if __name__ == "__main__":
    main()
