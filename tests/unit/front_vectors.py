#!/usr/bin/env python3
"""Vectors for the front-end unit tests, computed from the specification.

Usage: front_vectors.py OUTPUT_DIR
"""

import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
C = 23170
FFT_FRAMES = 60
ANALYSIS_FRAMES = 80
FIFO_CYCLES = 40000


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def bitrev(index):
    return int(f"{index:03b}"[::-1], 2)


def add(u, v):
    return (u[0] + v[0], u[1] + v[1])


def sub(u, v):
    return (u[0] - v[0], u[1] - v[1])


def times_minus_j(u):
    return (u[1], -u[0])


def times_w8_1(u):
    a, b = u
    return (rnd((a + b) * C, 15), rnd((b - a) * C, 15))


def times_w8_3(u):
    a, b = u
    return (rnd((b - a) * C, 15), rnd(-(a + b) * C, 15))


def fft8(z):
    """Radix-2 DIF graph of section Analysis bank, returns X[0..7]."""
    p = [None] * 8
    for i in range(4):
        p[i] = add(z[i], z[i + 4])
        difference = sub(z[i], z[i + 4])
        p[i + 4] = [lambda u: u, times_w8_1, times_minus_j, times_w8_3][i](difference)
    q = [None] * 8
    for o in (0, 4):
        for i in (0, 1):
            q[o + i] = add(p[o + i], p[o + i + 2])
            difference = sub(p[o + i], p[o + i + 2])
            q[o + i + 2] = difference if i == 0 else times_minus_j(difference)
    r = [None] * 8
    for i in range(4):
        r[2 * i] = add(q[2 * i], q[2 * i + 1])
        r[2 * i + 1] = sub(q[2 * i], q[2 * i + 1])
    spectrum = [None] * 8
    for m in range(8):
        spectrum[bitrev(m)] = (sat(rnd(r[m][0], 3), 16), sat(rnd(r[m][1], 3), 16))
    return spectrum


def pack(sample, bits):
    mask = (1 << bits) - 1
    return ((sample[1] & mask) << bits) | (sample[0] & mask)


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def fft_vectors(out, rng):
    # z_f[c] enters in cycle 8f + 18 + c and X_f[bitrev(s)] leaves in cycle
    # 8(f + 4) + s. Frames -3 and earlier are zero, as after a reset.
    first = -2
    cycles = 8 * (FFT_FRAMES + 4)
    inputs = [0] * cycles
    expected = [0] * cycles
    saturated = 0
    for frame in range(first, FFT_FRAMES):
        kind = rng.random()
        if kind < 0.15:
            z = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(8)]
        elif kind < 0.25:
            amplitude = rng.choice((20000, 32767))
            z = [(amplitude, amplitude) if (n * (frame % 7)) % 2 == 0 else (-amplitude, amplitude) for n in range(8)]
        else:
            z = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)]
        spectrum = fft8(z)
        saturated += sum(1 for value in spectrum for part in value if abs(part) >= 32767)
        for c in range(8):
            cycle = 8 * frame + 18 + c
            if 0 <= cycle < cycles:
                inputs[cycle] = pack(z[c], 16)
        for s in range(8):
            cycle = 8 * (frame + 4) + s
            if 0 <= cycle < cycles:
                expected[cycle] = pack(spectrum[bitrev(s)], 16)
    write_lines(out / "fft8_input.hex", inputs, 8)
    write_lines(out / "fft8_expected.hex", expected, 8)
    return saturated


