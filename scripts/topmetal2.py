import argparse
import sys

import klayout.db as db

# TM2.bR: lines at least this far apart where one is wider than WIDE_UM and
# they run side by side for more than RUN_UM.
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} topmetal2: {text}")
    sys.exit(0 if passed else 1)


def layer_numbers(layer_map, name):
    """GDS layer and datatypes of one layer in the flow's DEF to GDS map."""
    numbers = set()
    with open(layer_map) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == name and words[2].isdigit():
                numbers.add((int(words[2]), int(words[3])))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    options = parser.parse_args()

    numbers = layer_numbers(options.layer_map, options.layer)
    if not numbers:
        verdict(False, f"cannot run: {options.layer} is not in {options.layer_map}")
    gds_layers = {number for number, _ in numbers}

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        verdict(False, f"cannot run: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        verdict(False, f"cannot run: {len(tops)} top cells in {options.gds}")
    top = tops[0]

    # EVERYTHING ON THE LAYER
    # Every datatype of the layer counts, drawing, pins, labels and fill alike.
    shapes = 0
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in gds_layers:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        if count:
            print(f"topmetal2: {count} shapes on {info.layer}/{info.datatype}")
        shapes += count
        metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()

    # WIDE LINE SPACING
    # Wide parts survive shrinking by half the width and growing back. A close
    # pair counts where either of its edges lies on a wide part.
    half = int(round(WIDE_UM / 2 / layout.dbu)) + 1
    wide = metal.sized(-half).sized(half).sized(1)
    pairs = metal.space_check(
        int(round(SPACE_UM / layout.dbu)), False, db.Metrics.Euclidian, None,
        int(round(RUN_UM / layout.dbu)) + 1, None)
    close = [pair for pair in pairs.each()
             if db.Edges([pair.first, pair.second]).interacting(wide).count() > 0]
    print(f"topmetal2: {wide.count()} wide parts, {len(close)} places closer than {SPACE_UM:g} um"
          f" over a run of more than {RUN_UM:g} um")
    for pair in close[:5]:
        print(f"topmetal2: too close at {pair.bbox().to_dtype(layout.dbu)}")

    summary = (f"{shapes} shapes on {options.layer} in {top.name}, {len(close)} {options.layer}"
               f" spacing violations (TM2.bR)")
    verdict(shapes == 0 and not close, summary)


if __name__ == "__main__":
    main()
