#!/usr/bin/env python3
"""Reference vectors for the delay rings and the synthesis bank.

Usage: back_reference.py ring OUT_DIR
       back_reference.py synthesis TAPS OUT_DIR
"""

import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
C = 23170
SPECIAL_DELAYS = (0, 1, 2, 255, 256, 510, 511)


def bitrev(value):
    return ((value & 1) << 2) | (value & 2) | ((value >> 2) & 1)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))



def pack(real, imag, bits):
    mask = (1 << bits) - 1
    return ((imag & mask) << bits) | (real & mask)


# delay rings

def delay_plan(ring, frames, rng, settle):
    """Coarse delay of one ring for every core frame."""
    plan = []
    specials = SPECIAL_DELAYS[ring % len(SPECIAL_DELAYS):] + SPECIAL_DELAYS[:ring % len(SPECIAL_DELAYS)]
    # every special delay once for a while, then a mix of long, short and one-frame segments
    for delay in specials:
        plan += [delay] * rng.randint(12, 40)
    if settle:
        # a long stretch at 511 reads through the first wrap of the ring
        plan += [511] * 700
    while len(plan) < frames:
        kind = rng.random()
        if kind < 0.15:
            plan += [rng.randint(0, 511) for _ in range(rng.randint(2, 20))]
        elif kind < 0.6:
            plan += [rng.choice(SPECIAL_DELAYS)] * rng.randint(5, 120)
        else:
            plan += [rng.randint(0, 511)] * rng.randint(5, 120)
    return plan[:frames]


def ring_phase(rng, frames, reset_cycles, settle, lines, stats):
    samples = {}
    for index in range(-4, frames):
        samples[index] = [rng.getrandbits(32) for _ in range(8)]
    plans = [delay_plan(ring, frames + 1, rng, settle and ring in (0, 3, 4, 6)) for ring in range(8)]

    def packed(frame):
        return sum(plans[ring][frame] << (9 * ring) for ring in range(8))

    for _ in range(reset_cycles):
        lines.append(f"1 0 {rng.getrandbits(32):08x} {packed(0):018x} {packed(0):018x} 0 00000000")

    for frame in range(frames):
        for slot in range(8):
            ring = bitrev(slot)
            data = samples[frame - 4][ring]
            next_delays = packed(frame + 1) if slot >= 1 else rng.getrandbits(72)
            delay = plans[ring][frame]
            index = frame - 5 - delay
            expected = samples[index][ring] if index >= 0 else 0
            if index < 0:
                source = "zero"
            elif delay <= 1:
                source = "register"
            else:
                source = "macro"
            stats[source] = stats.get(source, 0) + 1
            if delay in SPECIAL_DELAYS and index >= 0:
                stats[f"D={delay}"] = stats.get(f"D={delay}", 0) + 1
            if index >= 512:
                stats["after first wrap"] = stats.get("after first wrap", 0) + 1
            if index >= 1024:
                stats["after second wrap"] = stats.get("after second wrap", 0) + 1
            if frame > 0 and plans[ring][frame] != plans[ring][frame - 1]:
                stats["delay changes"] = stats.get("delay changes", 0) + 1
            lines.append(f"0 {slot} {data:08x} {packed(frame):018x} {next_delays:018x} 1 {expected:08x}")


def ring_vectors(out):
    rng = random.Random(0x5a17)
    lines = []
    stats = {}
    # a long run through two wraps, then a reset with a full ring behind it
    ring_phase(rng, 1250, 4, True, lines, stats)
    ring_phase(rng, 700, 3, False, lines, stats)
    (out / "ring_vectors.txt").write_text("\n".join(lines) + "\n")
    for key in sorted(stats):
        print(f"  {key}: {stats[key]} checks")


# synthesis bank

def ifft(y):
    """Z from the decimation-in-time graph, full width."""
    c0 = [y[bitrev(m)] for m in range(8)]
    c1 = [None] * 8
    for i in range(4):
        a, b = c0[2 * i], c0[2 * i + 1]
        c1[2 * i] = (a[0] + b[0], a[1] + b[1])
        c1[2 * i + 1] = (a[0] - b[0], a[1] - b[1])
    c2 = [None] * 8
    for o in (0, 4):
        for i in (0, 1):
            a = c1[o + i]
            u = c1[o + i + 2]
            t = u if i == 0 else (-u[1], u[0])
            c2[o + i] = (a[0] + t[0], a[1] + t[1])
            c2[o + i + 2] = (a[0] - t[0], a[1] - t[1])
    z = [None] * 8
    for i in range(4):
        a = c2[i]
        re, im = c2[i + 4]
        if i == 0:
            t = (re, im)
        elif i == 1:
            t = (rnd((re - im) * C, 15), rnd((re + im) * C, 15))
        elif i == 2:
            t = (-im, re)
        else:
            t = (rnd(-(re + im) * C, 15), rnd((re - im) * C, 15))
        z[i] = (a[0] + t[0], a[1] + t[1])
        z[i + 4] = (a[0] - t[0], a[1] - t[1])
    return z