def analysis_vectors(out, rng, taps, coefficients):
    # Words 2f and 2f+1 arrive in slots 1 and 5 of frame f. A word that the
    # FIFO did not deliver gives zero samples.
    words = []
    samples = []
    for frame in range(ANALYSIS_FRAMES):
        kind = rng.random()
        for half in range(2):
            valid = not (kind < 0.1 or (kind < 0.15 and half == 1))
            pair = []
            for _ in range(2):
                if kind > 0.9:
                    pair.append((rng.choice((-2048, 2047)), rng.choice((-2048, 2047))))
                else:
                    pair.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
            word = (pack(pair[1], 12) << 24) | pack(pair[0], 12)
            words.append((valid, word))
            samples.extend(pair if valid else [(0, 0), (0, 0)])

    def x(n):
        return samples[n] if n >= 0 else (0, 0)

    cycles = 8 * (ANALYSIS_FRAMES + 4)
    expected = [0] * cycles
    for frame in range(ANALYSIS_FRAMES):
        start = 4 * frame + 4 - 8 * taps
        branches = []
        for b in range(8):
            total_i = sum(coefficients[b + 8 * t] * x(start + b + 8 * t)[0] for t in range(taps))
            total_q = sum(coefficients[b + 8 * t] * x(start + b + 8 * t)[1] for t in range(taps))
            branches.append((sat(rnd(total_i, 11), 16), sat(rnd(total_q, 11), 16)))
        z = [branches[(b + 4 * (frame % 2)) % 8] for b in range(8)]
        spectrum = fft8(z)
        for s in range(8):
            expected[8 * (frame + 4) + s] = pack(spectrum[bitrev(s)], 16)
    lines = [f"{int(valid)} {word:012x}\n" for valid, word in words]
    (out / f"analysis_words_{taps}.txt").write_text("".join(lines))
    write_lines(out / f"analysis_expected_{taps}.hex", expected, 8)


def fifo_vectors(out, rng):
    # One line per ref_clk cycle: ref_valid and ref_data. Gaps come in short
    # runs, and the write side stores them as zero words with the flag clear.
    lines = []
    gap = 0
    for cycle in range(FIFO_CYCLES):
        if gap == 0 and rng.random() < 0.01:
            gap = rng.randint(1, 6)
        valid = gap == 0
        if gap > 0:
            gap -= 1
        data = rng.getrandbits(48)
        lines.append(f"{int(valid)} {data:012x}\n")
    (out / "fifo_stream.txt").write_text("".join(lines))


class RegisterModel:
    """Register map of the interface document, section Register map."""

    def __init__(self, taps):
        self.taps = taps
        self.reset()

    def reset(self):
        self.enable = 0
        self.status = 0
        self.overruns = 0
        self.coarse = [0] * 8
        self.loop = [0] * 8
        self.step = [0] * 8

    def event(self, mask):
        self.status |= mask & 0x1f
        if mask & 0x08:
            self.overruns = min(self.overruns + 1, 0xffff)

    def write(self, address, data, same_cycle_events=0):
        if address == 0x01:
            self.enable = data & 1
        elif address == 0x02:
            self.status &= ~data & 0x1f
        elif address == 0x03:
            self.overruns = 0
        elif 0x20 <= address < 0x60:
            subband = (address - 0x20) >> 3
            offset = address & 7
            if offset == 0:
                self.coarse[subband] = data & 0x1ff
            elif offset == 1:
                self.loop[subband] = data & 0x71f
            elif offset == 2:
                self.step[subband] = data & 0x11f1f
        self.event(same_cycle_events)

    def read(self, address, primed, weights, rates):
        if address == 0x00:
            return 0x53524100 | self.taps
        if address == 0x01:
            return self.enable
        if address == 0x02:
            return self.status | (primed << 8)
        if address == 0x03:
            return self.overruns
        if 0x20 <= address < 0x60:
            subband = (address - 0x20) >> 3
            offset = address & 7
            if offset == 0:
                return self.coarse[subband]
            if offset == 1:
                return self.loop[subband]
            if offset == 2:
                return self.step[subband]
            if offset == 3:
                return weights[subband]
            if offset == 4:
                rate = rates[subband]
                return (rate | 0xff000000) if rate & 0x800000 else rate
        return 0


