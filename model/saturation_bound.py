#!/usr/bin/env python3
import argparse
import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spa_model as model  # noqa: E402

POINTS = model.POINTS
GROUPS = model.GROUPS
SAMPLE_HIGH = 2047
SAMPLE_LOW = -2048
WINDOW_ONE = 4096
TWIDDLE_ONE = 16384
HALF = Fraction(1, 2)


# LINEAR PART OF ONE BUTTERFLY
# The same sums serve the coefficients (minus subtracts) and the error
# bounds (minus adds, since every error may take either sign).
def radix4(a, b, c, d, minus):
    t0 = (a[0] + c[0], a[1] + c[1])
    t1 = (minus(a[0], c[0]), minus(a[1], c[1]))
    t2 = (b[0] + d[0], b[1] + d[1])
    t3 = (minus(b[0], d[0]), minus(b[1], d[1]))
    return [
        (t0[0] + t2[0], t0[1] + t2[1]),
        (t1[0] + t3[1], minus(t1[1], t3[0])),
        (minus(t0[0], t2[0]), minus(t0[1], t2[1])),
        (minus(t1[0], t3[1]), t1[1] + t3[0]),
    ]


def subtract(x, y):
    return x - y


def add(x, y):
    return x + y


def rounds(cos_part, sin_part):
    # products with W^0 and the other quarter turns are exact
    return cos_part % TWIDDLE_ONE != 0 or sin_part % TWIDDLE_ONE != 0


# EXTREMES OVER ALL INPUTS
# A component is the sum over n of A[n] I[n] + B[n] Q[n], so its largest value
# takes each sample at the end of the range that matches the sign of its
# coefficient, and its smallest value the other end.
def extremes(on_i, on_q):
    high = 0
    low = 0
    for coefficients in (on_i, on_q):
        positive = np.where(coefficients > 0, coefficients, 0).sum(axis=-1)
        negative = np.where(coefficients < 0, -coefficients, 0).sum(axis=-1)
        high = high + SAMPLE_HIGH * positive + (-SAMPLE_LOW) * negative
        low = low - (-SAMPLE_LOW) * positive - SAMPLE_HIGH * negative
    return high, low


def coefficients_of(real, imag, component):
    # (I + jQ)(re + j im): the real part takes re on I and -im on Q
    return (real, -imag) if component == 0 else (imag, real)


def frame_for(on_i, on_q, side):
    def pick(weight):
        if (weight > 0) == (side > 0):
            return SAMPLE_HIGH
        return SAMPLE_LOW
    return [(pick(on_i[n]), pick(on_q[n])) for n in range(POINTS)]


# MODEL RUN
def model_outputs(samples, p, i):
    memory = model.WorkingMemory()
    windowed = model.window_frame(samples)
    for group in range(GROUPS):
        memory.write_group(0, group, windowed[4 * group:4 * group + 4])
    for earlier in range(p):
        model.run_pass(memory, 0, earlier)
    n, _, words = model.butterfly_words(0, p, i)
    operands = memory.read(words)

    # W^0 returns v unchanged, so exponent 0 shows the scale point
    scaled, scaled_flags = model.butterfly(operands, 0)
    product, product_flags = model.butterfly(operands, model.exponent_of(p, n))
    return {"scale": scaled, "product": product}, any(scaled_flags) or any(product_flags)


