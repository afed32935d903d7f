#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import hann, twiddle  # noqa: E402

POINTS = 256
GROUPS = POINTS // 4
BANKS = 4
SLOTS = 4
BEAMS = 4
BIN_MAX = 0xFFFF_FFFF

WINDOW = [hann(n) for n in range(POINTS)]
TWIDDLE = [twiddle(e) for e in range(POINTS)]


def digits(n):
    return [(n >> (2 * k)) & 3 for k in range(4)]


def digit_reverse(n):
    d = digits(n)
    return (d[0] << 6) | (d[1] << 4) | (d[2] << 2) | d[3]


def bank_of(n):
    return sum(digits(n)) % BANKS


def address_of(slot, n):
    return (slot << 6) | (n >> 2)


def saturate16(value):
    # value is 17 bits wide here, so a differing top bit pair means overflow
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


# FRAMER

def window_sample(x, n):
    return (x * WINDOW[n] + 2048) >> 12


def window_frame(samples):
    return [(window_sample(i, n), window_sample(q, n)) for n, (i, q) in enumerate(samples)]


# BUTTERFLY

# largest magnitudes seen ahead of each narrowing point, and W^0 products above 16384
PEAKS = {}


def clear_peaks():
    PEAKS.update(first=0, second=0, scaled=0, product=0, unity_large=0)


clear_peaks()


def butterfly(operands, exponent):
    """Returns the four lane outputs and one overflow flag per lane."""
    (ar, ai), (br, bi), (cr, ci), (dr, di) = operands

    t0 = (ar + cr, ai + ci)
    t1 = (ar - cr, ai - ci)
    t2 = (br + dr, bi + di)
    t3 = (br - dr, bi - di)

    u = [
        (t0[0] + t2[0], t0[1] + t2[1]),
        (t1[0] + t3[1], t1[1] - t3[0]),
        (t0[0] - t2[0], t0[1] - t2[1]),
        (t1[0] - t3[1], t1[1] + t3[0]),
    ]

    PEAKS["first"] = max(PEAKS["first"], *(abs(x) for t in (t0, t1, t2, t3) for x in t))
    PEAKS["second"] = max(PEAKS["second"], *(abs(x) for pair in u for x in pair))

    outputs = []
    flags = []
    for lane in range(4):
        wide_r = (u[lane][0] + 2) >> 2
        wide_i = (u[lane][1] + 2) >> 2
        PEAKS["scaled"] = max(PEAKS["scaled"], abs(wide_r), abs(wide_i))
        vr, over_r = saturate16(wide_r)
        vi, over_i = saturate16(wide_i)
        over = over_r or over_i

        if lane > 0:
            twiddle_exponent = (lane * exponent) % POINTS
            cos_part, sin_part = TWIDDLE[twiddle_exponent]
            wide_r = (vr * cos_part + vi * sin_part + 8192) >> 14
            wide_i = (vi * cos_part - vr * sin_part + 8192) >> 14
            PEAKS["product"] = max(PEAKS["product"], abs(wide_r), abs(wide_i))
            if twiddle_exponent == 0 and max(abs(vr), abs(vi)) > 16384:
                PEAKS["unity_large"] += 1
            yr, over_r = saturate16(wide_r)
            yi, over_i = saturate16(wide_i)
            over = over or over_r or over_i
            vr, vi = yr, yi

        outputs.append((vr, vi))
        flags.append(over)
    return outputs, flags


# PASS ORDER

def stride(p):
    return 4 ** (3 - p)


def first_position(p, i):
    """Position of butterfly i in pass p (0 to 3), natural order."""
    k = 3 - p
    low = i & ((1 << (2 * k)) - 1)
    high = i >> (2 * k)
    return (high << (2 * k + 2)) | low


def fused_index(t):
    return 16 * (t % 4) + t // 4


def exponent_of(p, n):
    return (n % stride(p)) * 4 ** p


def butterfly_words(slot, p, i):
    """Bank rotation r and the four (bank, address) operand words of a butterfly."""
    n = first_position(p, i)
    r = bank_of(n)
    s = stride(p)
    words = [((r + q) % BANKS, address_of(slot, n + q * s)) for q in range(4)]
    return n, r, words


def bin_lanes(i):
    """Bins fed by lanes 0 to 3 of pass-3 butterfly i."""
    i0, i1, i2 = i & 3, (i >> 2) & 3, i >> 4
    return [64 * q + 16 * i0 + 4 * i1 + i2 for q in range(4)]


# WORKING MEMORY

