#!/usr/bin/env python3
"""Writes the testbench's variable sets, input words, tables and expected RGB."""

import argparse
import os
import random
import sys

import hdrr_model as model


def q(value, fraction_bits):
    return round(value * (1 << fraction_bits))


# Transfer polynomials

def pq_to_linear(peak_nits):
    """Perceptual (PQ code scaled so that 1.0 is the peak) to linear light
    normalized to the peak. Constants of SMPTE ST 2084."""
    m1, m2 = 2610 / 16384, 2523 / 4096 * 128
    c1, c2, c3 = 3424 / 4096, 2413 / 4096 * 32, 2392 / 4096 * 32

    def eotf(code):
        e = code ** (1 / m2)
        return (max(e - c1, 0.0) / (c2 - c3 * e)) ** (1 / m1)

    def inverse_eotf(linear):
        e = linear ** m1
        return ((c1 + c2 * e) / (1 + c3 * e)) ** m2

    top = inverse_eotf(peak_nits / 10000)
    return lambda p: eotf(p * top) / eotf(top)


def transfer_coefficients(curve):
    """Cubic Hermite through each quarter of the curve, in the segment's own
    coordinate t from 0 to 1, as TF_C in Q1.14."""
    step = 1e-4

    def slope(p):
        lo, hi = max(p - step, 0.0), min(p + step, 1.0)
        return (curve(hi) - curve(lo)) / (hi - lo) * 0.25

    settings = {}
    for s in range(4):
        y0, y1 = curve(s / 4), curve((s + 1) / 4)
        d0, d1 = slope(s / 4), slope((s + 1) / 4)
        cubic = [y0, d0, 3 * (y1 - y0) - 2 * d0 - d1, 2 * (y0 - y1) + d0 + d1]
        for k, value in enumerate(cubic):
            settings[f"TF_C[{s}][{k}]"] = model.clamp(q(value, 14), -32768, 32767)
    return settings


def knots(prefix, points, x_format=16, y_format=16):
    settings = {}
    for m, (x, y) in enumerate(points):
        settings[f"{prefix}_X[{m}]"] = q(x, x_format)
        settings[f"{prefix}_Y[{m}]"] = q(y, y_format)
    return settings


BT2020 = {"M00": 4096, "M01": 0, "M02": q(1.4746, 12),
          "M10": 4096, "M11": q(-0.16455, 12), "M12": q(-0.57135, 12),
          "M20": 4096, "M21": q(1.8814, 12), "M22": 0}


# Variable sets