# BOUND
def bound(twiddle_shift):
    # Coefficients of every position on every sample, as integer numerators
    # over one denominator, with the window included.
    real = np.zeros((POINTS, POINTS), dtype=object)
    imag = np.zeros((POINTS, POINTS), dtype=object)
    for n in range(POINTS):
        real[n, n] = model.WINDOW[n]
    denominator = WINDOW_ONE
    error = [(Fraction(0), Fraction(0)) if model.WINDOW[n] % WINDOW_ONE == 0 else (HALF, HALF)
             for n in range(POINTS)]

    rows = []
    for p in range(4):
        firsts = [model.first_position(p, i) for i in range(GROUPS)]
        positions = np.array([[n + q * model.stride(p) for q in range(4)] for n in firsts])

        operands = [(real[positions[:, q]], imag[positions[:, q]]) for q in range(4)]
        sums = radix4(*operands, subtract)
        scale_denominator = 4 * denominator
        product_denominator = TWIDDLE_ONE * scale_denominator

        next_real = np.empty_like(real)
        next_imag = np.empty_like(imag)
        next_error = list(error)
        points = {"scale": {}, "product": {}}
        for q in range(4):
            scale_error = []
            product_error = []
            product_real = np.empty((GROUPS, POINTS), dtype=object)
            product_imag = np.empty((GROUPS, POINTS), dtype=object)
            for i, n in enumerate(firsts):
                bounds = radix4(*[error[m] for m in positions[i]], add)[q]
                scaled = (bounds[0] / 4 + HALF, bounds[1] / 4 + HALF)
                scale_error.append(scaled)

                exponent = (q * model.exponent_of(p, n)) % POINTS
                if q == 0:
                    cos_part, sin_part = TWIDDLE_ONE, 0
                else:
                    cos_part, sin_part = model.TWIDDLE[(exponent + twiddle_shift) % POINTS]
                v_real = sums[q][0][i]
                v_imag = sums[q][1][i]
                product_real[i] = v_real * cos_part + v_imag * sin_part
                product_imag[i] = v_imag * cos_part - v_real * sin_part
                step = HALF if rounds(cos_part, sin_part) else 0
                product_error.append((
                    (scaled[0] * abs(cos_part) + scaled[1] * abs(sin_part)) / TWIDDLE_ONE + step,
                    (scaled[1] * abs(cos_part) + scaled[0] * abs(sin_part)) / TWIDDLE_ONE + step))

                next_real[positions[i, q]] = product_real[i]
                next_imag[positions[i, q]] = product_imag[i]
                next_error[positions[i, q]] = product_error[-1]

            for point, forms, over, errors in (
                    ("scale", sums[q], scale_denominator, scale_error),
                    ("product", (product_real, product_imag), product_denominator, product_error)):
                for component in range(2):
                    on_i, on_q = coefficients_of(*forms, component)
                    high, low = extremes(on_i, on_q)
                    candidates = []
                    for i in range(GROUPS):
                        candidates.append((Fraction(int(high[i]), over) + errors[i][component], i, +1))
                        candidates.append((-Fraction(int(low[i]), over) + errors[i][component], i, -1))
                    worst, i, side = max(candidates)
                    linear = Fraction(int(high[i] if side > 0 else low[i]), over)
                    points[point][q, component] = {
                        "worst": worst, "linear": linear, "error": errors[i][component], "side": side,
                        "butterfly": i, "frame": frame_for(on_i[i], on_q[i], side),
                    }
        rows.append(points)

        real, imag, error = next_real, next_imag, next_error
        denominator = product_denominator
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=32767,
                        help="largest value kept at a 16-bit point; the smallest is -(limit + 1)")
    parser.add_argument("--twiddle-shift", type=int, default=0,
                        help="take W^(e + N) for the bound alone, which the model check must reject")
    arguments = parser.parse_args()

    rows = bound(arguments.twiddle_shift)

    print("Largest magnitude that a frame from the sample port can reach, linear part plus")
    print("rounding, at the 16-bit points of each pass. LANES 2 and 4 compute the same")
    print("butterfly (lane q is output q), so the table holds for both.")
    print()
    print("pass  lane   scale real   scale imag   product real   product imag")
    failures = []
    largest = (Fraction(0), None)
    checked = 0
    worst_gap = Fraction(0)
    for p, points in enumerate(rows):
        for q in range(4):
            cells = []
            for point in ("scale", "product"):
                for component in range(2):
                    entry = points[point][q, component]
                    name = "pass %d lane %d %s %s" % (p, q, point, ("real", "imag")[component])
                    if point == "product" and q == 0:
                        cells.append("%12s" % "-")
                        continue
                    cells.append("%12.1f" % float(entry["worst"]))
                    if entry["worst"] > largest[0]:
                        largest = (entry["worst"], name)

                    ceiling = arguments.limit if entry["side"] > 0 else arguments.limit + 1
                    if entry["worst"] >= ceiling + 1:
                        failures.append("%s can reach %.1f, past %d" % (
                            name, entry["side"] * float(entry["worst"]), entry["side"] * ceiling))

                    # the worst frame through the model itself
                    outputs, saturated = model_outputs(entry["frame"], p, entry["butterfly"])
                    value = outputs[point][q][component]
                    gap = abs(value - entry["linear"])
                    worst_gap = max(worst_gap, gap)
                    checked += 1
                    if gap > entry["error"]:
                        failures.append("%s: the model gives %d on its worst frame, %.2f from the linear %.2f,"
                                        " beyond the rounding bound %.2f" % (
                                            name, value, float(gap), float(entry["linear"]), float(entry["error"])))
                    if saturated:
                        failures.append("%s: the model saturates on its worst frame" % name)
            print("%4d  %4d  %s" % (p, q, " ".join(cells)))
    print()
    print("Saturation beyond %d or below %d. Largest rounding gap between the model and the" % (
        arguments.limit, -arguments.limit - 1))
    print("linear part on the %d worst frames: %.2f" % (checked, float(worst_gap)))

    if failures:
        for failure in failures[:8]:
            print("  " + failure)
        print("FAIL saturation_bound: %d faults on %d points, first: %s" % (len(failures), checked, failures[0]))
        return 1
    print("PASS saturation_bound: largest %.1f (%s) against %d, model within the rounding bound on %d worst frames" % (
        float(largest[0]), largest[1], arguments.limit, checked))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        print("FAIL saturation_bound: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