def synthesis_outputs(g, taps, rotated, frame):
    out = []
    for r in range(4):
        total_re = 0
        total_im = 0
        for j in range(2 * taps):
            v = rotated.get(frame - j)
            if v is None:
                continue
            sample = v[(r + 4 * j) % 8]
            total_re += g[r + 4 * j] * sample[0]
            total_im += g[r + 4 * j] * sample[1]
        out.append((sat(rnd(total_re, 16), 12), sat(rnd(total_im, 16), 12)))
    return out


def subband_frame(rng, kind):
    if kind == "extreme":
        # every term of Re Z[1] at its largest, beyond 19 bits
        frame = []
        for k in range(8):
            angle_cos = (1, 1, 0, -1, -1, -1, 0, 1)[k]
            angle_sin = (0, 1, 1, 1, 0, -1, -1, -1)[k]
            re = 32767 if angle_cos > 0 else -32768 if angle_cos < 0 else 0
            im = -32768 if angle_sin > 0 else 32767 if angle_sin < 0 else 0
            frame.append((re, im))
        return frame
    bits = {"full": 15, "large": 12, "medium": 9, "small": 6}[kind]
    low, high = -(1 << bits), (1 << bits) - 1
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(8)]


def synthesis_phase(rng, taps, g, frames, reset_cycles, lines, stats):
    first = -6
    subbands = {}
    # amplitude runs, so that most blocks are not saturated
    kind = "full"
    for f in range(first, frames):
        if rng.random() < 0.08:
            kind = rng.choice(("full", "large", "medium", "medium", "small"))
        subbands[f] = subband_frame(rng, "extreme" if rng.random() < 0.01 else kind)
    z_port = {}
    rotated = {}
    for f, y in subbands.items():
        z = ifft(y)
        wide = sum(1 for value in z for part in value if sat(part, 19) != part)
        stats["Z parts saturated to 19 bits"] = stats.get("Z parts saturated to 19 bits", 0) + wide
        z_port[f] = [(sat(re, 19), sat(im, 19)) for re, im in z]
        if f >= 0:
            rotated[f] = [z_port[f][(b - 4 * (f % 2)) % 8] for b in range(8)]
    # block_valid also on the frames before the reset that are computed
    # after it, whose blocks must be zero
    valid = {f: f >= -7 and rng.random() < 0.85 for f in range(-10, frames)}
    outputs = {f: synthesis_outputs(g, taps, rotated, f) for f in range(-10, frames)}

    for _ in range(reset_cycles):
        lines.append(f"1 0 0 0 {rng.getrandbits(32):08x} 0 {0:010x} 0 0 000000")

    for core in range(frames):
        for slot in range(8):
            f_in = core - 6
            if f_in in subbands:
                re, im = subbands[f_in][bitrev(slot)]
                weighted = pack(re, im, 16)
            else:
                weighted = rng.getrandbits(32)
            f_z = core - 8
            check_z = 1 if f_z in z_port else 0
            z = pack(*z_port[f_z][slot], 19) if check_z else 0
            f_out = core - 10
            block_valid = 1 if valid.get(f_out, False) else 0
            canc_valid = block_valid if slot % 2 == 1 else 0
            canc = 0
            if canc_valid:
                value = outputs[f_out][slot // 2]
                canc = pack(value[0], value[1], 12)
                stats["valid samples"] = stats.get("valid samples", 0) + 1
                if f_out < 0:
                    stats["valid samples of frames before reset"] = stats.get("valid samples of frames before reset", 0) + 1
                if max(abs(value[0]), abs(value[1])) >= 2047:
                    stats["saturated samples"] = stats.get("saturated samples", 0) + 1
            lines.append(f"0 {slot} {core % 2} {block_valid} {weighted:08x} {check_z} {z:010x} 1 {canc_valid} {canc:06x}")


def synthesis_vectors(taps, out):
    coeffs = json.loads((ROOT / "model" / "sra_coeffs.json").read_text())
    g = coeffs["taps"][str(taps)]["synthesis"]
    bound = max(sum(abs(g[r + 4 * j]) for j in range(2 * taps)) for r in range(4))
    assert bound < 1 << 17, "sum of products no longer fits the 36-bit accumulator"
    rng = random.Random(0x51 + taps)
    lines = []
    stats = {}
    synthesis_phase(rng, taps, g, 400, 4, lines, stats)
    synthesis_phase(rng, taps, g, 300, 3, lines, stats)
    (out / f"synthesis_vectors_{taps}.txt").write_text("\n".join(lines) + "\n")
    for key in sorted(stats):
        print(f"  {key}: {stats[key]}")


def main(argv):
    if len(argv) == 3 and argv[1] == "ring":
        out = Path(argv[2])
        out.mkdir(parents=True, exist_ok=True)
        ring_vectors(out)
        return 0
    if len(argv) == 4 and argv[1] == "synthesis":
        out = Path(argv[3])
        out.mkdir(parents=True, exist_ok=True)
        synthesis_vectors(int(argv[2]), out)
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