class WorkingMemory:
    def __init__(self):
        self.banks = [[(0, 0)] * (SLOTS * GROUPS) for _ in range(BANKS)]

    def write_group(self, slot, group, words):
        for q in range(4):
            n = 4 * group + q
            self.banks[bank_of(n)][address_of(slot, n)] = words[q]

    def read(self, words):
        return [self.banks[b][a] for b, a in words]

    def write(self, words, values):
        for (b, a), v in zip(words, values):
            self.banks[b][a] = v

    def frame(self, slot):
        return [self.banks[bank_of(n)][address_of(slot, n)] for n in range(POINTS)]


def read_permute(bank_words, r):
    return [bank_words[(r + q) % BANKS] for q in range(4)]


def write_permute(lanes, r):
    return [lanes[(b - r) % BANKS] for b in range(BANKS)]


def run_pass(memory, slot, p):
    overflows = 0
    for i in range(GROUPS):
        n, r, words = butterfly_words(slot, p, i)
        addresses = dict(words)
        bank_words = [memory.banks[b][addresses[b]] for b in range(BANKS)]

        outputs, flags = butterfly(read_permute(bank_words, r), exponent_of(p, n))
        overflows += sum(flags)

        for b, value in enumerate(write_permute(outputs, r)):
            memory.banks[b][addresses[b]] = value
    return overflows


def fft_frame(samples, memory=None, slot=0):
    """Windowed frame through four passes in place. Returns positions and overflows."""
    memory = memory or WorkingMemory()
    windowed = window_frame(samples)
    for group in range(GROUPS):
        memory.write_group(slot, group, windowed[4 * group:4 * group + 4])

    overflows = 0
    for p in range(4):
        overflows += run_pass(memory, slot, p)
    return memory.frame(slot), overflows


def spectrum(samples):
    """FFT output in bin order."""
    positions, overflows = fft_frame(samples)
    bins = [None] * POINTS
    for n in range(POINTS):
        bins[digit_reverse(n)] = positions[n]
    return bins, overflows


# POWER AND ACCUMULATOR

def power(word):
    i, q = word
    return (i * i + q * q) >> 12


class Accumulator:
    def __init__(self):
        self.up = [[0] * POINTS for _ in range(BEAMS)]
        self.down = [[0] * POINTS for _ in range(BEAMS)]
        self.saturated = False

    def add(self, beam, k, up_power, down_power):
        up = self.up[beam][k] + up_power
        down = self.down[beam][k] + down_power
        if up > BIN_MAX or down > BIN_MAX:
            self.saturated = True
        self.up[beam][k] = min(up, BIN_MAX)
        self.down[beam][k] = min(down, BIN_MAX)

    def word(self, beam, k):
        return (self.down[beam][k] << 32) | self.up[beam][k]

    def read_and_clear(self, beam):
        words = [self.word(beam, k) for k in range(POINTS)]
        self.up[beam] = [0] * POINTS
        self.down[beam] = [0] * POINTS
        return words


def commit_pair(accumulator, beam, up_samples, down_samples):
    """Pair through the engine as the block runs it. Returns the overflow count."""
    memory = WorkingMemory()
    up_slot, down_slot = 0, 1
    _, up_overflows = fft_frame(up_samples, memory, up_slot)

    windowed = window_frame(down_samples)
    for group in range(GROUPS):
        memory.write_group(down_slot, group, windowed[4 * group:4 * group + 4])
    down_overflows = 0
    for p in range(3):
        down_overflows += run_pass(memory, down_slot, p)

    # fused pass and commit
    for t in range(GROUPS):
        i = fused_index(t)
        n, r, down_words = butterfly_words(down_slot, 3, i)
        _, _, up_words = butterfly_words(up_slot, 3, i)
        outputs, flags = butterfly(memory.read(down_words), 0)
        down_overflows += sum(flags)
        up_values = memory.read(up_words)
        for q, k in enumerate(bin_lanes(i)):
            accumulator.add(beam, k, power(up_values[q]), power(outputs[q]))

    return up_overflows + down_overflows


# CHECK AGAINST FLOATING POINT

def float_spectrum(samples, exact_window=True):
    x = np.array([complex(i, q) for i, q in samples])
    n = np.arange(POINTS)
    if exact_window:
        w = 16.0 * (1.0 - np.cos(2.0 * np.pi * n / POINTS)) / 2.0
    else:
        w = np.array(WINDOW) / 4096.0
    return np.fft.fft(x * w) / POINTS


