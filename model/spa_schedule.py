#!/usr/bin/env python3
import argparse
import os
import sys
from collections import deque

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spa_model as model  # noqa: E402

CLOCK_MHZ = 133.0
FIFO_DEPTH = 8
PASS_WRITE = 8   # port B write, cycles after the port A read of the same butterfly
TURNAROUND = 9   # last issue of a pass to first issue of the next, same frame

# Sample on the port to its write group in the FIFO: input register, window
# lookup, product and group register.
FRAMER_LATENCY = 4

# Last group written to the frame's job taking part in the issue choice.
JOB_LATENCY = 1

# Fused pass, cycles after the issue: butterfly result at 7, two power stages,
# then each accumulator bank reads four bins and writes their sums four cycles
# later (R R R R W W W W).
ACC_READ = 7
ACC_WRITE = ACC_READ + 4

# Readout: bank read, capture beside the macro, stream register.
READOUT_LATENCY = 3


def issue_spacing(lanes):
    return 4 // lanes


def fused_spacing(lanes):
    # The four power units take a fused butterfly every second cycle at
    # either lane count, the rate of the single-port accumulator banks.
    return 2


class Frame:
    def __init__(self, ident, down, beam, samples):
        self.ident = ident
        self.down = down
        self.beam = beam
        self.samples = samples
        self.slot = None
        self.partner = None
        self.last_sample = None
        self.groups_written = 0


class Job:
    def __init__(self, frame, ready):
        self.frame = frame
        self.ready = ready
        self.passes = 4
        self.p = 0
        self.index = 0
        self.pass_end = None
        self.last_issue = None
        self.first_issue = None
        self.last_write = None
        self.issue_done = False
        self.bubbles = 0


class Violation(Exception):
    pass


def valid_pattern(numerator, denominator, cycles):
    phase = 0
    pattern = []
    for _ in range(cycles):
        phase += numerator
        if phase >= denominator:
            phase -= denominator
            pattern.append(True)
        else:
            pattern.append(False)
    return pattern


