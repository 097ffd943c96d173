#!/usr/bin/env python3
"""Writes stimulus and expected-output vectors for weight_engine_tb.

Each test builds a cycle-by-cycle stimulus for the weight engine and the
residual buffer, and weight_model.simulate() gives the expected outputs. With
--mutate the expectations come from a deliberately wrong model, so the run
must fail.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import weight_model as model  # noqa: E402

STIMULUS_BITS = 512
EXPECTED_BITS = 128


class Builder:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cycles = []
        self.clear_config()

    def clear_config(self):
        self.enable = 0
        self.freeze = [0] * 8
        self.step_shift = [0] * 8
        self.rate_shift = [0] * 8
        self.loop_delay = [0] * 8
        self.loop_phase = [0] * 8
        self.changed = [0] * 8

    def junk(self):
        return self.rng.getrandbits(32)

    def sample(self, amplitude=4096):
        real = self.rng.randrange(-amplitude, amplitude)
        imaginary = self.rng.randrange(-amplitude, amplitude)
        return model.join(real, imaginary, 16)

    def residual(self, amplitude=2048):
        real = self.rng.randrange(-amplitude, amplitude)
        imaginary = self.rng.randrange(-amplitude, amplitude)
        return model.join(real, imaginary, 12)

    def cycle(self, rst):
        return {
            "rst": rst,
            "ring": [self.junk() for _ in range(8)],
            "res_valid": self.rng.random() < 0.3 if rst else 0,
            "res_index": self.rng.randrange(8),
            "res_data": self.rng.getrandbits(24),
            "enable": self.enable,
            "freeze": list(self.freeze),
            "step_shift": list(self.step_shift),
            "rate_shift": list(self.rate_shift),
            "loop_delay": list(self.loop_delay),
            "loop_phase": list(self.loop_phase),
            "delay_changed": [0] * 8,
            "preset_valid": 0,
            "preset_subband": self.rng.randrange(8),
            "preset_value": self.junk(),
            "readback_subband": 0,
        }

    def reset(self, length):
        """Core reset; the register file returns to its reset values."""
        for _ in range(length):
            self.cycles.append(self.cycle(1))
        self.clear_config()

    def set_delay(self, subband, delay):
        if delay != self.loop_delay[subband]:
            self.loop_delay[subband] = delay
            self.changed[subband] = 1

    def coarse_change(self, subband):
        self.changed[subband] = 1

    def random_residuals(self, probability=0.8, extra=0):
        chosen = [k for k in range(8) if self.rng.random() < probability]
        for _ in range(extra):
            chosen.append(self.rng.randrange(8))
        chosen = chosen[:8]
        slots = self.rng.sample(range(8), len(chosen))
        return [(slot, subband, self.residual()) for slot, subband in zip(slots, chosen)]

    def frame(self, residuals=(), preset=None, readback=None, amplitude=4096, length=8):
        samples = [self.sample(amplitude) for _ in range(8)]
        if readback is None:
            readback = self.rng.randrange(8)
        by_slot = {slot: (subband, value) for slot, subband, value in residuals}
        for slot in range(length):
            cycle = self.cycle(0)
            subband = model.bitrev(slot)
            cycle["ring"][subband] = samples[subband]
            cycle["readback_subband"] = readback
            if slot == 0:
                cycle["delay_changed"] = list(self.changed)
            if slot == 1 and preset is not None:
                cycle["preset_valid"] = 1
                cycle["preset_subband"] = preset[0]
                cycle["preset_value"] = preset[1]
            if slot in by_slot:
                cycle["res_valid"] = 1
                cycle["res_index"] = by_slot[slot][0]
                cycle["res_data"] = by_slot[slot][1]
            else:
                cycle["res_valid"] = 0
            self.cycles.append(cycle)
        self.changed = [0] * 8

    def preset_value(self, magnitude=12000):
        real = self.rng.randrange(-magnitude, magnitude)
        imaginary = self.rng.randrange(-magnitude, magnitude)
        return model.join(real, imaginary, 16)

    def start(self, presets=True):
        """Reset, then every subband configured and preset as a host would."""
        self.reset(3)
        self.frame()
        self.enable = 1
        for subband in range(8):
            self.frame(preset=(subband, self.preset_value()) if presets else None)


def test_update(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.set_delay(subband, rng.randrange(32))
        builder.loop_phase[subband] = rng.randrange(8)
        builder.step_shift[subband] = rng.randrange(12, 21)
        builder.rate_shift[subband] = rng.randrange(0, 7)
    for _ in range(200):
        builder.frame(builder.random_residuals(0.85))


def test_loop_phase(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.loop_phase[subband] = subband
        builder.step_shift[subband] = 14
        builder.rate_shift[subband] = 3
        builder.set_delay(subband, rng.randrange(4))
    for index in range(180):
        if index % 40 == 39:
            for subband in range(8):
                builder.loop_phase[subband] = (builder.loop_phase[subband] + 3) % 8
        builder.frame(builder.random_residuals(0.9))


def test_shifts(builder):
    rng = builder.rng
    builder.start()
    for index in range(200):
        for subband in range(8):
            builder.step_shift[subband] = (index + 5 * subband) % 32
            builder.rate_shift[subband] = (3 * index + 7 * subband) % 32
        if index % 50 == 10:
            builder.frame(builder.random_residuals(0.9), preset=(rng.randrange(8), builder.preset_value()))
        else:
            builder.frame(builder.random_residuals(0.9))


def test_saturation(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.step_shift[subband] = rng.randrange(0, 3)
        builder.rate_shift[subband] = 0
        builder.loop_phase[subband] = rng.randrange(8)
    for index in range(150):
        if index % 30 == 29:
            builder.frame(builder.random_residuals(0.9), amplitude=32768,
                          preset=(rng.randrange(8), builder.preset_value(32768)))
        else:
            builder.frame(builder.random_residuals(0.9), amplitude=32768)


def test_freeze_enable(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.step_shift[subband] = 14
        builder.rate_shift[subband] = 2
        builder.loop_phase[subband] = rng.randrange(8)
    for index in range(200):
        if index % 7 == 0:
            builder.freeze = [int(rng.random() < 0.4) for _ in range(8)]
        if index % 23 == 0:
            builder.enable = int(rng.random() < 0.6)
        builder.frame(builder.random_residuals(0.9))


def test_preset(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.step_shift[subband] = 13
        builder.rate_shift[subband] = 1
        builder.loop_phase[subband] = rng.randrange(8)
    for index in range(200):
        preset = None
        if index > 20 and rng.random() < 0.35:
            preset = (rng.randrange(8), builder.preset_value())
        if index in (60, 61, 62, 100, 101):
            preset = (7 if index < 100 else 0, builder.preset_value())
        builder.frame(builder.random_residuals(0.9), preset=preset)


def test_readback(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.step_shift[subband] = 12
        builder.rate_shift[subband] = 0
        builder.loop_phase[subband] = rng.randrange(8)
    for index in range(200):
        readback = rng.choice([0, 7, 7, rng.randrange(8)])
        preset = None
        if rng.random() < 0.2:
            preset = (readback if rng.random() < 0.5 else rng.randrange(8), builder.preset_value())
        builder.frame(builder.random_residuals(0.95), preset=preset, readback=readback)


def test_hold(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.step_shift[subband] = 13
        builder.rate_shift[subband] = 2
        builder.loop_phase[subband] = rng.randrange(8)
    for index in range(260):
        if index % 9 == 0:
            subband = rng.randrange(8)
            if rng.random() < 0.6:
                builder.set_delay(subband, rng.choice([0, 1, rng.randrange(32), 31]))
            else:
                builder.coarse_change(subband)
        builder.frame(builder.random_residuals(1.0))


def test_loop_delay(builder):
    builder.start()
    for subband in range(8):
        builder.step_shift[subband] = 13
        builder.rate_shift[subband] = 2
        builder.loop_phase[subband] = subband
        builder.set_delay(subband, 0 if subband % 2 == 0 else 31)
    for index in range(220):
        if index == 110:
            for subband in range(8):
                builder.set_delay(subband, 31 if subband % 2 == 0 else 0)
        builder.frame(builder.random_residuals(0.95))


def test_reset(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.step_shift[subband] = 12
        builder.rate_shift[subband] = 2
        builder.set_delay(subband, 31 if subband < 4 else 0)
    for _ in range(60):
        builder.frame(builder.random_residuals(0.9))
    builder.frame(builder.random_residuals(0.9), length=3)
    builder.reset(5)

    # after the reset: enable at once, delays of 0 stay, 31 comes back in frame 1
    builder.enable = 1
    for subband in range(8):
        builder.step_shift[subband] = 12
        builder.rate_shift[subband] = 2
    for index in range(80):
        if index == 1:
            for subband in range(4):
                builder.set_delay(subband, 31)
        preset = (index, builder.preset_value()) if index < 8 else None
        builder.frame(builder.random_residuals(0.9), preset=preset)
    builder.frame(builder.random_residuals(0.9), length=5)
    builder.reset(1)
    builder.enable = 1
    for subband in range(8):
        builder.step_shift[subband] = 12
    for index in range(40):
        preset = (index, builder.preset_value()) if index < 8 else None
        builder.frame(builder.random_residuals(0.9), preset=preset)
    del rng


def test_overrun(builder):
    rng = builder.rng
    builder.start()
    for subband in range(8):
        builder.step_shift[subband] = 13
        builder.rate_shift[subband] = 2
        builder.loop_phase[subband] = rng.randrange(8)
    for index in range(200):
        residuals = builder.random_residuals(0.5, extra=rng.randrange(0, 6))
        if index % 5 == 0:
            subband = rng.randrange(8)
            residuals = [r for r in residuals if r[0] not in (0, 7)]
            residuals += [(0, subband, builder.residual()), (7, subband, builder.residual())]
        builder.frame(residuals)


TESTS = {
    "update": (test_update, "no_rotation"),
    "loop_phase": (test_loop_phase, "phase_turn"),
    "shifts": (test_shifts, "rate_round"),
    "saturation": (test_saturation, "wrap"),
    "freeze_enable": (test_freeze_enable, "ignore_freeze"),
    "preset": (test_preset, "preset_keep_rate"),
    "readback": (test_readback, "readback_next"),
    "hold": (test_hold, "hold_short"),
    "loop_delay": (test_loop_delay, "delay_off_by_one"),
    "reset": (test_reset, "junk_operands"),
    "overrun": (test_overrun, "first_wins"),
}


def pack_stimulus(cycle):
    fields = [
        (cycle["rst"], 1),
    ]
    fields += [(word, 32) for word in cycle["ring"]]
    fields += [
        (cycle["res_valid"], 1),
        (cycle["res_index"], 3),
        (cycle["res_data"], 24),
        (cycle["enable"], 1),
    ]
    fields += [(bit, 1) for bit in cycle["freeze"]]
    fields += [(value, 5) for value in cycle["step_shift"]]
    fields += [(value, 5) for value in cycle["rate_shift"]]
    fields += [(value, 5) for value in cycle["loop_delay"]]
    fields += [(value, 3) for value in cycle["loop_phase"]]
    fields += [(bit, 1) for bit in cycle["delay_changed"]]
    fields += [
        (cycle["preset_valid"], 1),
        (cycle["preset_subband"], 3),
        (cycle["preset_value"], 32),
        (cycle["readback_subband"], 3),
    ]
    return pack(fields, STIMULUS_BITS)


def pack_expected(entry):
    weighted = entry["weighted"]
    readback = entry["readback"]
    residual = entry["residual"]
    fields = [
        (weighted or 0, 32),
        (weighted is not None, 1),
        (readback[0] if readback else 0, 32),
        (readback[1] & 0xFFFFFF if readback else 0, 24),
        (readback is not None, 1),
        (entry["saturated"] or 0, 1),
        (entry["saturated"] is not None, 1),
        (entry["overrun"] or 0, 1),
        (entry["overrun"] is not None, 1),
        (residual[0] if residual else 0, 24),
        (residual[1] if residual else 0, 1),
        (residual is not None, 1),
    ]
    return pack(fields, EXPECTED_BITS)


def pack(fields, total):
    word = 0
    position = 0
    for value, bits in fields:
        word |= (int(value) & ((1 << bits) - 1)) << position
        position += bits
    assert position <= total
    return format(word, "0{}x".format(total // 4))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", required=True, choices=sorted(TESTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", action="store_true")
    args = parser.parse_args()

    build, mutation = TESTS[args.test]
    builder = Builder(args.seed * 1000 + sorted(TESTS).index(args.test))
    build(builder)
    expected = model.simulate(builder.cycles, mutation if args.mutate else None)

    os.makedirs(args.out, exist_ok=True)
    base = os.path.join(args.out, args.test)
    with open(base + ".stimulus.hex", "w") as handle:
        for cycle in builder.cycles:
            handle.write(pack_stimulus(cycle) + "\n")
    with open(base + ".expected.hex", "w") as handle:
        for entry in expected:
            handle.write(pack_expected(entry) + "\n")
    with open(base + ".statistics.txt", "w") as handle:
        for name in sorted(model.STATISTICS):
            handle.write("{}: {}\n".format(name, model.STATISTICS[name]))
    print(len(builder.cycles))


if __name__ == "__main__":
    main()
