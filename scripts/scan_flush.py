import argparse
import re
import shlex
import subprocess
import sys

CHAINS = 8
MARGIN = 64


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} scan_flush: {text}")
    sys.exit(0 if passed else 1)


def scan_flops(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.MULTILINE))


def chain_lag(inputs, outputs):
    # The chain length is the delay from scan_in to scan_out, with the output
    # known and equal in every cycle after it.
    cycles = len(inputs)
    for lag in range(1, cycles - MARGIN + 1):
        for inverted in (0, 1):
            matched = all(
                outputs[cycle] == str(int(inputs[cycle - lag]) ^ inverted)
                for cycle in range(lag, cycles))
            if matched:
                return lag, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        verdict(False, "cannot run: no simulation command")

    try:
        flops = scan_flops(options.netlist)
    except OSError as error:
        verdict(False, f"cannot run: {error}")
    if flops == 0:
        verdict(False, f"cannot run: no scan flip-flop in {options.netlist}")
    cycles = flops + MARGIN + 1

    # SIMULATION
    command = command + [f"+cycles={cycles}"]
    print("scan_flush:", " ".join(shlex.quote(word) for word in command))
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        verdict(False, f"cannot run: simulation still running after {options.timeout} s")
    except OSError as error:
        verdict(False, f"cannot run: {error}")
    with open(options.log, "w") as handle:
        handle.write(run.stdout)
        handle.write(run.stderr)
    if run.returncode != 0:
        verdict(False, f"cannot run: simulation exited with {run.returncode}, see {options.log}")

    # SAMPLES
    # Each line gives scan_in and scan_out with chain 7 first.
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    done = None
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN "):
            continue
        sample = re.fullmatch(r"SCAN (\d+) ([01]{8}) ([01xz]{8})", line)
        finish = re.fullmatch(r"SCAN DONE (\d+)", line)
        if finish:
            done = int(finish.group(1))
        elif sample:
            for chain in range(CHAINS):
                inputs[chain].append(sample.group(2)[CHAINS - 1 - chain])
                outputs[chain].append(sample.group(3)[CHAINS - 1 - chain])
        else:
            verdict(False, f"cannot run: unparsed line '{line}'")
    if done != cycles or len(inputs[0]) != cycles:
        verdict(False, f"cannot run: {len(inputs[0])} of {cycles} shift cycles were printed")

    # CHAINS
    lengths = []
    broken = []
    for chain in range(CHAINS):
        lag, inverted = chain_lag(inputs[chain], outputs[chain])
        if lag is None:
            unknown = outputs[chain][-MARGIN:].count("x") + outputs[chain][-MARGIN:].count("z")
            print(f"scan_flush chain {chain}: does not flush, {unknown} of the last {MARGIN} outputs unknown")
            broken.append(chain)
        else:
            print(f"scan_flush chain {chain}: {lag} flip-flops{', inverting' if inverted else ''}")
            lengths.append(lag)

    summary = f"{CHAINS - len(broken)} of {CHAINS} chains flush, {sum(lengths)} of {flops} scan flip-flops on them"
    verdict(not broken and sum(lengths) == flops, summary)


if __name__ == "__main__":
    main()
