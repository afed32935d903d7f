import argparse
import re
import sys

# CLASSES
# The first rule whose start and end patterns both match takes the endpoint.
# Pin names are those of the flat netlist of spa4, under the core u_core.
BUTTERFLY = r"^u_core\.u_butterfly\.g_four\."
RULES = [
    ("port_resets", "ports: rst_n, aresetn", r"^(rst_n|aresetn)$", None),
    ("port_smp", "ports: smp_*", r"^smp_", None),
    ("port_res", "ports: res_*", r"^res_", None),
    ("port_res", "ports: res_*", None, r"^res_"),
    ("port_axi", "ports: axi_*", r"^axi_", None),
    ("port_axi", "ports: axi_*", None, r"^axi_"),
    ("port_bist", "ports: bist_*", r"^bist_", None),
    ("port_bist", "ports: bist_*", None, r"^bist_"),
    ("port_scan", "ports: scan_*, test_mode", r"^(scan_|test_mode$)", None),
    ("port_scan", "ports: scan_*, test_mode", None, r"^scan_"),
    ("wm_read", "working-bank read to DOUT capture",
     r"^u_core\.g_wm\[\d\]\.u_wm_ram\.u_macro/", r"^u_core\.g_wm\[\d\]\.u_wm_ram\.[ab]_q\[\d+\]"),
    ("acc_read", "accumulator-bank read to capture",
     r"^u_core\.g_acc\[\d\]\.u_acc_ram\.u_macro/", r"^u_core\.g_acc\[\d\]\.u_acc_ram\.q\[\d+\]"),
    ("recovery", "reset release (recovery)", None, r"/RESET_B$"),
    ("scan_data", "scan data inputs (SCD)", None, r"/SCD$"),
    ("clock_gates", "clock gate enables", None, r"/GATE$"),
    ("bist_bus", "BIST bus into the macros", None, r"\.u_macro/[AB]_BIST_"),
    ("read_perm", "read permutation", None, r"^u_core\.u_read_perm\.dout\["),
    ("adder_ranks", "butterfly adder ranks", None,
     BUTTERFLY + r"(first_real|first_imag|scaled|scale_over|exponent_held)\["),
    ("twiddle_table", "twiddle table", None, BUTTERFLY + r"(cos_part|sin_part)\["),
    ("multiply_lane1", "twiddle multiply, lane 1", None,
     BUTTERFLY + r"g_multiply\[1\]\.u_cmul\.(sum|carry)_vector\["),
    ("multiply_lane2", "twiddle multiply, lane 2", None,
     BUTTERFLY + r"g_multiply\[2\]\.u_cmul\.(sum|carry)_vector\["),
    ("multiply_lane3", "twiddle multiply, lane 3", None,
     BUTTERFLY + r"g_multiply\[3\]\.u_cmul\.(sum|carry)_vector\["),
    ("product_sums", "product sums, rounding, saturation", None,
     BUTTERFLY + r"(g_multiply\[\d\]\.u_cmul\.(result\[|overflow\$)|lane0_middle\[|lane0_late\[|"
     r"scale_over_middle\[|scale_over_late\[)"),
    ("write_perm", "write permutation", None, r"^u_core\.u_write_perm\.dout\["),
    ("wm_inputs", "working-bank address, data, enables", None, r"^u_core\.g_wm\[\d\]\.u_wm_ram\.u_macro/"),
    ("power_units", "power units", None,
     r"^u_core\.u_accum\.(g_power\[\d\]\.u_power\.|power_pair\[|down_hold\[|up_delay\[)"),
    ("accumulator_add", "accumulator add and write", None,
     r"^u_core\.(u_accum\.(sum\[|saturated\[|acc_din\[)|g_acc\[\d\]\.u_acc_ram\.u_macro/)"),
    ("window_multiply", "framer window multiply", None, r"^u_core\.u_framer\.group_word\["),
    ("control", "control", None,
     r"^(u_core\.(u_pass_seq|u_frame_ctrl|u_accum|u_readout|u_regs|u_status|u_bist|u_framer|u_sample_in|"
     r"u_compute_reset|u_register_reset|u_compute_up_sync|u_register_up_sync|u_root_gate)\.|"
     r"u_core\.bist_en_q\$|spare_\d+_flop/)"),
]
UNCLASSIFIED = ("unclassified", "unclassified")

LINE = re.compile(r"^(\S+) \(([^()]+)\)\s+(\S+) \(([^()]+)\)\s+(-?\d+\.\d+)$")
HEADER = re.compile(r"^# (\w+) (-?\d+(?:\.\d+)?)$")


