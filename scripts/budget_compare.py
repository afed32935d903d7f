import argparse
import sys

from budget_classes import classify, read_report


def read(path):
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"budget_compare: {path}:{number}: {len(fields)} fields, 6 expected")
            key, label, count, failing, worst, _ = fields
            rows[key] = (label, int(count), int(failing), worst)
    return rows


# PROJECTION
# A new placement plus what the stages after placement did to a base placement: per class from the
# worst slacks, and per endpoint for every endpoint that all three databases time.
def project(folders, keys):
    placed, base, routed = [read(f"{folder}/classes.tsv") for folder in folders]
    worst = {}
    for key in keys:
        values = [table[key][3] for table in (placed, base, routed)]
        worst[key] = "-" if "-" in values else f"{float(values[0]) + float(values[2]) - float(values[1]):.3f}"
    endpoints = [read_report(f"{folder}/endpoints.rpt")[1] for folder in folders]
    common = set(endpoints[0]) & set(endpoints[1]) & set(endpoints[2])
    failing = {key: 0 for key in keys}
    for end in common:
        slacks = [table[end][1][0] for table in endpoints]
        if slacks[0] + slacks[2] - slacks[1] < 0:
            key, _ = classify(endpoints[0][end][0], end)
            failing[key] += 1
    return worst, failing, len(endpoints[0]) - len(common)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--project", nargs=3, metavar=("PLACED", "BASE", "ROUTED"),
                        help="add the column PLACED + (ROUTED - BASE)")
    arguments = parser.parse_args()

    tables = [read(f"{folder}/classes.tsv") for folder in arguments.folders]
    keys = list(tables[0])
    for folder, table in zip(arguments.folders, tables):
        if list(table) != keys:
            sys.exit(f"budget_compare: {folder} has other classes")
    if arguments.project:
        worst, failing, missing = project(arguments.project, keys)

    names = [folder.rstrip("/").split("/")[-1] for folder in arguments.folders]
    if arguments.project:
        names.append("projection")
    print(f"{'class':40}" + "".join(f"{name:>22}" for name in names))
    for key in keys:
        cells = [f"{table[key][3]:>14} ({table[key][2]:>4})" for table in tables]
        if arguments.project:
            cells.append(f"{worst[key]:>14} ({failing[key]:>4})")
        print(f"{tables[0][key][0]:40}" + "".join(f"{cell:>22}" for cell in cells))
    totals = [sum(row[2] for row in table.values()) for table in tables]
    if arguments.project:
        totals.append(sum(failing.values()))
    print(f"{'failing endpoints':40}" + "".join(f"{total:>22}" for total in totals))
    if arguments.project:
        print(f"projection: {missing} endpoints of {arguments.project[0]} are not timed in all three")


if __name__ == "__main__":
    main()
