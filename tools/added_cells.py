import collections
import os
import pathlib
import re
import shlex
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
LAYPNR = os.environ.get("LAYPNR", "")
TIMEOUT = 900

# The stages of tools/pnr.mk in flow order, each with its database and log.
STAGES = [
    ("floorplan", "floorplan.odb", "floorplan.log"),
    ("scan", "scan.odb", "scan.log"),
    ("pdn", "pdn.odb", "pdn.log"),
    ("gpl", "gpl.odb", "global_place.log"),
    ("spares", "spares.odb", "spares.log"),
    ("place", "place.odb", "detail_place.log"),
    ("stitch", "stitch.odb", "scan_stitch.log"),
    ("cts", "cts.odb", "cts.log"),
    ("repair", "repair.odb", "repair.log"),
    ("groute", "groute.odb", "groute.log"),
    ("droute", "droute.odb", "droute.log"),
    ("eco", "eco.odb", "eco.log"),
    ("final", "final.odb", "finish.log"),
]

# Groups of added cells by name, with the limit or check that calls for them.
# Tie cells are known by their cell type whatever their name.
GROUPS = [
    (r"rebuffer\d+", "rebuffer", "setup"),
    (r"split\d+", "split", "setup"),
    (r"remap\d+", "remap", "setup"),
    (r"fanout\d+", "fanout", "fanout"),
    (r"load_slew\d+", "load_slew", "slew and load"),
    (r"max_cap\d+", "max_cap", "load"),
    (r"wire\d+", "wire", "wire length"),
    (r"hold\d+", "hold", "hold"),
    (r"clkbuf_.*", "clkbuf", "clock tree"),
    (r"clkload\d+", "clkload", "clock tree"),
    (r"aclk_delay\d*", "aclk_delay", "clock tree, aclk held to the clk arrival"),
    (r"aclk_split\d*", "aclk_split", "clock tree, aclk's loads within the fanout limit"),
    (r"ANTENNA_.*", "antenna", "antennas"),
    (r"input\d+", "input", "ports"),
    (r"output\d+", "output", "ports"),
    (r"eco\d+_fanout\d+", "eco fanout", "fanout"),
    (r"eco\d+_\d+", "eco logic", "function change"),
]
REPAIR_GROUPS = {"rebuffer", "split", "fanout", "load_slew", "max_cap", "wire", "eco fanout"}

# The scan stage of spa4 gives each group of flops without a reset a tie cell
# of its own, and the capture registers of the accumulator banks, below the
# core instance, a larger scan flop.
RESET_TIE_GROUP = int(os.environ.get("ADDED_RESET_TIE_GROUP") or 0)
CAPTURE_FLOP = os.environ.get("ADDED_CAPTURE_FLOP", "")
CORE = os.environ.get("ADDED_CORE", "")
CAPTURE_REGISTER = re.compile(r"g_acc\[\d+\]\.u_acc_ram\.q\[\d+\].*")


class CannotRun(Exception):
    pass


def setting(name, required=True):
    value = os.environ.get(name, "")
    if required and not value:
        raise CannotRun(f"{name} is not set")
    return value


def plain(name):
    return name.replace("\\", "")


def group_of(name, master):
    if re.fullmatch(r"spare_\d+_[a-z0-9]+_\d+|spare_\d+_flop|(.+\.)?u_regs\.u_revision\.spare_\d+", name):
        return "spare", "spare cells and the revision byte's spare ties, for fixes in metal"
    if re.fullmatch(r"reset_tie_\d+", name):
        return "reset tie", f"reset pins of flops without a reset, up to {RESET_TIE_GROUP or 'a group'} on each"
    if re.fullmatch(r"sg13g2_tie(hi|lo)", master):
        return "tie", "ties"
    for pattern, group, reason in GROUPS:
        if re.fullmatch(pattern, name):
            return group, reason
    return "other", "unknown"


def is_capture(name, master):
    inside = name[len(CORE) + 1:] if CORE and name.startswith(CORE + ".") else name
    return master == CAPTURE_FLOP and bool(CAPTURE_REGISTER.fullmatch(inside))


