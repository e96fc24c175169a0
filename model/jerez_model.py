#!/usr/bin/env python3
"""Bit-exact reference model of the Jerez-BIS FFT, windows and MAC lanes."""

import argparse
import math
import os
import random
import sys

POINTS = 128
BINS = 64
GROUPS = 32
COEF_WORDS = 64
DESC_FIELDS = ("en0", "en1", "off0", "off1", "first0", "last0", "first1", "last1")
QUARTER_EXPONENT = (0, 2, 1, 3)


class RangeError(ValueError):
    pass


# Fixed point

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check16(value, where):
    if value < -32768 or value > 32767:
        raise RangeError(f"{where}: {value} does not fit 16 bits signed")
    return value


def halve(value):
    return (value + 1) >> 1


def bitrev7(i):
    return int(f"{i:07b}"[::-1], 2)


def saturate16(value):
    return max(-32768, min(32767, value))


# Twiddles

def twiddle(n, e):
    angle = 2.0 * math.pi * e / n
    wr = math.floor(8192.0 * math.cos(angle) + 0.5)
    wi = math.floor(-8192.0 * math.sin(angle) + 0.5)
    if not (-8192 <= wr <= 8191 and -8192 <= wi <= 8191):
        raise RangeError(f"W{n}^{e} = ({wr}, {wi}) does not fit 14 bits")
    return wr, wi


def rotate(x, n, e, where):
    if e == 0:
        return x
    wr, wi = twiddle(n, e)
    xr, xi = x
    re = (xr * wr - xi * wi + 4096) >> 13
    im = (xr * wi + xi * wr + 4096) >> 13
    return check16(re, where), check16(im, where)


def butterfly(x, a, b, where):
    ar, ai = x[a]
    br, bi = x[b]
    x[a] = (check16(halve(ar + br), where), check16(halve(ai + bi), where))
    x[b] = (check16(halve(ar - br), where), check16(halve(ai - bi), where))


def minus_j(value, where):
    re, im = value
    return check16(im, where), check16(-re, where)


# FFT

def sample_value(sample):
    i12, q12 = sample
    if not (-2048 <= i12 <= 2047 and -2048 <= q12 <= 2047):
        raise RangeError(f"sample {sample} is not 12-bit I/Q")
    return i12 << 3, q12 << 3


def fft128(samples, trace=None):
    """Transform one block of 128 (I12, Q12) samples.

    Returns 128 (re, im) pairs in output position order, so position i holds
    frequency bin bitrev7(i). When trace is a list, the array after every
    step is appended to it as (name, values).
    """
    if len(samples) != POINTS:
        raise ValueError(f"a block holds {POINTS} samples, got {len(samples)}")
    x = [sample_value(s) for s in samples]
    stage = 1

    for n in (128, 32, 8):
        half = n // 2
        quarter = n // 4
        for b in range(0, POINTS, n):
            where = f"stage {stage} BF2I N={n}"
            for i in range(half):
                butterfly(x, b + i, b + i + half, where)
            for i in range(3 * quarter, n):
                x[b + i] = minus_j(x[b + i], f"stage {stage} -j")
        if trace is not None:
            trace.append((f"stage {stage}", list(x)))

        for b in range(0, POINTS, n):
            where = f"stage {stage + 1} BF2II N={n}"
            for h0 in (0, half):
                for i in range(quarter):
                    butterfly(x, b + h0 + i, b + h0 + i + quarter, where)
        if trace is not None:
            trace.append((f"stage {stage + 1}", list(x)))

        for b in range(0, POINTS, n):
            where = f"stage {stage + 1} W{n}"
            for q in range(4):
                for n3 in range(quarter):
                    e = n3 * QUARTER_EXPONENT[q]
                    position = b + q * quarter + n3
                    x[position] = rotate(x[position], n, e, where)
        if trace is not None:
            trace.append((f"stage {stage + 1} W{n}", list(x)))
        stage += 2

    for i in range(0, POINTS, 2):
        butterfly(x, i, i + 1, "stage 7")
    if trace is not None:
        trace.append(("stage 7", list(x)))
    return x


def spectrum(samples):
    """Block spectrum as a list indexed by frequency bin k."""
    ordered = fft128(samples)
    result = [None] * POINTS
    for position, value in enumerate(ordered):
        result[bitrev7(position)] = value
    return result


# Descriptors and coefficient words

def desc_fields(desc):
    if isinstance(desc, dict):
        return dict(desc)
    if isinstance(desc, int):
        return unpack_desc(desc)
    return dict(zip(DESC_FIELDS, desc))