def variable_sets():
    sets = []

    # defaults: identity transfer, BT.709, k = 0
    sets.append({})

    # a 1,000 cd/m2 grade
    settings = {"LM_BLACK": 256, "LM_WHITE_SCALE": q(1.05, 14),
                "LM_SHADOW_GAIN": q(1.35, 14), "LM_HIGHLIGHT_GAIN": q(0.55, 14),
                "LM_MIDTONE_WIDTH": q(0.2, 16), "LM_FT_COUNT": 4, "CC_SAT_COUNT": 3,
                "INJ_A": q(0.04, 14), "INJ_B": q(-0.025, 14),
                "K0": q(0.1, 13), "K1": q(0.05, 13), "K2": q(0.15, 13)}
    settings |= knots("LM_FT", [(0.15, 0.16), (0.35, 0.37), (0.6, 0.61), (0.85, 0.86)])
    settings |= knots("CC_SAT", [(0.1, 1.1), (0.5, 1.0), (0.9, 0.85)], y_format=12)
    settings |= transfer_coefficients(pq_to_linear(1000))
    sets.append(settings)

    # a 4,000 cd/m2 grade in BT.2020, with the injection of the worked example
    settings = {"LM_WHITE_SCALE": q(0.95, 14),
                "LM_SHADOW_GAIN": q(1.8, 14), "LM_HIGHLIGHT_GAIN": q(0.35, 14),
                "LM_MIDTONE_WIDTH": q(0.3, 16), "LM_FT_COUNT": 6, "CC_SAT_COUNT": 5,
                "INJ_A": q(0.125, 14), "INJ_B": q(0.125, 14),
                "K0": q(-0.08, 13), "K1": q(0.2, 13), "K2": q(0.1, 13)}
    settings |= knots("LM_FT", [(0.1, 0.09), (0.25, 0.24), (0.4, 0.42),
                                (0.55, 0.58), (0.7, 0.73), (0.9, 0.92)])
    settings |= knots("CC_SAT", [(0.05, 1.3), (0.2, 1.2), (0.45, 1.05),
                                 (0.7, 0.95), (0.95, 0.8)], y_format=12)
    settings |= transfer_coefficients(pq_to_linear(4000))
    settings |= BT2020
    sets.append(settings)

    # strong saturation gain and large k, so that T > 1 is common
    settings = {"LM_SHADOW_GAIN": q(1.2, 14), "LM_HIGHLIGHT_GAIN": q(0.8, 14),
                "LM_MIDTONE_WIDTH": q(0.1, 16), "CC_SAT_COUNT": 2,
                "INJ_A": q(0.02, 14), "INJ_B": q(0.03, 14),
                "K0": q(0.5, 13), "K1": q(1.5, 13), "K2": q(1.5, 13)}
    settings |= knots("CC_SAT", [(0.2, 3.0), (0.8, 3.5)], y_format=12)
    sets.append(settings)

    # sg below hg, unsorted knots, counts above their maximum, extreme coefficients
    settings = {"LM_BLACK": 1000, "LM_WHITE_SCALE": 65535,
                "LM_SHADOW_GAIN": 12000, "LM_HIGHLIGHT_GAIN": 20000,
                "LM_MIDTONE_WIDTH": 0, "LM_FT_COUNT": 65535, "CC_SAT_COUNT": 40,
                "INJ_A": 32767, "INJ_B": -32768,
                "K0": -32768, "K1": 32767, "K2": 32767,
                "M00": 32767, "M01": -32768, "M02": 32767,
                "M10": -32768, "M11": 32767, "M12": -32768,
                "M20": 4096, "M21": 32767, "M22": -1,
                "TF_C[0][0]": 16384, "TF_C[0][1]": -32768, "TF_C[0][2]": -32768, "TF_C[0][3]": -32768,
                "TF_C[1][0]": 32767, "TF_C[1][1]": -32768, "TF_C[1][2]": 32767, "TF_C[1][3]": 32767,
                "TF_C[2][0]": 0, "TF_C[2][1]": 32767, "TF_C[2][2]": -32768, "TF_C[2][3]": 32767,
                "TF_C[3][0]": 32767, "TF_C[3][1]": 32767, "TF_C[3][2]": 32767, "TF_C[3][3]": 32767}
    for m, (x, y) in enumerate([(40000, 50000), (10000, 0), (30000, 65535), (30000, 20000),
                                (65535, 10000), (0, 30000), (20000, 20000), (50000, 60000),
                                (5000, 65535), (60000, 1)]):
        settings[f"LM_FT_X[{m}]"] = x
        settings[f"LM_FT_Y[{m}]"] = y
    for m, (x, y) in enumerate([(50000, 65535), (10000, 0), (65535, 8192),
                                (30000, 100), (30000, 40000), (0, 4096)]):
        settings[f"CC_SAT_X[{m}]"] = x
        settings[f"CC_SAT_Y[{m}]"] = y
    sets.append(settings)

    # hard knee at x = 0.5 (mw = 0 on a sample), repeated knots, transfer
    # clamping at both ends, matrix driving R1 below 0
    settings = {"LM_SHADOW_GAIN": 32768, "LM_HIGHLIGHT_GAIN": 0, "LM_MIDTONE_WIDTH": 0,
                "LM_FT_COUNT": 10, "CC_SAT_COUNT": 0,
                "K0": q(-1.0, 13), "K1": q(0.25, 13), "K2": q(0.25, 13),
                "M01": q(-1.5, 12), "M11": q(2.0, 12), "M22": q(-2.5, 12),
                "TF_C[0][0]": q(-0.1, 14), "TF_C[0][1]": q(0.5, 14),
                "TF_C[1][0]": q(0.75, 14), "TF_C[1][1]": q(1.5, 14)}
    for m, (x, y) in enumerate([(0, 1000), (0, 2000), (8000, 9000), (8000, 9000), (16000, 15000),
                                (32768, 40000), (32768, 30000), (50000, 55000),
                                (65535, 60000), (65535, 65535)]):
        settings[f"LM_FT_X[{m}]"] = x
        settings[f"LM_FT_Y[{m}]"] = y
    sets.append(settings)

    # sg > hg > 1: the lines cross at 0, so the blend starts clamped at x0 = 0
    settings = {"LM_BLACK": 4096, "LM_WHITE_SCALE": 32768,
                "LM_SHADOW_GAIN": 65535, "LM_HIGHLIGHT_GAIN": q(1.5, 14),
                "LM_MIDTONE_WIDTH": 65535, "CC_SAT_COUNT": 1,
                "CC_SAT_X[0]": 65535, "CC_SAT_Y[0]": q(2.0, 12),
                "INJ_A": q(-0.5, 14), "INJ_B": q(0.75, 14),
                "K0": q(0.3, 13), "K1": q(-0.2, 13), "K2": q(0.6, 13)}
    sets.append(settings)

    return [model.make_variables(settings) for settings in sets]


