#!/usr/bin/env python3
"""Structural check of the early reset in the RTL.

Each clock domain resets in two steps (doc/spec.rst, Clocks, resets and
gating): the early reset clears the port registers between clock edges, and
the late reset, eight cycles of clk or four of aclk later, clears the rest on
an edge. A register that the early reset leaves alone must therefore never
take its next state from a signal that the early reset clears between edges:
in the aperture of its edge such a signal can settle differently in each
register that samples it, and the late reset clears them only later. This
check reads the RTL with Yosys, flattens it, and follows every data input
(D, enables, synchronous resets) of every register, macro and clock gate
that the early reset leaves alone back through the logic to registers and
ports. It fails where the path reaches, in the same clock domain, a register
that the early reset clears asynchronously or the early reset net itself.

The reset logic (spa_reset_ctrl, spa_reset_sync) is left out as a sink: its
delay line samples the early reset by design. Paths that reach another clock
domain's registers are crossings, which the two-stage synchronizers and the
toggle rules cover, and are not followed.

Usage: reset_crossing.py DESIGN_JSON TOP WORK_DIR [RTL_DIR]

RTL_DIR replaces the folder of the design file's RTL files, for a patched
copy. Exit 0 only when the netlist was read, both domains' early resets and
their registers were found, and no path breaks the rule.
"""

import json
import os
import subprocess
import sys

RESET_LOGIC = ("spa_reset_ctrl.sv", "spa_reset_sync.sv")
DOMAINS = {"u_compute_reset": "clk", "u_register_reset": "aclk"}
MACRO_CLOCKS = {"A_CLK", "B_CLK"}
REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
# inputs that are not next-state data
NOT_DATA = {"CLK", "ARST", "ALOAD", "AD", "SET", "CLR"}


def fail(message):
    print(f"FAIL reset_crossing: {message}")
    sys.exit(1)