def rounding_error(frames, seed=1):
    rng = np.random.default_rng(seed)
    errors_total = []
    errors_fft = []
    for _ in range(frames):
        samples = [(int(a), int(b)) for a, b in rng.integers(-2048, 2048, size=(POINTS, 2))]
        bins, _ = spectrum(samples)
        model = np.array([complex(i, q) for i, q in bins])

        errors_total.append(model - float_spectrum(samples))
        windowed = np.array([complex(i, q) for i, q in window_frame(samples)])
        errors_fft.append(model - np.fft.fft(windowed) / POINTS)

    total = np.concatenate(errors_total)
    fft = np.concatenate(errors_fft)
    return {
        "total_max": max(np.abs(total.real).max(), np.abs(total.imag).max()),
        "total_rms": np.sqrt(np.mean(np.concatenate([total.real, total.imag]) ** 2)),
        "fft_max": max(np.abs(fft.real).max(), np.abs(fft.imag).max()),
        "fft_rms": np.sqrt(np.mean(np.concatenate([fft.real, fft.imag]) ** 2)),
    }


# SELF CHECKS

def check_mapping():
    """Every butterfly and every write group touches each bank once."""
    for p in range(4):
        seen = set()
        for i in range(GROUPS):
            n, r, words = butterfly_words(0, p, i)
            assert sorted(b for b, _ in words) == [0, 1, 2, 3]
            for q in range(4):
                assert bank_of(n + q * stride(p)) == (r + q) % BANKS
                seen.add(n + q * stride(p))
        assert seen == set(range(POINTS))
    for group in range(GROUPS):
        assert sorted(bank_of(4 * group + q) for q in range(4)) == [0, 1, 2, 3]

    banks = [fused_index(t) >> 4 for t in range(GROUPS)]
    assert banks == [t % 4 for t in range(GROUPS)]
    for i in range(GROUPS):
        assert [k % 4 for k in bin_lanes(i)] == [i >> 4] * 4
        assert bin_lanes(i) == [digit_reverse(4 * i + q) for q in range(4)]


def check_commit(seed=3):
    """The fused pass gives the powers of the two spectra, bin by bin."""
    rng = np.random.default_rng(seed)
    frames = [[(int(a), int(b)) for a, b in rng.integers(-2048, 2048, size=(POINTS, 2))] for _ in range(2)]
    accumulator = Accumulator()
    commit_pair(accumulator, 1, *frames)
    up, _ = spectrum(frames[0])
    down, _ = spectrum(frames[1])
    for k in range(POINTS):
        assert accumulator.up[1][k] == power(up[k])
        assert accumulator.down[1][k] == power(down[k])


def overflow_margin(seed=4):
    """Overflows and largest values ahead of the narrowing points, full-scale frames."""
    rng = np.random.default_rng(seed)
    frames = [[(int(a), int(b)) for a, b in rng.choice([-2048, 2047], size=(POINTS, 2))] for _ in range(4)]
    for k in (1, 5, 64, 127, 255):
        for phase in (0.0, np.pi / 8, np.pi / 4):
            angle = 2.0 * np.pi * k * np.arange(POINTS) / POINTS + phase
            frames.append([(2047 if c >= 0 else -2048, 2047 if s >= 0 else -2048)
                           for c, s in zip(np.cos(angle), np.sin(angle))])
    frames.append([(-2048, -2048)] * POINTS)

    clear_peaks()
    overflows = sum(fft_frame(frame)[1] for frame in frames)
    return len(frames), overflows, dict(PEAKS)


# REPORT

def main():
    import spa_schedule
    lanes = spa_schedule.lane_counts()

    check_mapping()
    check_commit()

    error = rounding_error(8)
    print("Bit-exact datapath")
    print(f"  error against numpy, float Hann window: max {error['total_max']:.2f} LSB,"
          f" rms {error['total_rms']:.3f} LSB")
    print(f"  error against numpy, same integer window: max {error['fft_max']:.2f} LSB,"
          f" rms {error['fft_rms']:.3f} LSB")
    print("  (8 random full-range frames, bins scaled by 1/256, one LSB = one output step)")
    frames, overflows, peaks = overflow_margin()
    print("  %d full-scale frames (random signs, square tones, constant): %d saturated outputs," % (
        frames, overflows))
    print("  largest value ahead of the scale point %d, ahead of the product point %d (limit 32767)" % (
        peaks["scaled"], peaks["product"]))
    print()

    spa_schedule.report(lanes)


if __name__ == "__main__":
    main()