def family(master):
    return re.sub(r"_\d+$", "", master)


def kind(master):
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffer"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_s?df", master):
        return "flop"
    return "logic"


# SYNTHESIZED NETLIST
def synthesized_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
    for line in pathlib.Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found and not found.group(1).startswith("RM_"):
            cells[plain(found.group(2))] = found.group(1)
    if not cells:
        raise CannotRun(f"no cell in {path}")
    return cells


# STAGE DATABASES
def dump_stage(database, work):
    dump = work / (database.parent.name + "_" + database.stem + ".txt")
    environment = dict(os.environ, ADDED_DB=str(database), ADDED_DUMP=str(dump))
    command = shlex.split(LAYPNR) + [str(SCRIPTS / "added_cells.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, env=environment)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"laypnr still running after {TIMEOUT} s on {database}")
    except OSError as error:
        raise CannotRun(str(error))
    error = re.search(r"^ADDED_CELLS ERROR (.*)$", result.stdout, re.MULTILINE)
    if error:
        raise CannotRun(error.group(1))
    if result.returncode != 0 or "ADDED_CELLS DONE" not in result.stdout:
        raise CannotRun(f"laypnr exited with {result.returncode} on {database}")

    cells = {}
    areas = {}
    held = {}
    count = None
    listed = 0
    for number, line in enumerate(dump.read_text().splitlines(), 1):
        words = line.split() or [""]
        if words[0] == "cell" and len(words) in (5, 6):
            listed += 1
            name, master, area, master_type = words[1], words[2], float(words[3]), words[4]
            areas[master] = area
            if master_type != "BLOCK":
                cells[plain(name)] = master
                if len(words) == 6:
                    held[plain(name)] = words[5]
        elif words[0] == "fill" and len(words) == 2 and words[1].isdigit():
            pass
        elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
            count = int(words[1])
        else:
            raise CannotRun(f"unparsed line {number} of {dump}: '{line}'")
    if count != listed:
        raise CannotRun(f"{dump} lists {listed} cells and ends on {count}")
    return cells, areas, held


# STAGE LOGS
# Each message that the breakdown reads must parse, or the run stops.
MESSAGES = {
    "RSZ-0034": (r"Found (\d+) slew violations\.", ["slew"]),
    "RSZ-0035": (r"Found (\d+) fanout violations\.", ["fanout"]),
    "RSZ-0036": (r"Found (\d+) capacitance violations\.", ["cap"]),
    "RSZ-0037": (r"Found (\d+) long wires\.", ["wire"]),
    "RSZ-0038": (r"Inserted (\d+) buffers in (\d+) nets\.", ["design_buffers", "design_nets"]),
    "RSZ-0039": (r"Resized (\d+) instances\.", ["design_resized"]),
    "RSZ-9912": (r"Tie cells .*: added (\d+), moved (\d+), removed (\d+) buffers behind them\.",
                 ["ties", "ties_moved", "tie_buffers_removed"]),
    "RSZ-0027": (r"Inserted (\d+) \S+ input buffers\.", ["input_buffers"]),
    "RSZ-0028": (r"Inserted (\d+) \S+ output buffers\.", ["output_buffers"]),
    "RSZ-0094": (r"Found (\d+) endpoints with setup violations\.", ["setup_endpoints"]),
    "RSZ-0098": (r"No setup violations found", []),
    "RSZ-0040": (r"Inserted (\d+) buffers\.", ["setup_buffers"]),
    "RSZ-0059": (r"Removed (\d+) buffers\.", ["setup_removed"]),
    "RSZ-0051": (r"Resized (\d+) instances: .*", ["setup_resized"]),
    "RSZ-9903": (r"Rebuilt (\d+) cones of logic.*", ["cones"]),
    "RSZ-0046": (r"Found (\d+) endpoints with hold violations\.", ["hold_endpoints"]),
    "RSZ-0032": (r"Inserted (\d+) hold buffers\.", ["hold_buffers"]),
    "RSZ-0132": (r"Resized (\d+) instances\.", ["hold_resized"]),
    "CTS-0018": (r"Created (\d+) clock buffers\.", ["clock_buffers"]),
    "GPL-0106": (r"Timing-driven: worst slack (\S+)", ["gpl_slack"]),
    "GPL-0107": (r"Timing-driven: repair_design delta area: (-?[0-9.]+) um\^2 \(([+-][0-9.]+)%\)",
                 ["gpl_area", "gpl_area_pct"]),
    "GPL-1013": (r"Total timing-driven delta area: (-?[0-9.]+) \(([+-][0-9.]+)%\)", ["gpl_total", "gpl_total_pct"]),
}
FLOW_LINES = {
    "aclk balance": (r"aclk balance: (\d+) buffers, .*", ["aclk_buffers"]),
    "gates on test_mode": (r"gates on test_mode\s+(\d+), (\d+) tie and buffer cells removed",
                           ["gates_regated", "scan_removed"]),
    "capture flops": (r"capture flops\s+(\d+) resized", ["capture_flops"]),
    "reset ties": (r"reset ties\s+(\d+)", ["reset_ties"]),
    "spare cells": (r"spare cells\s+(\d+)", ["spare_cells"]),
}
SETUP_ROW = re.compile(r"\s*(\w+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|"
                       r"\s*[+-][0-9.]+%\s*\|\s*(-?[0-9.]+)\s*\|\s*(-?[0-9.]+)\s*\|\s*(\d+)\s*\|\s*(\S+)\s*")


def read_log(path):
    figures = collections.defaultdict(float)
    lists = collections.defaultdict(list)
    in_setup = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        message = re.match(r"\[(?:INFO|WARNING) ([A-Z]+-\d+)\] (.*)$", line)
        text = None
        if message and message.group(1) in MESSAGES:
            pattern, keys = MESSAGES[message.group(1)]
            text = message.group(2)
        else:
            for start, (pattern, keys) in FLOW_LINES.items():
                if line.startswith(start):
                    text = line
                    break
        if text is not None:
            found = re.fullmatch(pattern, text.strip())
            if not found:
                raise CannotRun(f"unparsed line {number} of {path}: '{line}'")
            for key, value in zip(keys, found.groups()):
                figures[key] += float(value)
                lists[key].append(float(value))
            if message and message.group(1) == "RSZ-0098":
                figures["setup_clean"] += 1

        # The first row of each setup repair table gives the slack it started from.
        if line.strip().startswith("Iter") and line.count("|") == 10:
            in_setup = True
        elif in_setup and line.count("|") == 10 and not line.strip().startswith("|"):
            row = SETUP_ROW.fullmatch(line)
            if not row:
                raise CannotRun(f"unparsed line {number} of {path}: '{line}'")
            lists["setup_start_wns"].append(float(row.group(7)))
            in_setup = False
    return figures, lists


def log_lines(step, figures, lists):
    """The repair figures of one step's log, as text."""
    lines = []
    count = lambda key: int(figures.get(key, 0))
    if "gpl_area" in lists:
        areas = ", ".join(f"{value:+.0f}" for value in lists["gpl_area"])
        slack = ", ".join(f"{1e9 * value:+.3f} ns" for value in lists.get("gpl_slack", []))
        lines.append(f"timing-driven placement: repair_design area {areas} um2, total"
                     f" {figures['gpl_total']:+.0f} um2 ({figures['gpl_total_pct']:+.2f} %), worst slack {slack or 'none'}")
    if any(key in figures for key in ("slew", "cap", "fanout", "wire", "design_buffers")):
        lines.append(f"repair_design: violations slew {count('slew')}, cap {count('cap')}, fanout {count('fanout')},"
                     f" long wire {count('wire')}; {count('design_buffers')} buffers in {count('design_nets')} nets,"
                     f" {count('design_resized')} resized")
    if "ties" in figures:
        lines.append(f"repair_design ties: {count('ties')} added, {count('tie_buffers_removed')} buffers removed")
    if "input_buffers" in figures or "output_buffers" in figures:
        lines.append(f"buffer_ports: {count('input_buffers')} input, {count('output_buffers')} output buffers")
    if "clock_buffers" in figures:
        lines.append(f"clock_tree_synthesis: {count('clock_buffers')} clock buffers")
    if "aclk_buffers" in figures:
        lines.append(f"aclk balance: {count('aclk_buffers')} buffers")
    if "setup_buffers" in figures or "setup_clean" in figures or "setup_endpoints" in figures:
        start = ", ".join(f"{value:+.3f} ns" for value in lists.get("setup_start_wns", []))
        lines.append(f"repair_timing setup: {count('setup_endpoints')} failing endpoints"
                     f" (start slack {start or 'not printed'}), {count('setup_buffers')} buffers,"
                     f" {count('setup_removed')} removed, {count('setup_resized')} resized, {count('cones')} cones rebuilt")
    if "hold_buffers" in figures or "hold_endpoints" in figures:
        lines.append(f"repair_timing hold: {count('hold_endpoints')} endpoints, {count('hold_buffers')} buffers,"
                     f" {count('hold_resized')} resized")
    if "scan_removed" in figures:
        lines.append(f"scan: {count('gates_regated')} gates on test_mode, {count('scan_removed')} tie and buffer"
                     f" cells removed")
    if count("capture_flops") or count("reset_ties"):
        lines.append(f"scan: {count('capture_flops')} capture registers on {CAPTURE_FLOP or 'another flop'},"
                     f" {count('reset_ties')} reset ties")
    return lines


def name_checks(added_groups, figures, captured):
    """Cells found by name or cell type against what the log says was inserted."""
    checks = []
    count = lambda key: int(figures.get(key, 0))
    pairs = [
        ("repair buffers", sum(added_groups[group] for group in REPAIR_GROUPS),
         count("design_buffers") + count("setup_buffers"), "design_buffers" in figures or "setup_buffers" in figures),
        ("hold buffers", added_groups["hold"], count("hold_buffers"), "hold_buffers" in figures),
        ("ties", added_groups["tie"], count("ties"), "ties" in figures),
        ("port buffers", added_groups["input"] + added_groups["output"],
         count("input_buffers") + count("output_buffers"), "input_buffers" in figures),
        ("clock buffers", added_groups["clkbuf"] + added_groups["clkload"], count("clock_buffers"),
         "clock_buffers" in figures),
        ("aclk delay", added_groups["aclk_delay"], count("aclk_buffers"), "aclk_buffers" in figures),
        ("reset ties", added_groups["reset tie"], count("reset_ties"), count("reset_ties") > 0),
        ("capture registers", captured, count("capture_flops"), count("capture_flops") > 0),
        ("spare cells", added_groups["spare"], count("spare_cells"), count("spare_cells") > 0),
    ]
    for label, named, logged, present in pairs:
        if present:
            verdict = "equal" if named == logged else f"{named - logged:+d} by name"
            checks.append(f"{label}: {named} by name, {logged} in the log ({verdict})")
    return checks


# TABLES
def table(title, header, rows, lines):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines += ["", title, ""]
    for row in [header] + rows:
        text = [str(value).ljust(width) if isinstance(value, str) else str(value).rjust(width)
                for value, width in zip(row, widths)]
        lines.append("  ".join(text).rstrip())


def area_text(value):
    return round(value)


def steps_from_settings():
    folder = pathlib.Path(setting("ADDED_LAYOUT"))
    spares = setting("ADDED_SPARES", required=False)
    steps = [(name, folder / database, folder / "logs" / log) for name, database, log in STAGES
             if spares or name != "spares"]
    for word in setting("ADDED_AFTER", required=False).split():
        name, _, path = word.partition("=")
        if not name or not path:
            raise CannotRun(f"ADDED_AFTER wants NAME=DATABASE, not '{word}'")
        database = pathlib.Path(path)
        steps.append((name, database, database.parent / "logs" / f"{name}.log"))
    for name, database, log in steps:
        for path in (database, log):
            if not path.is_file():
                raise CannotRun(f"step {name} has no {path}")
    return steps


def main():
    try:
        synthesized_path = setting("ADDED_SYNTH")
        if not pathlib.Path(synthesized_path).is_file():
            raise CannotRun(f"no synthesized netlist {synthesized_path}")
        out = pathlib.Path(setting("ADDED_OUT"))
        work = pathlib.Path(setting("ADDED_WORK"))
        steps = steps_from_settings()
        work.mkdir(parents=True, exist_ok=True)
        synthesized = synthesized_cells(synthesized_path)

        stages = []
        areas = {}
        for name, database, log in steps:
            print(f"added_cells: {name} {database}")
            cells, stage_areas, held = dump_stage(database, work)
            areas.update(stage_areas)
            stages.append((name, cells, held, read_log(log), log))
        missing = {master for master in synthesized.values() if master not in areas}
        if missing:
            raise CannotRun(f"no area for {' '.join(sorted(missing))}")
    except CannotRun as error:
        print(f"FAIL added_cells: cannot run: {error}")
        sys.exit(1)

    # STEPS
    area = lambda cells, names: sum(areas[cells[name]] for name in names)
    lines = [f"cells added after synthesis in {steps[-1][1]}",
             f"synthesized netlist {synthesized_path}, {len(synthesized)} cells,"
             f" {area_text(area(synthesized, synthesized))} um2 (macros, fill and taps left out)"]
    origin = {name: "synthesis" for name in synthesized}
    reason_of = {}
    previous = synthesized
    step_rows = []
    group_rows = []
    removed_rows = []
    replaced_rows = []
    log_text = []
    total_added = 0
    total_removed = 0
    for step, cells, held, (figures, lists), log in stages:
        added = [name for name in cells if name not in previous]
        removed = [name for name in previous if name not in cells]
        replaced = [name for name in cells if name in previous and cells[name] != previous[name]]
        total_added += len(added)
        total_removed += len(removed)
        step_rows.append([step, len(previous), len(added), len(removed), len(replaced), len(cells),
                          area_text(area(cells, cells)), area_text(area(cells, cells) - area(previous, previous))])

        groups = collections.defaultdict(list)
        for name in added:
            origin[name] = step
            groups[group_of(name, cells[name])].append(name)
        tie_text = []
        for (group, reason), names in sorted(groups.items(), key=lambda item: -len(item[1])):
            if group == "rebuffer" and "gpl_area" in figures:
                reason = "slew, load and fanout in timing-driven placement"
            if group in ("tie", "reset tie"):
                places = collections.Counter(held.get(name, "nothing") for name in names)
                label = "reset ties" if group == "reset tie" else "tie cells"
                tie_text.append(f"new {label} hold " + ", ".join(f"{pins} ({number})"
                                                                for pins, number in places.most_common()))
            for name in names:
                reason_of[name] = reason
            group_rows.append([step, group, reason, len(names), area_text(area(cells, names))])

        for (source, cell_kind), names in sorted(collections.Counter(
                (("synthesis" if origin[name] == "synthesis" else "flow"), kind(previous[name]))
                for name in removed).items()):
            removed_rows.append([step, source, cell_kind, names])
        change = collections.Counter()
        for name in replaced:
            before, after = previous[name], cells[name]
            if re.match(r"sg13g2_dfrbp", before) and is_capture(name, after):
                how = f"scan swap, capture register on {CAPTURE_FLOP}"
            elif re.match(r"sg13g2_dfrbp", before) and re.match(r"sg13g2_sdfrbp", after):
                how = "scan swap"
            elif family(before) == family(after):
                how = "resized"
            else:
                how = f"{family(before)} to {family(after)}"
            change[("synthesis" if origin[name] == "synthesis" else "flow", how)] += 1
        for (source, how), number in sorted(change.items(), key=lambda item: -item[1]):
            replaced_rows.append([step, source, how, number])

        named = collections.Counter({group: len(names) for (group, _), names in groups.items()})
        captured = sum(1 for name in replaced if is_capture(name, cells[name]))
        figures_text = log_lines(step, figures, lists) + name_checks(named, figures, captured) + tie_text
        for text in figures_text:
            log_text.append(f"{step:10s} {text}")
        for name in removed:
            origin.pop(name, None)
        previous = cells

    table("BY STEP (cell area in um2, fill and taps left out)",
          ["step", "cells before", "added", "removed", "replaced", "cells after", "area", "area change"],
          step_rows, lines)
    table("ADDED BY STEP AND GROUP", ["step", "group", "reason", "cells", "area um2"], group_rows, lines)
    table("REMOVED BY STEP (synthesis: cells of the netlist, flow: cells added by an earlier step)",
          ["step", "from", "kind", "cells"], removed_rows, lines)
    table("REPLACED BY STEP (same name, other cell type)", ["step", "from", "change", "cells"], replaced_rows, lines)
    lines += ["", "LOG FIGURES", ""] + log_text

    # LAST LAYOUT
    last = stages[-1][1]
    kept = [name for name in last if origin[name] == "synthesis"]
    flow_cells = [name for name in last if origin[name] != "synthesis"]
    by_group = collections.defaultdict(list)
    by_type = collections.defaultdict(list)
    for name in flow_cells:
        group, _ = group_of(name, last[name])
        by_group[(group, reason_of[name], origin[name])].append(name)
        by_type[(group, last[name])].append(name)
    rows = [[group, step, reason, len(names), area_text(area(last, names))]
            for (group, reason, step), names in sorted(by_group.items(), key=lambda item: -len(item[1]))]
    table("ADDED CELLS IN THE LAST LAYOUT BY GROUP AND STEP", ["group", "step", "reason", "cells", "area um2"],
          rows, lines)
    rows = [[group, master, len(names), area_text(area(last, names))]
            for (group, master), names in sorted(by_type.items())]
    table("ADDED CELLS IN THE LAST LAYOUT BY GROUP AND CELL TYPE", ["group", "cell", "cells", "area um2"], rows, lines)

    # HOLD AND DELAY CELLS
    # Each is known by the pins where its path ends, with flops and macros
    # taken together by kind.
    held = stages[-1][2]
    ends = collections.defaultdict(list)
    for name in last:
        if name.startswith("hold") or last[name].startswith("sg13g2_dlygate"):
            pins = set()
            for pin in held.get(name, "none").split(","):
                cell, _, port = pin.partition("/")
                cell = "flop" if re.match(r"sg13g2_s?df", cell) else "macro" if cell.startswith("RM_") else cell
                pins.add(f"{cell}/{port}")
            ends[(" ".join(sorted(pins)), group_of(name, last[name])[0])].append(name)
    rows = [[pins, group, len(names), area_text(area(last, names))]
            for (pins, group), names in sorted(ends.items(), key=lambda item: -len(item[1]))]
    table("HOLD AND DELAY CELLS IN THE LAST LAYOUT BY THE PINS THAT THEIR PATHS END AT",
          ["ends at", "group", "cells", "area um2"], rows, lines)

    # TOTALS
    difference = len(last) - len(synthesized)
    removed_synthesized = len(synthesized) - len(kept)
    lines += ["", "TOTALS", "",
              f"placed cells {len(last)}, synthesized cells {len(synthesized)}, difference {difference:+d}",
              f"added by the steps {total_added}, removed {total_removed}, net {total_added - total_removed:+d}",
              f"in the last layout: {len(kept)} synthesized cells kept ({removed_synthesized} removed),"
              f" {len(flow_cells)} added cells, net {len(flow_cells) - removed_synthesized:+d}",
              f"cell area {area_text(area(last, last))} um2, of which added cells {area_text(area(last, flow_cells))} um2"]
    if total_added - total_removed != difference or len(flow_cells) - removed_synthesized != difference:
        print("FAIL added_cells: the step counts do not add up to the placed count less the synthesized count")
        sys.exit(1)

    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-5:]))
    print(f"added_cells: wrote {out}")


if __name__ == "__main__":
    main()