# Input words

def ycbcr_from_rgb(r, g, b):
    y = 0.2126 * r + 0.7152 * g + 0.0722 * b
    code = lambda value, offset: model.clamp(round(offset + value * 1023), 0, 1023)
    return code(y, 0), code((b - y) / 1.8556, 512), code((r - y) / 1.5748, 512)


def input_words(rng, count=512):
    pixels = []

    # grey ramp, no injection
    pixels += [(y, 512, 512) for y in range(0, 1024, 8)] + [(1023, 512, 512)]

    # worked example and injection of each sign
    pixels.append((500, 400, 420))
    for y in (0, 100, 500, 900, 1000):
        for u, v in ((-200, -150), (200, 150), (-200, 150), (200, -150),
                     (-60, 60), (60, -60), (100, -160), (0, 0), (511, 511), (-512, -512)):
            pixels.append((y, 512 + u, 512 + v))

    # extreme codes
    for y in (0, 1, 511, 512, 1022, 1023):
        for cb in (0, 512, 1023):
            for cr in (0, 512, 1023):
                pixels.append((y, cb, cr))

    # primaries and secondaries at 100% and 75%
    for level in (1.0, 0.75):
        for r, g, b in ((1, 0, 0), (0, 1, 0), (0, 0, 1), (0, 1, 1), (1, 0, 1), (1, 1, 0)):
            pixels.append(ycbcr_from_rgb(r * level, g * level, b * level))

    # saturated colours, both chroma components far from 512
    for _ in range(64):
        u = rng.choice((-1, 1)) * rng.randint(256, 512)
        v = rng.choice((-1, 1)) * rng.randint(256, 512)
        pixels.append((rng.randint(0, 1023), model.clamp(512 + u, 0, 1023),
                       model.clamp(512 + v, 0, 1023)))

    # uniform random
    while len(pixels) < count:
        pixels.append((rng.randint(0, 1023), rng.randint(0, 1023), rng.randint(0, 1023)))

    return [model.pack_word(y, cb, cr) for y, cb, cr in pixels[:count]]


# Output

def write_hex(path, values, digits, written):
    with open(path, "w") as file:
        for value in values:
            file.write(f"{value:0{digits}x}\n")
    written.append(os.path.basename(path))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frac-w", type=int, default=12, choices=range(12, 17),
                        help="fraction width of the reconstruction (default 12)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    written = []
    words = input_words(random.Random(args.seed))
    write_hex(os.path.join(args.out, "pixels.hex"), words, 9, written)

    for number, variables in enumerate(variable_sets()):
        tables = model.tse(variables)
        coefficients = model.pixel_coefficients(variables)
        steps = [model.pixel_steps(word, tables["L"], tables["beta"],
                                   frac_w=args.frac_w, **coefficients) for word in words]
        expected = [(step["R"] << 32) | (step["G"] << 16) | step["B"] for step in steps]
        prefix = os.path.join(args.out, f"set{number}")
        write_hex(prefix + ".vars.hex", variables, 4, written)
        write_hex(prefix + ".forward.hex", tables["F"], 4, written)
        write_hex(prefix + ".inverse.hex", tables["P"], 4, written)
        write_hex(prefix + ".luma.hex", tables["L"], 4, written)
        write_hex(prefix + ".chroma.hex", tables["beta"], 4, written)
        write_hex(prefix + ".expected.hex", expected, 12, written)

        over = sum(1 for step in steps if step["T"] > 1 << args.frac_w)
        positive = sum(1 for step in steps if step["s"] > 0)
        negative = sum(1 for step in steps if step["s"] < 0)
        clipped = sum(1 for step in steps if 65535 in (step["R"], step["G"], step["B"]))
        print(f"set{number}: T > One {over}/{len(words)}, injection s > 0 {positive}, "
              f"s < 0 {negative}, a component at 65535 {clipped}")

    print(f"wrote {len(written)} files to {args.out} at FRAC_W = {args.frac_w}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