def fail(message):
    print(f"budget_classes: {message}", file=sys.stderr)
    sys.exit(2)


def read_report(path):
    totals = {}
    endpoints = {}
    table_seen = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header and not table_seen:
                totals[header.group(1)] = float(header.group(2))
                continue
            if re.match(r"^Startpoint\s+Endpoint\s+Slack$", line):
                table_seen = True
                continue
            if re.match(r"^-+$", line) or line.strip() == "":
                continue
            match = LINE.match(line)
            if not match or not table_seen:
                fail(f"{path}:{number}: cannot parse: {line!r}")
            start, _, end, _, text = match.groups()
            # A slack that prints as -0.000000 still fails, as the timer counts it.
            slack = (float(text), text.startswith("-"))
            # An endpoint in two path groups counts once, at its worse slack.
            if end not in endpoints or slack[0] < endpoints[end][1][0]:
                endpoints[end] = (start, slack)
    if not table_seen:
        fail(f"{path}: no endpoint table")
    for key in ("worst_slack", "violating_endpoints"):
        if key not in totals:
            fail(f"{path}: no '# {key}' line")
    return totals, endpoints


def classify(start, end):
    for key, label, start_pattern, end_pattern in RULES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return key, label
    return UNCLASSIFIED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", help="write each class's worst endpoint here")
    parser.add_argument("--failing", help="write every failing endpoint with its class here")
    parser.add_argument("--summary", help="write the table as tab-separated rows here")
    arguments = parser.parse_args()

    totals, endpoints = read_report(arguments.report)
    order = []
    labels = {}
    for key, label, _, _ in RULES + [UNCLASSIFIED + (None, None)]:
        if key not in labels:
            order.append(key)
            labels[key] = label
    classes = {key: {"count": 0, "failing": 0, "worst": None, "tns": 0.0} for key in order}
    failing_rows = []
    for end, (start, (slack, negative)) in endpoints.items():
        key, _ = classify(start, end)
        row = classes[key]
        row["count"] += 1
        if negative:
            row["failing"] += 1
            row["tns"] += slack
            failing_rows.append((slack, key, start, end))
        if row["worst"] is None or slack < row["worst"][0]:
            row["worst"] = (slack, start, end)

    # TABLE
    print(f"{'class':<40} {'endpoints':>9} {'failing':>7} {'worst ns':>9} {'tns ns':>9}  worst endpoint")
    for key in order:
        row = classes[key]
        worst = f"{row['worst'][0]:9.3f}" if row["worst"] else f"{'-':>9}"
        where = row["worst"][2] if row["worst"] else ""
        print(f"{labels[key]:<40} {row['count']:>9} {row['failing']:>7} {worst} {row['tns']:9.3f}  {where}")
    count = sum(row["count"] for row in classes.values())
    failing = sum(row["failing"] for row in classes.values())
    worst_slack = min(slack for _, (slack, _) in endpoints.values())
    print(f"{'total':<40} {count:>9} {failing:>7} {worst_slack:9.3f} {sum(row['tns'] for row in classes.values()):9.3f}")
    print(f"timer: worst slack {totals['worst_slack']:.3f} ns, {int(totals['violating_endpoints'])} failing endpoints")

    if arguments.worst:
        with open(arguments.worst, "w") as out:
            for key in order:
                if classes[key]["worst"]:
                    slack, start, end = classes[key]["worst"]
                    out.write(f"{key}\t{slack:.3f}\t{start}\t{end}\n")
    if arguments.summary:
        with open(arguments.summary, "w") as out:
            for key in order:
                row = classes[key]
                worst = f"{row['worst'][0]:.3f}" if row["worst"] else "-"
                out.write(f"{key}\t{labels[key]}\t{row['count']}\t{row['failing']}\t{worst}\t{row['tns']:.3f}\n")
    if arguments.failing:
        with open(arguments.failing, "w") as out:
            for slack, key, start, end in sorted(failing_rows):
                out.write(f"{slack:.3f}\t{key}\t{start}\t{end}\n")

    # CONSISTENCY
    # The sorted counts must add up to the timer's own, or an endpoint was lost.
    if failing != int(totals["violating_endpoints"]):
        fail(f"{failing} failing endpoints sorted, the timer counts {int(totals['violating_endpoints'])}")
    if abs(worst_slack - totals["worst_slack"]) > 0.0015:
        fail(f"worst slack {worst_slack:.3f} ns in the table, {totals['worst_slack']:.3f} ns from the timer")


if __name__ == "__main__":
    main()