def pack_desc(desc):
    d = desc_fields(desc)
    word = (d["en0"] & 1) | (d["en1"] & 1) << 1
    word |= (d["off0"] & 0x7F) << 2 | (d["off1"] & 0x7F) << 9
    word |= (d["first0"] & 0x3F) << 16 | (d["last0"] & 0x3F) << 22
    word |= (d["first1"] & 0x3F) << 28 | (d["last1"] & 0x3F) << 34
    return word


def unpack_desc(word):
    return {
        "en0": word & 1,
        "en1": word >> 1 & 1,
        "off0": word >> 2 & 0x7F,
        "off1": word >> 9 & 0x7F,
        "first0": word >> 16 & 0x3F,
        "last0": word >> 22 & 0x3F,
        "first1": word >> 28 & 0x3F,
        "last1": word >> 34 & 0x3F,
    }


def pack_tap(c, d):
    return (c & 0xFFF) << 12 | (d & 0xFFF)


def unpack_tap(tap):
    return to_signed(tap >> 12, 12), to_signed(tap, 12)


def pack_coef_word(taps_u, taps_image):
    word = 0
    for t, (c, d) in enumerate(list(taps_u) + list(taps_image)):
        word |= pack_tap(c, d) << (24 * t)
    return word


def coef_taps(word, slot_image):
    base = 4 if slot_image else 0
    return [unpack_tap(word >> (24 * (base + t))) for t in range(4)]


# Groups and output order

def image(u):
    return (BINS - u) % BINS


def group_bins(g):
    return g, (32 if g == 0 else BINS - g)


def emission_order():
    """Window bins v of one sub-band in the order they leave the port."""
    order = []
    for g in range(GROUPS):
        order.extend(group_bins(g))
    return order


def window(spec, offset):
    return [spec[(u + offset) % POINTS] for u in range(BINS)]


def tap_product(x, c, conjugate):
    a, b = x
    cr, ci = c
    if conjugate:
        return a * cr + b * ci, a * ci - b * cr
    return a * cr - b * ci, a * ci + b * cr


def output_bin(windows, enables, s, v, taps):
    other = 1 - s
    vi = image(v)
    operands = [windows[s][v], windows[s][vi], windows[other][v], windows[other][vi]]
    used = 4 if enables[other] else 2
    total_re = 0
    total_im = 0
    for t in range(used):
        re, im = tap_product(operands[t], taps[t], t in (1, 3))
        total_re += re
        total_im += im
    out_re = saturate16((total_re + 1024) >> 11)
    out_im = saturate16((total_im + 1024) >> 11)
    return (out_im & 0xFFFF) << 16 | (out_re & 0xFFFF)


def block_outputs(samples, desc, coef_words):
    """Output words of one block, as (out0, out1) lists in emission order."""
    d = desc_fields(desc)
    if len(coef_words) != COEF_WORDS:
        raise ValueError(f"{COEF_WORDS} coefficient words expected, got {len(coef_words)}")
    spec = spectrum(samples)
    windows = [window(spec, d["off0"]), window(spec, d["off1"])]
    enables = [d["en0"], d["en1"]]
    ranges = [(d["first0"], d["last0"]), (d["first1"], d["last1"])]
    streams = ([], [])

    for s in (0, 1):
        if not enables[s]:
            continue
        first, last = ranges[s]
        for g in range(GROUPS):
            word = coef_words[32 * s + g]
            for slot_image, v in enumerate(group_bins(g)):
                if first <= v <= last:
                    taps = coef_taps(word, slot_image)
                    streams[s].append(output_bin(windows, enables, s, v, taps))
                else:
                    streams[s].append(0)
    return streams


def stream_outputs(blocks, descs, coef_words):
    out0 = []
    out1 = []
    for samples, desc in zip(blocks, descs):
        o0, o1 = block_outputs(samples, desc, coef_words)
        out0.extend(o0)
        out1.extend(o1)
    return out0, out1


def pack_sample(sample):
    i12, q12 = sample
    return (i12 & 0xFFF) << 12 | (q12 & 0xFFF)