class Engine:
    def __init__(self, numerator, denominator, pairs, seed=1, turnaround=TURNAROUND, data=True,
                 pass_write=PASS_WRITE, lanes=4):
        self.spacing = issue_spacing(lanes)
        self.fused_spacing = fused_spacing(lanes)
        self.last_issue = None
        self.turnaround = turnaround
        self.pass_write = pass_write
        self.data = data
        rng = np.random.default_rng(seed)

        self.frames = []
        for k in range(2 * pairs):
            samples = [(int(a), int(b)) for a, b in rng.integers(-2048, 2048, size=(model.POINTS, 2))]
            self.frames.append(Frame(k, k % 2 == 1, (k // 8) % model.BEAMS, samples))

        cycles = int(2 * pairs * model.POINTS * denominator / numerator) + 4000
        self.valid = valid_pattern(numerator, denominator, cycles)
        self.cycles = cycles

        self.memory = model.WorkingMemory()
        self.accumulator = model.Accumulator()
        self.tags = {}
        self.pending = {}
        self.acc_pending = {}
        self.acc_last = {}

        self.free_slots = list(range(model.SLOTS))
        self.slots_peak = 0
        self.groups = deque()
        self.fifo_peak = 0
        self.jobs = deque()
        self.job = None
        self.port_b = {}
        self.acc_ops = {}
        self.violations = []
        self.overflows = 0
        self.pair_jobs = {}

    # WORD CHECKS

    def check_read(self, cycle, words, expected, what):
        for word in words:
            if word in self.pending:
                self.violations.append((cycle, what, word, "write pending at cycle %d" % self.pending[word]))
            elif self.tags.get(word) != expected:
                self.violations.append((cycle, what, word, "last write %s, expected %s" % (self.tags.get(word), expected)))

    def write_words(self, words, values, tag):
        for word in words:
            self.tags[word] = tag
            self.pending.pop(word, None)
        if self.data:
            self.memory.write(words, values)

    # ENGINE ISSUE

    def engine_step(self, cycle):
        if self.last_issue is not None and cycle < self.last_issue + self.spacing:
            return False

        if self.job is None or self.job.issue_done:
            if self.jobs and self.jobs[0].ready <= cycle:
                self.job = self.jobs.popleft()
            else:
                return False

        job = self.job
        frame = job.frame
        fused = frame.down and job.p == 3

        # The fused pass reads up words on port B, so it also waits for the
        # last write of pass 2 to leave port B.
        turnaround = max(self.turnaround, self.pass_write + 1) if fused else self.turnaround
        if job.index == 0 and job.p > 0 and cycle < job.pass_end + turnaround:
            return False
        if fused and job.index > 0 and cycle < job.last_issue + self.fused_spacing:
            return False
        if not fused and self.fifo_count(cycle) >= FIFO_DEPTH:
            job.bubbles += 1
            return False

        i = model.fused_index(job.index) if fused else job.index
        n, _, words = model.butterfly_words(frame.slot, job.p, i)
        expected = ("framer", frame.ident) if job.p == 0 else ("pass", frame.ident, job.p - 1)
        self.check_read(cycle, words, expected, "pass %d read" % job.p)

        outputs = None
        if self.data:
            outputs, flags = model.butterfly(self.memory.read(words), model.exponent_of(job.p, n))
            self.overflows += sum(flags)

        if fused:
            _, _, up_words = model.butterfly_words(frame.partner.slot, 3, i)
            self.port_b_event(cycle + 1, ("up", up_words, frame, i, outputs))
        else:
            write = cycle + self.pass_write
            for word in words:
                self.pending[word] = write
            self.port_b_event(write, ("write", words, outputs, ("pass", frame.ident, job.p)))

        if job.first_issue is None:
            job.first_issue = cycle
        job.last_issue = cycle
        self.last_issue = cycle
        job.index += 1
        if job.index == model.GROUPS:
            job.index = 0
            job.pass_end = cycle
            job.p += 1
            if job.p == job.passes:
                job.issue_done = True
                if not frame.down:
                    job.last_write = cycle + self.pass_write
        return True

    def port_b_event(self, cycle, event):
        if cycle in self.port_b:
            raise Violation("two port B accesses in cycle %d" % cycle)
        self.port_b[cycle] = event

    def port_b_step(self, cycle):
        event = self.port_b.pop(cycle, None)
        if event is None:
            return False

        if event[0] == "write":
            _, words, values, tag = event
            self.write_words(words, values, tag)
            return True

        _, up_words, frame, i, outputs = event
        up = frame.partner
        self.check_read(cycle, up_words, ("pass", up.ident, 3), "fused up read")
        up_values = self.memory.read(up_words) if self.data else [None] * 4

        issue = cycle - 1
        bank = i >> 4
        for q, k in enumerate(model.bin_lanes(i)):
            powers = None
            if self.data:
                powers = (model.power(up_values[q]), model.power(outputs[q]))
            self.acc_event(issue + ACC_READ + q, bank, ("read", frame.beam, k, frame.ident))
            self.acc_event(issue + ACC_WRITE + q, bank, ("write", frame.beam, k, powers))
            self.acc_pending[(frame.beam, k)] = (frame.ident, issue + ACC_WRITE + q)
        if i == model.fused_index(model.GROUPS - 1):
            self.commit_end(frame, issue + ACC_WRITE + 3)
        return True

    # ACCUMULATOR BANKS

    def acc_event(self, cycle, bank, event):
        ops = self.acc_ops.setdefault(cycle, {})
        if bank in ops:
            raise Violation("two accesses to accumulator bank %d in cycle %d" % (bank, cycle))
        ops[bank] = event

    def acc_step(self, cycle):
        ops = self.acc_ops.pop(cycle, {})
        for bank, event in ops.items():
            if event[0] == "read":
                _, beam, k, owner = event
                pending = self.acc_pending.get((beam, k))
                if pending is not None and pending[0] != owner:
                    self.violations.append((cycle, "bin read", (beam, k), "write pending at cycle %d" % pending[1]))
            else:
                _, beam, k, powers = event
                self.acc_last[(beam, k)] = cycle
                self.acc_pending.pop((beam, k), None)
                if powers is not None:
                    self.accumulator.add(beam, k, *powers)

    def commit_end(self, frame, cycle):
        job = self.pair_jobs[frame.ident // 2][1]
        job.last_write = cycle
        self.release.append((cycle, frame))

    # FRAMER

    def fifo_count(self, cycle):
        count = 0
        for group in self.groups:
            if group[0] > cycle:
                break
            count += 1
        return count

    def framer_step(self, cycle, port_a, port_b):
        count = self.fifo_count(cycle)
        self.fifo_peak = max(self.fifo_peak, count)
        if count > FIFO_DEPTH:
            raise Violation("write FIFO overflow in cycle %d" % cycle)
        if count == 0 or (port_a and port_b):
            return

        _, frame, group = self.groups.popleft()
        words = [(model.bank_of(4 * group + q), model.address_of(frame.slot, 4 * group + q)) for q in range(4)]
        values = None
        if self.data:
            values = [(model.window_sample(i, 4 * group + q), model.window_sample(qq, 4 * group + q))
                      for q, (i, qq) in enumerate(frame.samples[4 * group:4 * group + 4])]
        for word in words:
            if word in self.pending:
                raise Violation("framer write to a word with an engine write pending")
        self.write_words(words, values, ("framer", frame.ident))

        frame.groups_written += 1
        if frame.groups_written == model.GROUPS:
            job = Job(frame, cycle + JOB_LATENCY)
            self.jobs.append(job)
            pair = frame.ident // 2
            self.pair_jobs.setdefault(pair, [None, None])[1 if frame.down else 0] = job

    # RUN

    def run(self):
        self.release = []
        frame_index = 0
        sample_index = 0

        for cycle in range(self.cycles):
            for entry in [r for r in self.release if r[0] < cycle]:
                self.release.remove(entry)
                self.free_slots += [entry[1].slot, entry[1].partner.slot]
                self.free_slots.sort()

            port_a = self.engine_step(cycle)
            port_b = self.port_b_step(cycle)
            self.framer_step(cycle, port_a, port_b)
            self.acc_step(cycle)

            if self.valid[cycle] and frame_index < len(self.frames):
                frame = self.frames[frame_index]
                if sample_index == 0:
                    if not self.free_slots:
                        raise Violation("no free slot for frame %d in cycle %d" % (frame.ident, cycle))
                    frame.slot = self.free_slots.pop(0)
                    if frame.down:
                        frame.partner = self.frames[frame_index - 1]
                    self.slots_peak = max(self.slots_peak, model.SLOTS - len(self.free_slots))
                if sample_index % 4 == 3:
                    self.groups.append((cycle + FRAMER_LATENCY, frame, sample_index // 4))
                sample_index += 1
                if sample_index == model.POINTS:
                    frame.last_sample = cycle
                    sample_index = 0
                    frame_index += 1

            engine_busy = self.jobs or (self.job is not None and not self.job.issue_done)
            idle = not (engine_busy or self.groups or self.port_b or self.acc_ops)
            if idle and frame_index == len(self.frames):
                break
        return self

    # RESULTS

    def pair_figures(self):
        figures = []
        for pair, (up, down) in sorted(self.pair_jobs.items()):
            if up is None or down is None or down.last_write is None:
                continue
            busy = set(range(up.first_issue, up.last_write + 1))
            busy |= set(range(down.first_issue, down.last_write + 1))
            figures.append({
                "pair": pair,
                "cycles": len(busy),
                "up": up.last_write - up.first_issue + 1,
                "down": down.last_write - down.first_issue + 1,
                "bubbles": up.bubbles + down.bubbles,
                "commit_latency": down.last_write - down.frame.last_sample,
            })
        return figures

    def check_data(self):
        reference = model.Accumulator()
        overflows = 0
        for k in range(0, len(self.frames), 2):
            up, down = self.frames[k], self.frames[k + 1]
            overflows += model.commit_pair(reference, up.beam, up.samples, down.samples)
        same = reference.up == self.accumulator.up and reference.down == self.accumulator.down
        return same and overflows == self.overflows


def readout_cycles(commit_start=None, lanes=4):
    """Cycles from the readout's start to the transfer of bin 255, res_ready high.
    A fused pass of another beam issuing from commit_start takes bank priority."""
    busy = set()
    if commit_start is not None:
        for t in range(model.GROUPS):
            issue = commit_start + fused_spacing(lanes) * t
            for q in range(4):
                busy.add((issue + ACC_READ + q, t % 4))
                busy.add((issue + ACC_WRITE + q, t % 4))

    cycle = 0
    clears = []
    last_read = None
    k = 0
    while k < model.POINTS or clears:
        bank_used = set()
        for clear in list(clears):
            if (cycle, clear) not in busy and clear not in bank_used:
                clears.remove(clear)
                bank_used.add(clear)
        bank = k % 4
        if k < model.POINTS and (cycle, bank) not in busy and bank not in bank_used and bank not in clears:
            clears.append(bank)
            last_read = cycle
            k += 1
        cycle += 1
    return last_read + READOUT_LATENCY + 1


def readout_beside_commit(lanes, starts):
    return max(readout_cycles(start, lanes) for start in starts)


RATES = {
    4: [("80 MS/s", 80, 133), ("one pair per 720 cycles", 512, 720)],
    2: [("40 MS/s", 40, 133), ("one pair per 1,440 cycles", 512, 1440)],
}

ROWS = [
    "PAIR_CYCLES, largest",
    "PAIR_CYCLES, smallest",
    "up job, first issue to last write",
    "down job, first issue to last bin write",
    "bubbles per pair, largest",
    "write FIFO peak (groups)",
    "slots in use, peak",
    "last sample of a pair to its last bin write",
    "reads ahead of their word's last write",
    "bins against the pass model",
]


def schedule_table(lanes, pairs):
    columns = []
    for _, numerator, denominator in RATES[lanes]:
        engine = Engine(numerator, denominator, pairs, lanes=lanes).run()
        figures = engine.pair_figures()
        columns.append([
            max(f["cycles"] for f in figures),
            min(f["cycles"] for f in figures),
            max(f["up"] for f in figures),
            max(f["down"] for f in figures),
            max(f["bubbles"] for f in figures),
            engine.fifo_peak,
            engine.slots_peak,
            max(f["commit_latency"] for f in figures),
            len(engine.violations),
            "equal" if engine.check_data() else "DIFFERENT",
        ])
    return columns


def report(lane_counts=(4, 2)):
    pairs = 120
    for lanes in lane_counts:
        rates = RATES[lanes]
        columns = schedule_table(lanes, pairs)
        print("Engine schedule, %d lanes, %d pairs at each rate, random full-range samples" % (lanes, pairs))
        print()
        print("| Figure | %s |" % " | ".join(name for name, _, _ in rates))
        print("|---|---|---|")
        for k, row in enumerate(ROWS):
            print("| %s | %s |" % (row, " | ".join(str(column[k]) for column in columns)))
        print()

        alone = readout_cycles(lanes=lanes)
        shared = readout_beside_commit(lanes, range(-400, 400))
        latency = max(column[7] for column in columns)
        print("Readout, res_ready high: %d cycles alone, %d at most beside a commit of another beam" % (
            alone, shared))
        print("Last sample of a dwell to the end of its commit: %d cycles (%.2f us)" % (
            latency, latency / CLOCK_MHZ))
        print("Last sample to the last word of the readout: %d cycles (%.2f us)" % (
            latency + 1 + alone, (latency + 1 + alone) / CLOCK_MHZ))
        print()

    # A write landing 16 cycles after its read, with no turnaround, must be caught.
    late = Engine(80, 133, 3, turnaround=1, pass_write=16, data=False).run()
    early = Engine(80, 133, 3, turnaround=1, data=False).run()
    print("Read check self-test, no idle cycle between passes: %d reads flagged with the"
          " write at +8, %d with the write at +16" % (len(early.violations), len(late.violations)))


def lane_counts(arguments=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=sorted(RATES), action="append",
                        help="butterfly lanes, repeatable (default: all)")
    chosen = parser.parse_args(arguments).lanes
    return tuple(chosen) if chosen else tuple(sorted(RATES, reverse=True))


if __name__ == "__main__":
    report(lane_counts())