def read_netlist(design_file, top, work, rtl_dir):
    design = json.load(open(design_file))
    files = design["files"]
    if rtl_dir:
        files = [os.path.join(rtl_dir, os.path.basename(f)) for f in files]
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    libs = [
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    ] + [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{m}_typ_1p20V_25C.lib" for m in design["macros"]]
    for path in libs + files:
        if not os.path.isfile(path):
            fail(f"cannot run: no file {path}")
    out = os.path.join(work, f"{top}.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += f"read_slang -D SYNTHESIS --top {top} {' '.join(files)}; "
    script += f"hierarchy -top {top}; proc; flatten; memory_map; opt_clean; write_json {out}"
    log = os.path.join(work, f"{top}.yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"cannot run: yosys exited {result.returncode}, see {log}")
    netlist = json.load(open(out))
    if top not in netlist["modules"]:
        fail(f"cannot run: no module {top} in {out}")
    return netlist["modules"][top], netlist["modules"]


def name_of(cell_name, cell):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    return f"{cell['type']} at {cell.get('attributes', {}).get('src', '?')}"


def source_file(cell):
    src = cell.get("attributes", {}).get("src", "")
    return os.path.basename(src.split(":")[0]) if src else ""


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: reset_crossing.py DESIGN_JSON TOP WORK_DIR [RTL_DIR]")
    design_file, top, work = sys.argv[1:4]
    rtl_dir = sys.argv[4] if len(sys.argv) == 5 else None
    os.makedirs(work, exist_ok=True)
    module, modules = read_netlist(design_file, top, work, rtl_dir)
    cells = module["cells"]
    netnames = module["netnames"]

    def net_bits(suffix):
        found = [n for n in netnames if n == suffix or n.endswith("." + suffix)]
        found = [n for n in found if n.count(".") == min(x.count(".") for x in found)] if found else []
        if len(found) != 1:
            fail(f"cannot run: net {suffix} found {len(found)} times at the top level of {top}")
        return netnames[found[0]]["bits"]

    # clock roots and early reset nets
    roots = {}
    for port in ("clk", "aclk"):
        if port not in module["ports"]:
            fail(f"cannot run: no port {port} on {top}")
        roots[module["ports"][port]["bits"][0]] = port
    early = {}                             # bit -> domain
    for instance, domain in DOMAINS.items():
        bits = net_bits(f"{instance}.early_n")
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail(f"cannot run: early reset {instance}.early_n is not one signal bit")
        early[bits[0]] = domain

    def directions(cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        fail(f"cannot run: no port directions for cell type {cell['type']}")

    driver = {}                            # bit -> (cell name, port)
    for cname, cell in cells.items():
        for port, bits in cell["connections"].items():
            if directions(cell)[port] == "output":
                for b in bits:
                    if isinstance(b, int):
                        driver[b] = (cname, port)

    def clock_domain(bit, seen=()):
        if bit in roots:
            return roots[bit]
        if bit not in driver or bit in seen:
            return None
        cname, port = driver[bit]
        cell = cells[cname]
        if cell["type"] == "sg13g2_slgcp_1" and port == "GCLK":
            return clock_domain(cell["connections"]["CLK"][0], seen + (bit,))
        return None

    # every sink: registers, macros and the clock gate
    sinks = []                             # (name, domain, early?, data bits, is reset logic)
    for cname, cell in cells.items():
        ctype = cell["type"]
        conn = cell["connections"]
        if ctype in REGISTER_TYPES:
            if "CLK" not in conn:
                fail(f"cannot run: {name_of(cname, cell)} ({ctype}) has no clock")
            domain = clock_domain(conn["CLK"][0])
            resets = conn.get("ARST", []) + conn.get("ALOAD", []) + conn.get("SET", []) + conn.get("CLR", [])
            data = [b for p, bits in conn.items() if p not in NOT_DATA and directions(cell)[p] == "input" for b in bits]
        elif ctype == "sg13g2_slgcp_1":
            domain = clock_domain(conn["CLK"][0])
            resets = []
            data = conn["GATE"] + conn["SCE"]
        elif ctype.startswith("RM_IHPSG13_"):
            clocks = [conn[p][0] for p in MACRO_CLOCKS if p in conn]
            domains = {clock_domain(b) for b in clocks}
            if len(domains) != 1:
                fail(f"cannot run: macro {name_of(cname, cell)} has clocks in domains {domains}")
            domain = domains.pop()
            resets = []
            data = [b for p, bits in conn.items()
                    if p not in MACRO_CLOCKS and directions(cell)[p] == "input" for b in bits]
        elif ctype.startswith("$") or ctype in modules and modules[ctype].get("attributes", {}).get("blackbox"):
            if not ctype.startswith("$"):
                fail(f"cannot run: cell type {ctype} is neither logic, register, macro nor clock gate")
            continue
        else:
            fail(f"cannot run: unknown cell type {ctype}")
        if domain is None:
            fail(f"cannot run: clock of {name_of(cname, cell)} traces to neither clk nor aclk")
        is_early = any(b in early for b in resets)
        if is_early and any(early[b] != domain for b in resets if b in early):
            fail(f"{name_of(cname, cell)} is cleared by the other domain's early reset")
        sinks.append((cname, domain, is_early, data, source_file(cell) in RESET_LOGIC))

    early_registers = {}                   # Q bit -> (name, domain)
    for cname, domain, is_early, data, reset_logic in sinks:
        if is_early:
            cell = cells[cname]
            for b in cell["connections"].get("Q", []):
                if isinstance(b, int):
                    early_registers[b] = (name_of(cname, cell), domain)
    for b, domain in early.items():
        early_registers[b] = (f"early reset of {domain}", domain)

    counts = {d: [0, 0] for d in DOMAINS.values()}
    for cname, domain, is_early, data, reset_logic in sinks:
        counts[domain][0 if is_early else 1] += 1
    for domain, (n_early, n_other) in counts.items():
        if n_early == 0 or n_other == 0:
            fail(f"cannot run: domain {domain} has {n_early} registers on the early reset and {n_other} others")

    # follow the data inputs of every register that the early reset leaves alone
    memo = {}

    def inputs_of(b):
        """The bits that a logic output depends on, or None where the path ends."""
        if b in early_registers or b not in driver:
            return None
        cname, port = driver[b]
        cell = cells[cname]
        ctype = cell["type"]
        if ctype in REGISTER_TYPES or ctype.startswith("RM_IHPSG13_") or ctype == "sg13g2_slgcp_1":
            return None                    # a register that the early reset leaves alone
        return [x for p, bits in cell["connections"].items() if directions(cell)[p] == "input"
                for x in bits if isinstance(x, int)]

    def sources(bit):
        """Early reset bits and outputs of registers on it that feed a bit through logic."""
        stack = [(bit, False)]
        while stack:
            b, expanded = stack.pop()
            if b in memo:
                continue
            ins = inputs_of(b)
            if ins is None:
                memo[b] = frozenset([b]) if b in early_registers else frozenset()
                continue
            if not expanded:
                stack.append((b, True))
                stack.extend((x, False) for x in ins if x not in memo)
                continue
            found = set()
            for x in ins:
                if x not in memo:
                    fail(f"cannot run: a loop through logic at bit {x}")
                found |= memo[x]
            memo[b] = frozenset(found)
        return memo[bit] if isinstance(bit, int) else frozenset()

    violations = []
    checked = 0
    for cname, domain, is_early, data, reset_logic in sinks:
        if is_early or reset_logic:
            continue
        checked += 1
        reached = set()
        for b in data:
            reached |= sources(b)
        bad = sorted({early_registers[b][0] for b in reached if early_registers[b][1] == domain})
        if bad:
            violations.append((name_of(cname, cells[cname]), domain, bad))

    for domain, (n_early, n_other) in sorted(counts.items()):
        print(f"{top}: domain {domain}: {n_early} registers on the early reset, {n_other} others")
    print(f"{top}: {checked} registers, macros and clock gates left alone by the early reset checked")
    for name, domain, bad in violations:
        print(f"  {name} ({domain}) takes its next state from {', '.join(bad)}")
    if violations:
        fail(f"{len(violations)} registers left alone by the early reset sample what it clears between edges")
    print(f"PASS reset_crossing: {top}")


if __name__ == "__main__":
    main()
