#!/usr/bin/env python3
import math

POINTS = 256
QUARTER = POINTS // 4


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def unit_circle(step):
    # Reduce to the first quadrant so that quarter turns are exact. A plain
    # cos(pi / 2) leaves w[64] just below its tie at 32767.5 and rounds it down.
    quadrant, offset = divmod(step % POINTS, QUARTER)
    angle = 2.0 * math.pi * offset / POINTS
    cosine = math.cos(angle)
    sine = math.sin(angle)
    for _ in range(quadrant):
        cosine, sine = -sine, cosine
    return cosine, sine


def hann(n):
    cosine, _ = unit_circle(n)
    return round_half_away(65535.0 * (1.0 - cosine) / 2.0)


def twiddle(e):
    cosine, sine = unit_circle(e)
    return round_half_away(16384.0 * cosine), round_half_away(16384.0 * sine)


def main():
    print("// spa_hann_rom")
    for n in range(POINTS // 2 + 1):
        print(f"      8'd{n}: coefficient = 16'd{hann(n)};")

    print("// spa_twiddle_rom")
    for offset in range(QUARTER):
        cos_part, sin_part = twiddle(offset)
        print(f"      6'd{offset}: quadrant_word = {{15'd{cos_part}, 15'd{sin_part}}};")


if __name__ == "__main__":
    main()
