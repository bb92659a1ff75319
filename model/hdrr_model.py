#!/usr/bin/env python3
"""Bit-exact model of hdrr: table synthesis engine and pixel path."""

import argparse
import math
import random
import sys

TABLE_SIZE = 1024

VARIABLE_NAMES = (
    ["LM_BLACK", "LM_WHITE_SCALE", "LM_SHADOW_GAIN", "LM_HIGHLIGHT_GAIN",
     "LM_MIDTONE_WIDTH", "LM_FT_COUNT"]
    + [f"LM_FT_X[{m}]" for m in range(10)]
    + [f"LM_FT_Y[{m}]" for m in range(10)]
    + ["CC_SAT_COUNT"]
    + [f"CC_SAT_X[{m}]" for m in range(6)]
    + [f"CC_SAT_Y[{m}]" for m in range(6)]
    + [f"TF_C[{s}][{k}]" for s in range(4) for k in range(4)]
    + ["INJ_A", "INJ_B", "K0", "K1", "K2"]
    + [f"M{row}{col}" for row in range(3) for col in range(3)]
)
VARIABLE_INDEX = {name: n for n, name in enumerate(VARIABLE_NAMES)}

BT709 = {"M00": 4096, "M01": 0, "M02": 6450,
         "M10": 4096, "M11": -767, "M12": -1917,
         "M20": 4096, "M21": 7600, "M22": 0}


# Integer helpers

def clamp(x, lo, hi):
    return max(lo, min(hi, x))


def u16(x):
    return clamp(x, 0, 65535)


def signed16(x):
    return ((x + 0x8000) & 0xFFFF) - 0x8000