def unpack_sample(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


# Full-scale patterns

def linear_gains():
    """Gain of every input sample to every value after every step.

    The model is run on unit impulses without rounding. It gives, for each
    step and position, the complex factor that multiplies input sample n.
    """
    impulse_trace = []
    for n in range(POINTS):
        x = [0j] * POINTS
        x[n] = 1.0
        steps = []
        for size in (128, 32, 8):
            half = size // 2
            quarter = size // 4
            for b in range(0, POINTS, size):
                for i in range(half):
                    p, q = x[b + i], x[b + i + half]
                    x[b + i], x[b + i + half] = (p + q) / 2, (p - q) / 2
                for i in range(3 * quarter, size):
                    x[b + i] *= -1j
            steps.append(list(x))
            for b in range(0, POINTS, size):
                for h0 in (0, half):
                    for i in range(quarter):
                        p, q = x[b + h0 + i], x[b + h0 + i + quarter]
                        x[b + h0 + i], x[b + h0 + i + quarter] = (p + q) / 2, (p - q) / 2
            steps.append(list(x))
            for b in range(0, POINTS, size):
                for q in range(4):
                    for n3 in range(quarter):
                        e = n3 * QUARTER_EXPONENT[q]
                        x[b + q * quarter + n3] *= complex(*twiddle(size, e)) / 8192 if e else 1
            steps.append(list(x))
        for i in range(0, POINTS, 2):
            p, q = x[i], x[i + 1]
            x[i], x[i + 1] = (p + q) / 2, (p - q) / 2
        steps.append(list(x))
        impulse_trace.append(steps)
    return impulse_trace


def worst_block(gains, step, position, component, sign, rng):
    """Full-scale block that drives one value to its largest magnitude.

    Samples that do not reach the value get random full-scale signs, so the
    rest of the spectrum is not empty.
    """
    block = []
    for n in range(POINTS):
        alpha = gains[n][step][position]
        if component == "im":
            alpha = alpha * -1j
        # Re(alpha * x) = Re(alpha) xr - Im(alpha) xi
        want_r = sign * alpha.real
        want_i = -sign * alpha.imag
        if abs(alpha) < 1e-12:
            want_r = rng.choice((1, -1))
            want_i = rng.choice((1, -1))
        i12 = 2047 if want_r > 0 else -2048
        q12 = 2047 if want_i > 0 else -2048
        block.append((i12, q12))
    return block


def peak_by_step(samples):
    trace = []
    fft128(samples, trace)
    return [max(max(abs(re), abs(im)) for re, im in values) for _, values in trace]


# Vector cases

def random_coef_words(rng, extreme_words=()):
    words = []
    for w in range(COEF_WORDS):
        taps = []
        for _ in range(8):
            if w in extreme_words:
                taps.append((rng.choice((2047, -2048)), rng.choice((2047, -2048))))
            else:
                taps.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
        words.append(pack_coef_word(taps[:4], taps[4:]))
    return words


def random_block(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(POINTS)]


def tone_block(rng, bins, amplitude):
    block = []
    for n in range(POINTS):
        value = complex(0, 0)
        for k in bins:
            value += amplitude * complex(math.cos(2 * math.pi * k * n / POINTS), math.sin(2 * math.pi * k * n / POINTS))
        value += complex(rng.randint(-64, 64), rng.randint(-64, 64))
        i12 = max(-2048, min(2047, round(value.real)))
        q12 = max(-2048, min(2047, round(value.imag)))
        block.append((i12, q12))
    return block


def random_range(rng):
    kind = rng.random()
    if kind < 0.5:
        return 0, 63
    if kind < 0.9:
        first = rng.randint(0, 63)
        return first, rng.randint(first, 63)
    return rng.randint(0, 63), rng.randint(0, 63)


def random_desc(rng):
    en0, en1 = rng.choice(((1, 0), (0, 1), (1, 1), (1, 1)))
    first0, last0 = random_range(rng)
    first1, last1 = random_range(rng)
    return {
        "en0": en0,
        "en1": en1,
        "off0": rng.randint(0, 127),
        "off1": rng.randint(0, 127),
        "first0": first0,
        "last0": last0,
        "first1": first1,
        "last1": last1,
    }


def full_desc(off0, off1):
    return {"en0": 1, "en1": 1, "off0": off0, "off1": off1, "first0": 0, "last0": 63, "first1": 0, "last1": 63}


def worst_targets(gains):
    """Position and component with the largest reachable value, per step."""
    targets = []
    for step in range(len(gains[0])):
        best = None
        for position in range(POINTS):
            for component in ("re", "im"):
                total = 0.0
                for n in range(POINTS):
                    alpha = gains[n][step][position]
                    if component == "im":
                        alpha = alpha * -1j
                    total += abs(alpha.real) + abs(alpha.imag)
                if best is None or total > best[0] + 1e-9:
                    best = (total, position, component)
        targets.append((step, best[1], best[2]))
    return targets


def case_fullscale():
    rng = random.Random(20481)
    gains = linear_gains()
    blocks = []
    previous = None
    for step, position, component in worst_targets(gains):
        if (position, component) == previous:
            continue
        previous = (position, component)
        sign = 1 if len(blocks) % 2 == 0 else -1
        blocks.append(worst_block(gains, step, position, component, sign, rng))

    # guard-bit example: (2047, 2047) at n = 16 and its partners
    example = [(0, 0)] * POINTS
    for n in (16, 48, 80, 112):
        example[n] = (2047, 2047)
    blocks.append(example)
    blocks.append([(2047, 2047)] * POINTS)
    blocks.append([(-2048, -2048)] * POINTS)
    blocks.append([(2047, -2048) if n % 2 else (-2048, 2047) for n in range(POINTS)])
    blocks.append([(-2048, 2047) if n % 2 else (2047, 2047) for n in range(POINTS)])

    # Offsets 0 and 64 put every FFT bin in exactly one window.
    descs = [full_desc(0, 64) for _ in blocks]
    coef = random_coef_words(rng, extreme_words=set(range(COEF_WORDS)))

    # Bin 0 of each sub-band is driven into saturation by the last block,
    # positive for sub-band 0 and negative for sub-band 1.
    spec = spectrum(blocks[-1])
    windows = [window(spec, 0), window(spec, 64)]
    for s, sign in ((0, 1), (1, -1)):
        operands = [windows[s][0], windows[s][0], windows[1 - s][0], windows[1 - s][0]]
        taps = []
        for t, x in enumerate(operands):
            options = [(c, d) for c in (2047, -2048) for d in (2047, -2048)]
            taps.append(max(options, key=lambda c: sign * sum(tap_product(x, c, t in (1, 3)))))
        image_taps = coef_taps(coef[32 * s], 1)
        coef[32 * s] = pack_coef_word(taps, image_taps)
    return blocks, descs, coef


def case_random():
    rng = random.Random(7331)
    blocks = [random_block(rng) for _ in range(6)]
    descs = [random_desc(rng) for _ in blocks]
    coef = random_coef_words(rng)
    return blocks, descs, coef


def case_extremes():
    rng = random.Random(90127)
    descs = [
        {"en0": 1, "en1": 1, "off0": 0, "off1": 127, "first0": 0, "last0": 63, "first1": 0, "last1": 63},
        {"en0": 1, "en1": 1, "off0": 127, "off1": 0, "first0": 0, "last0": 63, "first1": 0, "last1": 63},
        {"en0": 1, "en1": 1, "off0": 40, "off1": 40, "first0": 0, "last0": 63, "first1": 0, "last1": 63},
        {"en0": 1, "en1": 1, "off0": 100, "off1": 5, "first0": 40, "last0": 10, "first1": 33, "last1": 33},
        {"en0": 1, "en1": 0, "off0": 127, "off1": 127, "first0": 0, "last0": 0, "first1": 0, "last1": 63},
        {"en0": 0, "en1": 1, "off0": 0, "off1": 64, "first0": 0, "last0": 63, "first1": 63, "last1": 63},
        {"en0": 1, "en1": 1, "off0": 96, "off1": 32, "first0": 32, "last0": 32, "first1": 63, "last1": 0},
    ]
    blocks = [
        tone_block(rng, (0, 63, 127), 600),
        tone_block(rng, (127, 64, 1), 600),
        tone_block(rng, (40, 72, 103), 600),
        random_block(rng),
        tone_block(rng, (127, 62), 900),
        tone_block(rng, (63, 127), 900),
        tone_block(rng, (32, 96, 0), 600),
    ]
    coef = random_coef_words(rng)
    return blocks, descs, coef


CASES = {
    "fullscale": case_fullscale,
    "random": case_random,
    "extremes": case_extremes,
}


def write_hex(path, lines, digits):
    with open(path, "w") as f:
        f.write("// generated by model/jerez_model.py --cases\n")
        for value in lines:
            f.write(f"{value:0{digits}x}\n")


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for name, build in CASES.items():
        blocks, descs, coef = build()
        out0, out1 = stream_outputs(blocks, descs, coef)
        samples = [pack_sample(s) for block in blocks for s in block]
        base = os.path.join(folder, name)
        write_hex(base + ".in.hex", samples, 6)
        write_hex(base + ".cfg.hex", [pack_desc(d) for d in descs], 10)
        write_hex(base + ".coef.hex", coef, 48)
        write_hex(base + ".out0.hex", out0, 8)
        write_hex(base + ".out1.hex", out1, 8)
        peak = max(max(peak_by_step(block)) for block in blocks)
        print(f"{name}: {len(blocks)} blocks, {len(out0)} out0 words, {len(out1)} out1 words, peak {peak}")


# Self-test

def reference_block(samples, desc, coef_words, spec):
    """Float restatement of the windows and taps, used only by the self-test."""
    d = desc_fields(desc)
    x = {0: [complex(*spec[(u + d["off0"]) % POINTS]) for u in range(BINS)],
         1: [complex(*spec[(u + d["off1"]) % POINTS]) for u in range(BINS)]}
    enables = (d["en0"], d["en1"])
    ranges = ((d["first0"], d["last0"]), (d["first1"], d["last1"]))
    result = ([], [])
    for s in (0, 1):
        if not enables[s]:
            continue
        for g in range(GROUPS):
            pair = (g, 32) if g == 0 else (g, 64 - g)
            for k, v in enumerate(pair):
                if not ranges[s][0] <= v <= ranges[s][1]:
                    result[s].append(0)
                    continue
                word = coef_words[32 * s + g] >> (96 * k)
                c = [complex(*unpack_tap(word >> (24 * t))) for t in range(4)]
                vi = (64 - v) % 64
                total = c[0] * x[s][v] + c[1] * x[s][vi].conjugate()
                if enables[1 - s]:
                    total += c[2] * x[1 - s][v] + c[3] * x[1 - s][vi].conjugate()
                re = saturate16(math.floor(total.real / 2048 + 0.5))
                im = saturate16(math.floor(total.imag / 2048 + 0.5))
                result[s].append((im & 0xFFFF) << 16 | (re & 0xFFFF))
    return result


def selftest():
    import numpy as np

    failures = 0
    rng = random.Random(1)
    blocks = [random_block(rng) for _ in range(40)]
    blocks += case_fullscale()[0] + case_extremes()[0]
    worst = 0.0
    total = 0.0
    count = 0
    for block in blocks:
        x = np.array([complex(i << 3, q << 3) for i, q in block])
        expected = np.fft.fft(x) / POINTS
        ordered = fft128(block)
        for position, (re, im) in enumerate(ordered):
            error = abs(complex(re, im) - expected[bitrev7(position)])
            worst = max(worst, error)
            total += error
            count += 1
    print(f"fft128 against numpy: {len(blocks)} blocks, max error {worst:.2f} LSB, mean {total / count:.3f} LSB")
    if worst > 4.0:
        print("FAIL fft128 error above 4 LSB")
        failures += 1

    peaks = [max(peak_by_step(block)) for block in case_fullscale()[0]]
    print(f"full-scale peak magnitude {max(peaks)} (bound 23200)")
    if max(peaks) >= 23200:
        print("FAIL full-scale peak at or above 23200")
        failures += 1

    try:
        butterfly([(32767, 0), (-32768, 0)], 0, 1, "check")
        print("FAIL range check did not raise")
        failures += 1
    except RangeError:
        pass

    for name, build in CASES.items():
        cblocks, descs, coef = build()
        for block, desc in zip(cblocks, descs):
            got = block_outputs(block, desc, coef)
            want = reference_block(block, desc, coef, spectrum(block))
            if got != (want[0], want[1]):
                print(f"FAIL {name}: block outputs differ from the float restatement")
                failures += 1
                break

    order = emission_order()
    if order[:6] != [0, 32, 1, 63, 2, 62] or order[-2:] != [31, 33] or sorted(order) != list(range(BINS)):
        print("FAIL emission order")
        failures += 1

    desc = random_desc(rng)
    if unpack_desc(pack_desc(desc)) != desc:
        print("FAIL descriptor packing")
        failures += 1

    if failures:
        print(f"SELFTEST FAIL ({failures})")
        return 1
    print("SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the FFT against numpy and the taps against a float restatement")
    parser.add_argument("--cases", metavar="DIR", help="write the vector cases into DIR")
    args = parser.parse_args()
    if not args.selftest and not args.cases:
        parser.print_help()
        return 2
    status = 0
    if args.selftest:
        status = selftest()
    if args.cases and status == 0:
        write_cases(args.cases)
    return status


if __name__ == "__main__":
    sys.exit(main())
