import argparse
import re
import sys

import klayout.db as db

# Port edges and pin layers of the floorplan, by port name.
EDGES = [
    (r"smp_.*|clk|rst_n", "west", {"Metal3", "Metal5"}),
    (r"res_.*|axi_.*|aclk|aresetn", "east", {"Metal3", "Metal5"}),
    (r"bist_.*|scan_.*|test_mode", "south", {"Metal2", "Metal4"}),
]
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYERS = {"TopMetal2", "TopVia2"}


class CannotRun(Exception):
    pass


def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(str(error))
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.at = 0
        self.path = path

    def next(self):
        if self.at >= len(self.tokens):
            raise CannotRun(f"{self.path} ends early")
        self.at += 1
        return self.tokens[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise CannotRun(f"'{word}' is no number in {self.path}")


def read_shapes(reader, units, shapes):
    """Reads the shapes of a PORT or OBS up to its END, as (layer, polygon in database units)."""
    layer = None
    while (word := reader.next()) != "END":
        words = reader.statement()
        if word == "LAYER":
            layer = words[0]
            continue
        if word not in ("RECT", "POLYGON") or layer is None:
            raise CannotRun(f"unparsed {word} {' '.join(words)} in {reader.path}")
        if words[0] == "MASK":
            words = words[2:]
        values = [round(reader.number(value) * units) for value in words]
        if word == "RECT" and len(values) == 4:
            shapes.append((layer, db.Polygon(db.Box(*values))))
        elif word == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
            points = [db.Point(values[index], values[index + 1]) for index in range(0, len(values), 2)]
            shapes.append((layer, db.Polygon(points)))
        else:
            raise CannotRun(f"unparsed {word} {' '.join(words)} in {reader.path}")


def read_lef(path, top, units):
    reader = Reader(tokens_of(path), path)
    macro = None
    while reader.at < len(reader.tokens):
        word = reader.next()
        if word == "MACRO" and reader.tokens[reader.at] == top:
            macro = {"name": reader.next(), "pins": {}, "obstructions": [], "size": None,
                     "origin": (0, 0), "foreign": (0, 0), "class": None}
            break
    if macro is None:
        raise CannotRun(f"no MACRO {top} in {path}")

    while (word := reader.next()) != "END":
        if word == "PIN":
            name = reader.next()
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while (word := reader.next()) != "END":
                if word == "PORT":
                    read_shapes(reader, units, pin["shapes"])
                    continue
                words = reader.statement()
                if word == "DIRECTION":
                    pin["direction"] = words[0]
                elif word == "USE":
                    pin["use"] = words[0]
            if reader.next() != name:
                raise CannotRun(f"PIN {name} ends under another name in {path}")
            macro["pins"][name] = pin
        elif word == "OBS":
            read_shapes(reader, units, macro["obstructions"])
        else:
            words = reader.statement()
            if word == "SIZE":
                macro["size"] = (round(reader.number(words[0]) * units), round(reader.number(words[2]) * units))
            elif word == "ORIGIN":
                macro["origin"] = tuple(round(reader.number(value) * units) for value in words[:2])
            elif word == "FOREIGN" and len(words) >= 3:
                macro["foreign"] = tuple(round(reader.number(value) * units) for value in words[1:3])
            elif word == "CLASS":
                macro["class"] = words[0]
    if reader.next() != top:
        raise CannotRun(f"MACRO {top} ends under another name in {path}")
    return macro


def read_def(path):
    """Gives the die, the ports with direction and use, and the supply straps on the supply layer."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    units = None
    die = None
    ports = {}
    straps = {}
    section = None
    statement = ""
    net = None
    stripe = re.compile(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(values) != 4:
                raise CannotRun(f"die of {path} is no rectangle")
            die = db.Box(*values)
        elif words[0] in ("PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "PINS":
            statement += " " + line
            if line.rstrip().endswith(";"):
                name = re.match(r"\s*- (\S+)", statement)
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                if not name or not direction:
                    raise CannotRun(f"unparsed pin in {path}: {statement.strip()[:80]}")
                ports[name.group(1)] = (direction.group(1), use.group(1) if use else "SIGNAL")
                statement = ""
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            if SUPPLY_LAYER not in words:
                continue
            match = stripe.match(line)
            if not match or match.group(1) != SUPPLY_LAYER:
                raise CannotRun(f"unparsed {SUPPLY_LAYER} wiring in {path}: {line.strip()}")
            width = int(match.group(2))
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if x1 == x2:
                box = db.Box(x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
            elif y1 == y2:
                box = db.Box(min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
            else:
                raise CannotRun(f"slanted {SUPPLY_LAYER} wire in {path}: {line.strip()}")
            straps.setdefault(net, db.Region()).insert(box)
    if units is None or die is None or not ports:
        raise CannotRun(f"no units, die or pins in {path}")
    return units, die, ports, straps


def spacings(path, layers):
    """Gives the largest spacing that the technology LEF asks on each layer, in microns."""
    found = {}
    layer = None
    table = False
    for line in open(path):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2 and words[-1] != ";":
            layer = words[1]
            table = False
        elif words[0] == "END":
            layer = None
        elif layer in layers and words[0] == "SPACING":
            found[layer] = max(found.get(layer, 0.0), float(words[1]))
        elif layer in layers and words[0] == "SPACINGTABLE":
            table = True
        elif layer in layers and table and words[0] == "WIDTH":
            values = [float(word) for word in words[2:] if word != ";"]
            found[layer] = max([found.get(layer, 0.0)] + values)
            table = words[-1] != ";"
    missing = [name for name in layers if name not in found]
    if missing:
        raise CannotRun(f"no spacing for {', '.join(missing)} in {path}")
    return found


def edge_of(name):
    for pattern, edge, layers in EDGES:
        if re.fullmatch(pattern, name):
            return edge, layers
    return None, None


def verdict(results, item, passed, text):
    results.append((item, passed))
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--key", default="handoff_lef")
    options = parser.parse_args()

    results = []
    try:
        units, die, ports, straps = read_def(options.def_file)
        macro = read_lef(options.lef, options.top, units)
        clearances = spacings(options.tech_lef, BLOCKED_LAYERS)
    except CannotRun as error:
        print(f"FAIL {options.key}: cannot run: {error}")
        sys.exit(1)
    width, height = die.width(), die.height()
    print(f"{options.key}: {options.lef} against {options.def_file}, {len(macro['pins'])} pins")

    # SIZE
    size = macro["size"]
    text = (f"class {macro['class']}, size {size[0] / units:.2f} x {size[1] / units:.2f} um" if size else "no SIZE")
    verdict(results, "lef_size",
            size == (width, height) and die.left == 0 and die.bottom == 0 and macro["class"] == "BLOCK"
            and macro["origin"] == (0, 0) and macro["foreign"] == (0, 0),
            f"{text}, origin {macro['origin']}, die {width / units:.2f} x {height / units:.2f} um from (0 0)")

    # SIGNAL PINS
    misplaced = []
    counts = {"west": 0, "east": 0, "south": 0}
    edges = {"west": lambda box: box.left == 0, "east": lambda box: box.right == width,
             "south": lambda box: box.bottom == 0}
    signals = {name for name, (direction, use) in ports.items() if use not in ("POWER", "GROUND")}
    for name in sorted(signals):
        edge, layers = edge_of(name)
        pin = macro["pins"].get(name)
        if edge is None:
            misplaced.append(f"{name} has no edge in the floorplan")
            continue
        if pin is None or not pin["shapes"]:
            misplaced.append(f"{name} has no pin")
            continue
        if pin["direction"] != ports[name][0]:
            misplaced.append(f"{name} is {pin['direction']}, the layout {ports[name][0]}")
        for layer, polygon in pin["shapes"]:
            box = polygon.bbox()
            if layer not in layers or not edges[edge](box):
                misplaced.append(f"{name} on {layer} at ({box.left / units:.2f} {box.bottom / units:.2f}), wants {edge}")
        counts[edge] += 1
    extra = sorted(name for name, pin in macro["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in signals)
    misplaced += [f"{name} is no port of the layout" for name in extra]
    verdict(results, "lef_pins", not misplaced,
            f"west {counts['west']}, east {counts['east']}, south {counts['south']} ports, "
            f"{len(misplaced)} off their edge or layer {misplaced[:4]}")

    # SUPPLY PINS
    faults = []
    supply_count = 0
    for use in ("POWER", "GROUND"):
        names = [name for name, pin in macro["pins"].items() if pin["use"] == use]
        if not names:
            faults.append(f"no {use} pin")
        for name in names:
            strap_region = straps.get(name, db.Region())
            pin_region = db.Region()
            for layer, polygon in macro["pins"][name]["shapes"]:
                if layer != SUPPLY_LAYER:
                    faults.append(f"{name} on {layer}")
                else:
                    pin_region.insert(polygon)
                    supply_count += 1
            off = pin_region - strap_region
            bare = strap_region - pin_region
            if pin_region.is_empty():
                faults.append(f"{name} has no {SUPPLY_LAYER} shape")
            if not off.is_empty():
                faults.append(f"{name} has {off.area() / units ** 2:.1f} um2 off its straps at {off.bbox()}")
            if not bare.is_empty():
                faults.append(f"{name} has {bare.area() / units ** 2:.1f} um2 of straps without a pin at {bare.bbox()}")
    verdict(results, "lef_supply", not faults,
            f"{supply_count} supply shapes on {SUPPLY_LAYER} against the layout's straps, {len(faults)} faults {faults[:4]}")

    # OBSTRUCTIONS
    faults = []
    die_region = db.Region(die)
    for layer in BLOCKED_LAYERS:
        blocked = db.Region()
        pins = db.Region()
        for shape_layer, polygon in macro["obstructions"]:
            if shape_layer == layer:
                blocked.insert(polygon)
        for pin in macro["pins"].values():
            for shape_layer, polygon in pin["shapes"]:
                if shape_layer == layer:
                    pins.insert(polygon)
        clearance = round(clearances[layer] * units)
        open_area = die_region - blocked - pins.sized(clearance)
        over_pins = blocked & pins
        if not open_area.is_empty():
            faults.append(f"{layer} open over {open_area.area() / units ** 2:.2f} um2 at {open_area.bbox()}")
        if not over_pins.is_empty():
            faults.append(f"{layer} blocked over {over_pins.area() / units ** 2:.2f} um2 of pins at {over_pins.bbox()}")
    verdict(results, "lef_obstructions", not faults,
            f"{', '.join(BLOCKED_LAYERS)} blocked outside the pins and their spacing, {len(faults)} faults {faults[:4]}")

    # TOPMETAL2
    drawn = [layer for layer, _ in macro["obstructions"] if layer in FREE_LAYERS]
    for name, pin in macro["pins"].items():
        drawn += [f"{name} on {layer}" for layer, _ in pin["shapes"] if layer in FREE_LAYERS]
    verdict(results, "lef_topmetal2", not drawn, f"{len(drawn)} shapes on {', '.join(sorted(FREE_LAYERS))} {drawn[:4]}")

    failed = [item for item, passed in results if not passed]
    if failed:
        print(f"FAIL {options.key}: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS {options.key}: size, pin edges and layers, supply pins, obstructions, nothing on TopMetal2")


if __name__ == "__main__":
    main()