def div(n, d):
    # Operands outside the divider's width mean a fault in the model or in
    # the arithmetic it follows, so they stop the run instead of wrapping.
    if not (0 <= n < 1 << 32 and 0 <= d < 1 << 17):
        raise ValueError(f"divider operands out of range: n={n} d={d}")
    if d == 0:
        return 65535
    return min(65535, n // d)


# Variables

def default_variables():
    values = [0] * len(VARIABLE_NAMES)
    values[VARIABLE_INDEX["LM_WHITE_SCALE"]] = 16384
    values[VARIABLE_INDEX["LM_SHADOW_GAIN"]] = 16384
    values[VARIABLE_INDEX["LM_HIGHLIGHT_GAIN"]] = 16384
    for s in range(4):
        values[VARIABLE_INDEX[f"TF_C[{s}][0]"]] = 4096 * s
        values[VARIABLE_INDEX[f"TF_C[{s}][1]"]] = 4096
    for name, value in BT709.items():
        values[VARIABLE_INDEX[name]] = value & 0xFFFF
    return values


def make_variables(settings):
    """Defaults with the named variables replaced; values may be negative."""
    values = default_variables()
    for name, value in settings.items():
        if not -0x8000 <= value <= 0xFFFF:
            raise ValueError(f"{name} = {value} does not fit 16 bits")
        values[VARIABLE_INDEX[name]] = value & 0xFFFF
    return values


def pixel_coefficients(variables):
    """Signed injection, k and matrix coefficients of a variable set."""
    value = {name: signed16(variables[n]) for n, name in enumerate(VARIABLE_NAMES)}
    return {"inj_a": value["INJ_A"],
            "inj_b": value["INJ_B"],
            "k": [value["K0"], value["K1"], value["K2"]],
            "m": [value[f"M{row}{col}"] for row in range(3) for col in range(3)]}


def read_hex(path):
    with open(path) as file:
        return [int(line.split()[0], 16) for line in file if line.strip()]


# Input word

def pack_word(y, cb, cr, de=1, hs=0, vs=0):
    return (vs << 32) | (hs << 31) | (de << 30) | (cr << 20) | (cb << 10) | y


def unpack_word(word):
    return {"y": word & 0x3FF, "cb": (word >> 10) & 0x3FF, "cr": (word >> 20) & 0x3FF,
            "de": (word >> 30) & 1, "hs": (word >> 31) & 1, "vs": (word >> 32) & 1}


# Table synthesis engine

def knot_slopes(knots_x, knots_y):
    """Signed Q4.12 slope of every segment between neighbouring knots."""
    slopes = []
    for k in range(len(knots_x) - 1):
        dx = knots_x[k + 1] - knots_x[k]
        dy = knots_y[k + 1] - knots_y[k]
        magnitude = div(abs(dy) << 12, dx) if dx > 0 else 0
        slopes.append(-magnitude if dy < 0 else magnitude)
    return slopes


def piecewise(x, knots_x, knots_y, slopes):
    # The segment is found by counting the inner knots at or below x, which
    # stays defined when the host writes them unsorted.
    k = sum(1 for knot in knots_x[1:-1] if knot <= x)
    return u16(knots_y[k] + ((slopes[k] * (x - knots_x[k])) >> 12))


def tse(variables):
    """Phases 0 to 3 of one regeneration. Returns the forward curve F, the
    inverse P, the luma table L, the chroma table beta and phase 0's constants."""
    v = [x & 0xFFFF for x in variables]
    if len(v) != len(VARIABLE_NAMES):
        raise ValueError(f"expected {len(VARIABLE_NAMES)} variables, got {len(v)}")
    black, ws, sg, hg, mw = v[0:5]
    nft = min(v[5], 10)
    ftx, fty = v[6:16], v[16:26]
    nsat = min(v[26], 6)
    satx, saty = v[27:33], v[33:39]
    c = [[signed16(v[39 + 4 * s + k]) for k in range(4)] for s in range(4)]

    # phase 0: derived constants
    dg = sg - hg
    xc = x0 = x1 = blend = None
    if dg > 0:
        xc = div(max(0, 16384 - hg) << 16, dg)
        x0 = clamp(xc - (mw >> 1), 0, 65535)
        x1 = clamp(xc + (mw >> 1), 0, 65535)
        blend = (dg * mw) >> 15
    c2 = 65536 - 4 * hg

    fine_x = [0] + ftx[:nft] + [65535]
    fine_y = [0] + fty[:nft] + [65535]
    fine_slope = knot_slopes(fine_x, fine_y)

    if nsat > 0:
        s0, s1 = saty[0], saty[nsat - 1]
    else:
        s0 = s1 = 4096
    sat_x = [0] + satx[:nsat] + [65535]
    sat_y = [s0] + saty[:nsat] + [s1]
    sat_slope = knot_slopes(sat_x, sat_y)

    # phase 1: forward curve
    forward = []
    for i in range(TABLE_SIZE):
        x = i << 6
        xs = u16(((x - black) * ws) >> 14)
        l1 = (sg * xs) >> 14
        l2 = ((hg * xs) >> 14) + c2
        if dg <= 0 or xs < x0:
            y = l1
        elif xs > x1:
            y = l2
        else:
            s = div((xs - x0) << 16, mw)
            s2 = (s * s) >> 16
            y = l1 - ((blend * s2) >> 16)
        y = u16(y)
        forward.append(piecewise(y, fine_x, fine_y, fine_slope))

    # phase 2: inversion by a two-pointer walk
    inverse = []
    i = 0
    for j in range(TABLE_SIZE):
        g = j << 6
        while i < TABLE_SIZE - 2 and forward[i + 1] <= g:
            i += 1
        lo, hi = forward[i], forward[i + 1]
        if g <= lo:
            p = i << 6
        elif g >= hi:
            p = (i + 1) << 6
        else:
            p = (i << 6) + div((g - lo) << 6, hi - lo)
        inverse.append(p)

    # phase 3: luma and chroma tables
    luma, chroma = [], []
    for j, p in enumerate(inverse):
        seg, t = p >> 14, p & 16383
        h3 = c[seg][3]
        h2 = c[seg][2] + ((h3 * t) >> 14)
        h1 = c[seg][1] + ((h2 * t) >> 14)
        h0 = c[seg][0] + ((h1 * t) >> 14)
        luma.append(u16(h0 * 4))

        xj = j << 6
        sat = piecewise(xj, sat_x, sat_y, sat_slope)
        chroma.append(div(sat * p, max(xj, 64)))

    return {"F": forward, "P": inverse, "L": luma, "beta": chroma,
            "dg": dg, "xc": xc, "x0": x0, "x1": x1, "A": blend, "c2": c2,
            "fine_slope": fine_slope, "sat_slope": sat_slope}


# Pixel path

def rsqrt_base(i, frac_w):
    return math.isqrt((1 << (2 * frac_w + 5)) // i)


def rsqrt(t, frac_w):
    one = 1 << frac_w
    if not one <= t < 4 * one:
        raise ValueError(f"rsqrt argument {t} outside One to 4 One - 1")
    shift = frac_w - 5
    idx = t >> shift
    frac = t & ((1 << shift) - 1)
    upper = rsqrt_base(idx, frac_w)
    lower = rsqrt_base(idx + 1, frac_w)
    return upper - (((upper - lower) * frac + (1 << (shift - 1))) >> shift)


def pixel_steps(word, luma, chroma, inj_a, inj_b, k, m, frac_w=12):
    """Every intermediate value of one word, named as in the specification.
    Coefficients are taken as 16-bit two's complement."""
    f = frac_w
    one = 1 << f
    a, b = signed16(inj_a), signed16(inj_b)
    k0, k1, k2 = (signed16(x) for x in k)
    m = [signed16(x) for x in m]
    fields = unpack_word(word)
    step = dict(fields)

    # luma path
    u = fields["cb"] - 512
    v = fields["cr"] - 512
    s = (a * u + b * v) >> 14
    index = clamp(fields["y"] + max(0, s), 0, 1023)
    step.update({"U": u, "V": v, "s": s, "index": index})

    # table read and chroma path
    lum = luma[index]
    beta = chroma[index]
    limit = 1 << (f + 1)
    u1 = clamp((u * beta) >> (22 - f), -limit, limit - 1)
    v1 = clamp((v * beta) >> (22 - f), -limit, limit - 1)
    step.update({"L": lum, "beta": beta, "U'": u1, "V'": v1})

    # T and the square-root term
    uv = (u1 * v1) >> f
    uu = (u1 * u1) >> f
    vv = (v1 * v1) >> f
    t = clamp((k0 * uv + k1 * uu + k2 * vv) >> 13, 0, 4 * one - 1)
    if t <= one:
        r = None
        s0 = math.isqrt((one - t) << f)
        u2, v2 = u1, v1
    else:
        r = rsqrt(t, f)
        s0 = 0
        u2 = (u1 * r) >> f
        v2 = (v1 * r) >> f
    step.update({"UV": uv, "UU": uu, "VV": vv, "T": t, "S0": s0, "r": r,
                 "U''": u2, "V''": v2})

    # matrix, squaring, luma scaling
    for row, name in enumerate("RGB"):
        mixed = (m[3 * row] * s0 + m[3 * row + 1] * u2 + m[3 * row + 2] * v2) >> 12
        first = clamp(mixed, 0, 2 * one - 1)
        second = (first * first) >> f
        out = min(65535, (lum * second + (1 << (f - 1))) >> f)
        step.update({name + "1": first, name + "2": second, name: out if fields["de"] else 0})
    return step


def pixel(word, luma, chroma, inj_a, inj_b, k, m, frac_w=12):
    step = pixel_steps(word, luma, chroma, inj_a, inj_b, k, m, frac_w)
    return step["R"], step["G"], step["B"]


# Self-test

def random_monotonic_settings(rng):
    hg = rng.randint(4096, 16383)
    sg = rng.randint(16384 + 1024, 32768)
    xc = ((16384 - hg) << 16) // (sg - hg)
    room = min(xc, 65535 - xc)
    settings = {"LM_BLACK": rng.randint(0, 2048),
                "LM_WHITE_SCALE": rng.randint(16384, 20000),
                "LM_SHADOW_GAIN": sg,
                "LM_HIGHLIGHT_GAIN": hg,
                "LM_MIDTONE_WIDTH": rng.randint(0, min(65535, 2 * room)),
                "LM_FT_COUNT": rng.randint(0, 10)}

    # knots near the diagonal, spaced widely enough to stay sorted
    nft = settings["LM_FT_COUNT"]
    for m in range(nft):
        x = (m + 1) * 65535 // (nft + 1) + rng.randint(-1000, 1000)
        settings[f"LM_FT_X[{m}]"] = x
        settings[f"LM_FT_Y[{m}]"] = x + rng.randint(-1500, 1500)
    return settings


def real_forward(settings, x):
    """Real-number forward curve of one sample, x and result in 0 to 1."""
    value = {name: settings.get(name, 0) for name in VARIABLE_NAMES}
    black, mw = value["LM_BLACK"] / 65536, value["LM_MIDTONE_WIDTH"] / 65536
    ws, sg, hg = (value[name] / 16384 for name in
                  ("LM_WHITE_SCALE", "LM_SHADOW_GAIN", "LM_HIGHLIGHT_GAIN"))
    xs = clamp((x - black) * ws, 0.0, 1.0)
    xc = (1 - hg) / (sg - hg)
    if xs < xc - mw / 2:
        y = sg * xs
    elif xs > xc + mw / 2:
        y = hg * xs + 1 - hg
    else:
        y = sg * xs - (sg - hg) * mw / 2 * ((xs - xc + mw / 2) / mw) ** 2
    y = clamp(y, 0.0, 1.0)

    nft = value["LM_FT_COUNT"]
    knots_x = [0.0] + [value[f"LM_FT_X[{m}]"] / 65536 for m in range(nft)] + [1.0]
    knots_y = [0.0] + [value[f"LM_FT_Y[{m}]"] / 65536 for m in range(nft)] + [1.0]
    k = max(m for m in range(nft + 1) if knots_x[m] <= y)
    return knots_y[k] + (knots_y[k + 1] - knots_y[k]) * (y - knots_x[k]) / (knots_x[k + 1] - knots_x[k])


def real_pixel(step, k, m):
    """Real-number evaluation of the reconstruction from the same table entries."""
    u = step["U"] * step["beta"] / 2 ** 22
    v = step["V"] * step["beta"] / 2 ** 22
    u, v = clamp(u, -2.0, 2.0), clamp(v, -2.0, 2.0)
    t = clamp((k[0] * u * v + k[1] * u * u + k[2] * v * v) / 2 ** 13, 0.0, 4.0)
    if t <= 1.0:
        s0 = math.sqrt(1.0 - t)
    else:
        s0, u, v = 0.0, u / math.sqrt(t), v / math.sqrt(t)
    out = []
    for row in range(3):
        first = clamp((m[3 * row] * s0 + m[3 * row + 1] * u + m[3 * row + 2] * v) / 4096, 0.0, 2.0)
        out.append(min(65535.0, step["L"] * first * first))
    return t, out


def selftest():
    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # worked example of the luma path
    identity = tse(default_variables())
    step = pixel_steps(pack_word(500, 400, 420), identity["L"], identity["beta"],
                       2048, 2048, [0, 0, 0], list(BT709.values()))
    check((step["U"], step["V"], step["s"], step["index"]) == (-112, -92, -26, 500),
          f"Y'=500 Cb=400 Cr=420, a=b=0.125: U={step['U']} V={step['V']} "
          f"s={step['s']} index={step['index']} (expected -112 -92 -26 500)")

    # rsqrt table ends and error
    for f in range(12, 17):
        one = 1 << f
        ends = (rsqrt_base(32, f), rsqrt_base(128, f))
        check(ends == (one, one // 2), f"F={f}: base(32), base(128) = {ends}")
        worst, worst_t = 0.0, None
        for t in range(one, 4 * one):
            error = abs(rsqrt(t, f) / one - 1 / math.sqrt(t / one))
            if error > worst:
                worst, worst_t = error, t
        bound = 2 ** -13 if f >= 14 else 2 ** -11
        check(worst < bound, f"F={f}: largest rsqrt error {worst * 2 ** 13:.4f} x 2^-13 "
              f"at T = {worst_t} ({worst_t / one:.6f})")

    # identity transfer
    ramp = [j << 6 for j in range(TABLE_SIZE)]
    check(identity["F"] == ramp, "defaults: forward curve F[i] = i << 6")
    check(identity["P"] == ramp, "defaults: inverse P[j] = j << 6")
    check(identity["L"] == identity["P"], "defaults: identity transfer gives L = P")
    check(identity["beta"] == [0] + [4096] * (TABLE_SIZE - 1),
          "defaults: beta = 4096 except beta[0] = 0")
    ramp_gain = tse(make_variables({"CC_SAT_COUNT": 2, "CC_SAT_X[0]": 16384, "CC_SAT_X[1]": 49152,
                                    "CC_SAT_Y[0]": 4096, "CC_SAT_Y[1]": 12288}))
    expected = [0] + [4096 + clamp((j << 6) - 16384, 0, 32768) // 4 for j in range(1, TABLE_SIZE)]
    check(ramp_gain["beta"] == expected,
          "saturation gain 1 to 3 between 0.25 and 0.75: beta follows the gain exactly")

    # hand-computed pixels under the defaults
    coefficients = pixel_coefficients(default_variables())
    grey = [pixel(pack_word(y, 512, 512), identity["L"], identity["beta"], **coefficients)
            for y in range(1024)]
    check(all(rgb == (y << 6,) * 3 for y, rgb in enumerate(grey)),
          "defaults: grey Y' gives R = G = B = Y' << 6")
    result = pixel(pack_word(256, 512, 1023), identity["L"], identity["beta"], **coefficients, frac_w=14)
    check(result == (52247, 9623, 16384),
          f"defaults: Y'=256 Cb=512 Cr=1023 gives {result} (expected (52247, 9623, 16384))")
    result = pixel(pack_word(256, 512, 1023, de=0), identity["L"], identity["beta"], **coefficients)
    check(result == (0, 0, 0), f"defaults: the same word with DE low gives {result}")

    # flat forward curve: the walk runs to the last flat sample
    flat = tse(make_variables({"LM_WHITE_SCALE": 0}))
    check(flat["P"] == [1022 << 6] + [1023 << 6] * (TABLE_SIZE - 1),
          "LM_WHITE_SCALE = 0: P[0] = 1022 << 6, every other P = 1023 << 6")

    # monotonic settings: monotonic curves, forward curve as in real
    # arithmetic, and P inverting it
    rng = random.Random(1)
    broken = []
    forward_error = inverse_error = 0.0
    for trial in range(40):
        settings = random_monotonic_settings(rng)
        tables = tse(make_variables(settings))
        for name in ("F", "P", "L"):
            curve = tables[name]
            if any(curve[i + 1] < curve[i] for i in range(TABLE_SIZE - 1)):
                broken.append((trial, name))

        forward = tables["F"]
        for i in range(TABLE_SIZE):
            real = real_forward(settings, i / 1024) * 65536
            forward_error = max(forward_error, abs(forward[i] - real))
        for j, p in enumerate(tables["P"]):
            g = j << 6
            i = min(p >> 6, TABLE_SIZE - 2)
            offset = p - (i << 6)
            if forward[0] <= g <= forward[-1]:
                rise = forward[i + 1] - forward[i]
                reached = forward[i] + rise * offset / 64
                inverse_error = max(inverse_error, abs(reached - g) - rise / 64)
    check(not broken, f"40 random monotonic settings: F, P and L non-decreasing {broken or ''}")

    # The limit allows for knot slopes quantized to 2^-12 (up to 16 LSB at
    # the end of a segment) and a few LSB of line and blend rounding.
    check(forward_error < 32, f"40 random monotonic settings: largest difference of F from "
          f"real arithmetic {forward_error:.1f} (limit 32)")
    check(inverse_error <= 1, f"40 random monotonic settings: F at P[j] misses j << 6 by "
          f"{inverse_error:.2f} beyond one step of P (limit 1)")

    # random sets stay in range and agree with real arithmetic
    worst = 0.0
    outside = 0
    for trial in range(20):
        values = [rng.randint(0, 0xFFFF) for _ in VARIABLE_NAMES]
        tables = tse(values)
        for name in ("F", "P", "L", "beta"):
            if not all(0 <= x <= 65535 for x in tables[name]):
                outside += 1
        coefficients = pixel_coefficients(values)
        coefficients["k"] = [rng.randint(-4096, 4096) for _ in range(3)]
        for _ in range(200):
            word = pack_word(rng.randint(0, 1023), rng.randint(0, 1023), rng.randint(0, 1023))
            step = pixel_steps(word, tables["L"], tables["beta"], **coefficients, frac_w=14)
            t, real = real_pixel(step, coefficients["k"], coefficients["m"])
            if abs(t - 1.0) > 0.1:
                worst = max(worst, *(abs(step[name] - x) for name, x in zip("RGB", real)))
    check(outside == 0, "20 random variable sets: every table entry within 16 bits")

    # Rounding of about 2^-14 in U', V' and S0 grows through coefficients up
    # to 8 and the squaring to some 200 LSB. Pixels near T = 1 are left out
    # because sqrt(1 - T) is steep there.
    check(worst < 256, f"4,000 random pixels away from T = 1: largest difference from "
          f"real arithmetic {worst:.1f} (limit 256 of 65535)")

    print("SELFTEST PASS" if not failures else f"SELFTEST FAIL ({len(failures)} checks)")
    return 0 if not failures else 1


# Command line

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check known values and properties")
    parser.add_argument("--trace", nargs=2, metavar=("VARS_HEX", "WORD"),
                        help="print every intermediate value of one input word (hex)")
    parser.add_argument("--frac-w", type=int, default=14, choices=range(12, 17))
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if args.trace:
        variables = read_hex(args.trace[0])
        tables = tse(variables)
        step = pixel_steps(int(args.trace[1], 16), tables["L"], tables["beta"],
                           frac_w=args.frac_w, **pixel_coefficients(variables))
        for name, value in step.items():
            print(f"{name:6s} {value}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