def cfg_vectors(out, rng, taps):
    """Host script for the register port test.

    Commands, one per line:
      T k weight rate   readback values of subband k, given in slot 7 only
      W addr data       write
      X addr data mask  write, with the event mask pulsed in the serving cycle
      R addr expected   read
      E mask            pulse the events in one core cycle
      O count           pulse overrun_event in count consecutive cycles
      P level           drive fifo_primed
      C                 core reset
      Q addr expected   read issued during a core reset
      F                 cfg reset
    """
    model = RegisterModel(taps)
    weights = [rng.getrandbits(32) for _ in range(8)]
    rates = [rng.getrandbits(24) for _ in range(8)]
    rates[3] |= 0x800000
    rates[5] &= 0x7fffff
    primed = 0
    lines = [f"T {k} {weights[k]:08x} {rates[k]:06x}\n" for k in range(8)]

    def read(address):
        value = model.read(address, primed, weights, rates)
        lines.append(f"R {address:02x} {value:08x}\n")

    def write(address, data):
        model.write(address, data)
        lines.append(f"W {address:02x} {data:08x}\n")

    subband_addresses = [0x20 + 8 * k + offset for k in range(8) for offset in range(8)]
    all_addresses = [0x00, 0x01, 0x02, 0x03, 0x04, 0x1f, 0x60, 0xff] + subband_addresses

    # reset values
    for address in all_addresses:
        read(address)

    # every register written and read back
    for address in all_addresses:
        write(address, rng.getrandbits(32))
        read(address)

    # coarse and loop rewrites with the same value still mark a change
    write(0x20 + 8 * 6, model.coarse[6])
    write(0x21 + 8 * 2, model.loop[2])

    # weight presets
    for k in range(8):
        write(0x23 + 8 * k, rng.getrandbits(32))

    # status events and write-1-to-clear
    for mask in (0x01, 0x02, 0x04, 0x08, 0x10, 0x1f):
        lines.append(f"E {mask:02x}\n")
        model.event(mask)
        read(0x02)
    write(0x02, 0x05)
    read(0x02)
    write(0x02, 0xffffffff)
    read(0x02)
    lines.append("P 1\n")
    primed = 1
    read(0x02)

    # an event in the clearing cycle wins
    lines.append("E 1f\n")
    model.event(0x1f)
    model.write(0x02, 0x1f, 0x04)
    lines.append(f"X 02 0000001f 04\n")
    read(0x02)
    model.write(0x03, 0, 0x08)
    lines.append("X 03 00000000 08\n")
    read(0x03)
    read(0x02)

    # overrun count saturates and any write clears it
    lines.append("O 70000\n")
    for _ in range(70000):
        model.event(0x08)
    read(0x03)
    write(0x03, 0x1234)
    read(0x03)
    lines.append("O 3\n")
    for _ in range(3):
        model.event(0x08)
    read(0x03)

    # core reset clears the core, not the port
    write(0x01, 1)
    write(0x29, 0x71f)
    lines.append("C\n")
    model.reset()
    read(0x01)
    read(0x29)
    read(0x02)

    # request during a core reset waits and sees reset values
    write(0x01, 1)
    write(0x30, 0x1ff)
    lines.append("Q 30 00000000\n")
    model.reset()
    read(0x01)

    # cfg reset alone keeps the registers
    write(0x38, 0x0aa)
    lines.append("F\n")
    read(0x38)
    lines.append("P 0\n")
    primed = 0
    read(0x02)

    (out / "cfg_script.txt").write_text("".join(lines))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20240611)
    coefficients = json.loads((ROOT / "model" / "sra_coeffs.json").read_text())["taps"]
    saturated = fft_vectors(out, rng)
    print(f"fft8: {FFT_FRAMES} frames, {saturated} saturated outputs")
    for taps in (3, 4, 5):
        analysis_vectors(out, rng, taps, coefficients[str(taps)]["analysis"])
    print(f"analysis: {ANALYSIS_FRAMES} frames for TAPS 3, 4, 5")
    fifo_vectors(out, rng)
    print(f"ref_fifo: {FIFO_CYCLES} ref_clk cycles")
    cfg_vectors(out, rng, 4)
    print("cfg: host script written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
