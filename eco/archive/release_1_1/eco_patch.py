import argparse
import collections
import pathlib
import re
import sys

# Cells whose outputs end a cone: registers, latches, clock gates and macros.
LEAF_CELL = re.compile(r"^(sg13g2_(s?df|s?edf|dl[hl]|lgcp|slgcp|sighold)|RM_)")

# Cells that pass their input A on, inverted or not
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")


def fail(message):
    sys.exit(f"eco_patch: {message}")


# LIBERTY
# Pin directions of every cell, bus pins by bit.
def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        bus = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                bus = pin = None
                continue
            match = re.match(r"\s*bus\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                bus = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell:
                name = pin if pin is not None else bus
                if name is not None:
                    directions[cell][name] = match.group(1)
    return directions


def direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        fail(f"no Liberty cell {master}")
    if pin in pins:
        return pins[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in pins:
        return pins[base]
    fail(f"no pin {pin} on {master}")


# NETLIST
# A flat netlist of the synthesis: one module, named port connections, and
# concatenations only on bus pins of macros.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[{}(),.;]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    body = text[text.index(");") + 2:]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"(input|output|inout)\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if width:
                high, low, name = int(width.group(2)), int(width.group(3)), width.group(4)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[words[1]] = words[0]
            continue
        if words[0] == "wire":
            continue
        tokens = TOKEN.findall(statement)
        master = tokens[0]
        name = net_name(tokens[1])
        if tokens[2] != "(":
            fail(f"cell {name} is not understood")
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                fail(f"pin {pin} of {name} is not understood")
            index += 3
            values = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        values.append(tokens[index])
                    index += 1
                index += 1
            elif tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            if tokens[index] != ")":
                fail(f"pin {pin} of {name} is not understood")
            index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
            if len(values) == 1:
                pins[pin] = net_name(values[0])
            else:
                for bit, value in enumerate(reversed(values)):
                    pins[f"{pin}[{bit}]"] = net_name(value)
        cells[name] = (master, pins)
    return ports, cells


def new_name(name):
    return "eco1_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# CONNECTIVITY
def connectivity(directions, ports, cells):
    drivers = {}
    loads = collections.defaultdict(set)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if re.match(r"\d+'", net):
                continue
            if direction(directions, master, pin) == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].add((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = (None, port)
        else:
            loads[port].add((None, port))
    return drivers, loads


# SOURCES
# A net is traced back through buffers and inverters to the first other
# driver. Its source is that cell's function and, for each input, the
# register, macro or port that it comes from and whether it arrives inverted.
def through_buffers(net, drivers, cells):
    inverted = False
    while net in drivers and drivers[net][0] is not None:
        cell, pin = drivers[net]
        master, pins = cells[cell]
        if not BUFFER_CELL.match(master):
            break
        inverted ^= master.startswith("sg13g2_inv")
        net = pins["A"]
    return net, inverted


def leaf_of(net, drivers, cells):
    net, inverted = through_buffers(net, drivers, cells)
    if net not in drivers:
        return f"{net} undriven"
    cell, pin = drivers[net]
    if cell is None:
        return f"port {pin}{' inverted' if inverted else ''}"
    if LEAF_CELL.match(cells[cell][0]):
        return f"{cell}/{pin}{' inverted' if inverted else ''}"
    return f"gate {cells[cell][0]}"


def source_of(net, directions, drivers, cells):
    net, inverted = through_buffers(net, drivers, cells)
    if net not in drivers or drivers[net][0] is None:
        return [f"{'inverted ' if inverted else ''}{leaf_of(net, drivers, cells)}"]
    cell, _ = drivers[net]
    master, pins = cells[cell]
    function = re.sub(r"_\d+$", "", master)
    rows = [f"{'inverted ' if inverted else ''}{function}"]
    for pin, input_net in sorted(pins.items()):
        if direction(directions, master, pin) == "input":
            rows.append(f"{pin}={leaf_of(input_net, drivers, cells)}")
    return rows


# LAYOUT
def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = pattern.match(line) if inside else None
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"no placed components in {path}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed layout that takes the patch")
    parser.add_argument("--layout-def", required=True, help="DEF of that same layout")
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--counts", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lib)
    ports, cells = read_netlist(args.netlist)
    drivers, loads = connectivity(directions, ports, cells)
    layout_ports, layout_cells = read_netlist(args.layout_netlist)
    layout_drivers, layout_loads = connectivity(directions, layout_ports, layout_cells)
    places = read_places(args.layout_def)

    # ENDPOINTS
    endpoints = []
    for line in pathlib.Path(args.endpoints).read_text().splitlines():
        kind, name, pin = line.split()
        if kind not in ("data", "clear") or name not in cells or name not in layout_cells:
            fail(f"endpoint line '{line}' names no register of both netlists")
        if pin not in cells[name][1] or pin not in layout_cells[name][1]:
            fail(f"register {name} has no pin {pin} in both netlists")
        endpoints.append((kind, name, pin, cells[name][1][pin]))
    clear_names = {name for kind, name, _, _ in endpoints if kind == "clear"}

    # CONES
    # Each data cone runs back from its endpoint to register and macro
    # outputs, input ports and constants. Tie cells are part of the cone.
    cone = {}
    leaves = {}
    pending = [net for kind, _, _, net in endpoints if kind == "data"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"\d+'", net):
            fail(f"a constant {net} on a cone pin is not handled")
        if net not in drivers:
            fail(f"net {net} has no driver")
        cell, pin = drivers[net]
        if cell is None:
            leaves[net] = ("port", pin, "-")
            continue
        master, pins = cells[cell]
        if LEAF_CELL.match(master):
            leaves[net] = ("pin", cell, pin)
            continue
        cone[cell] = (master, pins)
        for input_pin, input_net in pins.items():
            if direction(directions, master, input_pin) == "input":
                pending.append(input_net)

    # INPUT BUFFERS
    # Every input port of the layout reaches its logic through one buffer, so
    # a cone that starts at a port takes the buffer's output, as the 1.0 logic
    # does, and the port keeps its single load.
    for net, (kind, owner, pin) in list(leaves.items()):
        if kind != "port":
            continue
        buffers = [cell for cell, cell_pin in layout_loads.get(owner, ())
                   if cell is not None and cell_pin == "A" and BUFFER_CELL.match(layout_cells[cell][0])
                   and not layout_cells[cell][0].startswith("sg13g2_inv")]
        if len(buffers) != 1:
            fail(f"input port {owner} has {len(buffers)} buffers in the layout, not one")
        leaves[net] = ("input", buffers[0], "X")

    # RESET NETS
    # A register whose reset changed joins the layout net that the registers
    # sharing its new reset net already use. That net is taken from the
    # nearest of them in the layout, and its source there must be the one
    # that synthesis gave.
    resets = {}
    for kind, name, pin, net in endpoints:
        if kind != "clear":
            continue
        if net in seen:
            fail(f"reset net {net} of {name} is also inside a data cone")
        expected = source_of(net, directions, drivers, cells)
        peers = sorted(owner for owner, owner_pin in loads[net]
                       if owner_pin == pin and owner not in clear_names and owner in places)
        if not peers:
            fail(f"no other register in the layout shares the reset net {net} of {name}")
        x, y = places[name]
        peer = min(peers, key=lambda owner: (abs(places[owner][0] - x) + abs(places[owner][1] - y), owner))
        layout_net = layout_cells[peer][1][pin]
        found = source_of(layout_net, directions, layout_drivers, layout_cells)
        if found != expected:
            fail(f"layout net {layout_net} of {peer} comes from {found}, not from {expected}")
        old_net = layout_cells[name][1][pin]
        if source_of(old_net, directions, layout_drivers, layout_cells) == expected:
            fail(f"{name} already takes its reset from {' '.join(expected)}")
        distance = (abs(places[peer][0] - x) + abs(places[peer][1] - y)) / 1000
        resets[name] = (new_name(layout_net), peer, pin, layout_net, old_net, distance, expected)

    # DEAD CELLS
    # Gates of the layout whose outputs drive nothing
    dead = []
    for cell, (master, pins) in layout_cells.items():
        if LEAF_CELL.match(master):
            continue
        outputs = [net for pin, net in pins.items() if direction(directions, master, pin) == "output"]
        if outputs and all(not layout_loads[net] for net in outputs):
            dead.append(cell)

    # SWEEP
    # The old cells that the patch leaves without load, as the layout script
    # finds them: the old net of each endpoint, and the inputs of each dead
    # cell, are followed back through gates that lose their last load.
    pins_before = {}
    for net in set(layout_loads) | set(layout_drivers):
        pins_before[net] = set(layout_loads[net]) | ({layout_drivers[net]} if net in layout_drivers else set())
    pins_after = {net: set(pins) for net, pins in pins_before.items()}
    sweep = []
    for kind, name, pin, net in endpoints:
        old_net = layout_cells[name][1][pin]
        pins_after[old_net].discard((name, pin))
        sweep.append(old_net)
    removed = []

    def remove_cell(cell):
        removed.append(cell)
        master, pins = layout_cells[cell]
        for pin, net in pins.items():
            if net not in pins_after:
                continue
            pins_after[net].discard((cell, pin))
            if direction(directions, master, pin) == "input":
                sweep.append(net)

    for cell in dead:
        remove_cell(cell)
    swept = []
    while sweep:
        net = sweep.pop(0)
        if any(owner is None or direction(directions, layout_cells[owner][0], pin) != "output"
               for owner, pin in pins_after[net]):
            continue
        driver = layout_drivers.get(net)
        if driver is None or driver[0] is None or driver[0] in removed:
            continue
        if LEAF_CELL.match(layout_cells[driver[0]][0]):
            continue
        swept.append(driver[0])
        remove_cell(driver[0])

    # The reset nets take their registers once the sweep is done.
    for name, (_, peer, pin, layout_net, old_net, _, _) in resets.items():
        pins_after[layout_net].add((name, pin))
    for net, (kind, owner, pin) in leaves.items():
        if kind == "port":
            layout_net = owner
        elif owner in layout_cells and pin in layout_cells[owner][1]:
            layout_net = layout_cells[owner][1][pin]
        else:
            fail(f"leaf {net} ({owner}/{pin}) is not in the layout")
        if layout_net not in pins_after:
            fail(f"leaf {net} has no net {layout_net} in the layout")
        for cell, (master, pins) in cone.items():
            for cell_pin, pin_net in pins.items():
                if pin_net == net:
                    pins_after[layout_net].add((new_name(cell), cell_pin))

    new_nets = seen - set(leaves)
    changed_nets = sorted(net for net in pins_before if pins_after[net] != pins_before[net] and pins_after[net])
    removed_nets = sorted(net for net in pins_before if pins_before[net] and not pins_after[net])

    # PATCH
    # Nets inside the cone get new names. Leaf nets keep the name of their
    # driver, which the layout holds under the same register, macro or port.
    # A reset net is found by the load pin of its peer register.
    names = [new_name(net) for net in seen] + [new_name(cell) for cell in cone] + \
        sorted({value[0] for value in resets.values()})
    if len(set(names)) != len(names):
        fail("two nets or cells of the patch take the same new name")
    lines = []
    for kind, name, pin, net in sorted(endpoints):
        label = resets[name][0] if kind == "clear" else new_name(net)
        lines.append(f"endpoint {kind} {name} {pin} {label}")
    for net, (kind, owner, pin) in sorted(leaves.items()):
        lines.append(f"leaf {new_name(net)} {kind} {owner} {pin}")
    for label, peer, pin, layout_net in sorted({(value[0], value[1], value[2], value[3]) for value in resets.values()}):
        lines.append(f"leaf {label} load {peer} {pin} {layout_net}")
    for cell in sorted(dead):
        lines.append(f"remove {cell} {layout_cells[cell][0]}")
    for cell in sorted(swept):
        lines.append(f"sweep {cell} {layout_cells[cell][0]}")
    for cell, (master, pins) in sorted(cone.items()):
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append(f"{pin} {new_name(net)}")
        lines.append(f"cell {new_name(cell)} {master} {' '.join(connections)}")
    pathlib.Path(args.patch).write_text("\n".join(lines) + "\n")

    # COUNTS
    # The figures that the sign-off's goals start from, before the layout
    # adds its repair cells.
    by_kind = collections.Counter(kind for kind, _, _, _ in endpoints)
    rows = [
        f"endpoints {len(endpoints)}: data {by_kind['data']}, clear {by_kind['clear']}",
        f"leaf nets {len(leaves)}",
        f"cells added {len(cone)}",
        f"cells removed {len(dead) + len(swept)}: dead {len(dead)}, swept {len(swept)}",
        f"reset pins moved {len(resets)}",
        f"nets changed {len(new_nets) + len(changed_nets) + len(removed_nets)}: "
        f"new {len(new_nets)}, old with changed pins {len(changed_nets)}, removed {len(removed_nets)}",
        "",
    ]
    for name, (label, peer, pin, layout_net, old_net, distance, expected) in sorted(resets.items()):
        rows.append(f"reset {name}/{pin}: {old_net} -> {layout_net} (as {peer}, {distance:.1f} um away; "
                    f"source {' '.join(expected)})")
    for cell in sorted(dead):
        rows.append(f"dead {cell} {layout_cells[cell][0]}")
    rows.append("")
    by_master = collections.Counter(master for master, _ in cone.values())
    for master, count in sorted(by_master.items()):
        rows.append(f"{master:24s} {count:4d}")
    pathlib.Path(args.counts).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
