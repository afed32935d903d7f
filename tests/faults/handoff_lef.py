import re
import sys

source, target, item = sys.argv[1:4]
text = open(source).read()


def pin_block(name):
    match = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", text, re.S)
    if not match:
        sys.exit(f"no pin {name} in {source}")
    return match


def first_rect(block):
    return re.search(r"RECT\s+[-0-9. ]+;", block).group(0)


if item == "lef_size":
    # THE MACRO TEN MICRONS WIDER THAN THE DIE
    size = re.search(r"SIZE ([0-9.]+) BY", text)
    spoiled = text.replace(size.group(0), f"SIZE {float(size.group(1)) + 10:.3f} BY", 1)

elif item == "lef_pins":
    # A SAMPLE PIN AND A RESULT PIN SWAP PLACES
    # The result pin is taken on the sample pin's layer, so every hole in the
    # obstructions keeps a pin of its layer.
    west = pin_block("smp_valid").group(0)
    layer = re.search(r"LAYER (\S+) ;", west).group(1)
    east = None
    for name in re.findall(r"\n  PIN (res_\S+)\n", text):
        block = pin_block(name).group(0)
        if re.search(r"LAYER (\S+) ;", block).group(1) == layer:
            east = block
            break
    if east is None:
        sys.exit(f"no result pin on {layer} in {source}")
    west_rect, east_rect = first_rect(west), first_rect(east)
    spoiled = text.replace(west, west.replace(west_rect, east_rect)).replace(east, east.replace(east_rect, west_rect))

elif item == "lef_supply":
    # A VDD STRAP AND A VSS STRAP SWAP NETS
    power = pin_block("VDD").group(0)
    ground = pin_block("VSS").group(0)
    power_rect, ground_rect = first_rect(power), first_rect(ground)
    spoiled = text.replace(power, power.replace(power_rect, ground_rect)).replace(
        ground, ground.replace(ground_rect, power_rect))

elif item == "lef_obstructions":
    # ONE METAL4 OBSTRUCTION DROPPED
    obstructions = re.search(r"\n  OBS\n.*?\n  END\n", text, re.S).group(0)
    metal4 = re.search(r"LAYER Metal4 ;\n(\s*RECT[^\n]*\n)", obstructions)
    spoiled = text.replace(obstructions, obstructions.replace(metal4.group(0), "LAYER Metal4 ;\n", 1))

elif item == "lef_topmetal2":
    # A SMALL TOPMETAL2 OBSTRUCTION
    spoiled = text.replace("\n  OBS\n", "\n  OBS\n    LAYER TopMetal2 ;\n     RECT 100.000 100.000 110.000 110.000 ;\n", 1)

elif item == "lef_frozen":
    # ONE SAMPLE PIN RECTANGLE HALF A MICRON NORTH
    pin = pin_block("smp_valid").group(0)
    rect = first_rect(pin)
    x1, y1, x2, y2 = (float(value) for value in rect.split()[1:5])
    spoiled = text.replace(pin, pin.replace(rect, f"RECT {x1:.3f} {y1 + 0.5:.3f} {x2:.3f} {y2 + 0.5:.3f} ;", 1))

else:
    sys.exit(f"no fault for {item}")

if spoiled == text:
    sys.exit(f"{item}: nothing changed in {source}")
open(target, "w").write(spoiled)
print(f"{item}: spoiled copy of {source} in {target}")
