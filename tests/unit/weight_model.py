"""Reference model of the weight engine and the residual buffer.

The arithmetic follows the specification (sections Weighting and
cancellation, Weight update, Loop delay loop phase and the delay hold,
Residual buffer). simulate() takes the per-cycle port values of both units and
returns the expected outputs per cycle.

A few points are not fixed by the specification and follow the design:
loop_phase, step_shift and loop_delay of an update in frame Q are those in
force in frame Q-1, when the correlation is computed; saturated_event rises in
slot s of frame Q+1 for the update of subband bitrev(s) in frame Q;
overrun_event rises two cycles after the residual that causes it.
"""

C = 23170

# counts of the cases a run exercised, for the test log
STATISTICS = {}


def count(name):
    STATISTICS[name] = STATISTICS.get(name, 0) + 1


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def clips(value, bits):
    return sat(value, bits) != value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split(word, bits):
    return signed(word, bits), signed(word >> bits, bits)


def join(real, imaginary, bits):
    mask = (1 << bits) - 1
    return (real & mask) | ((imaginary & mask) << bits)


def bitrev(value):
    return ((value & 1) << 2) | (value & 2) | ((value >> 2) & 1)


SLOT_OF = [bitrev(s) for s in range(8)]  # bitrev is its own inverse


def round16(weight):
    return (sat(rnd(weight[0], 12), 16), sat(rnd(weight[1], 12), 16))


def weighting(weight, sample):
    w_i, w_q = round16(weight)
    x_i, x_q = sample
    y_i = sat(rnd(w_i * x_i - w_q * x_q, 14), 16)
    y_q = sat(rnd(w_i * x_q + w_q * x_i, 14), 16)
    return y_i, y_q


def operand(sample):
    return sat(rnd(sample[0], 5), 8), sat(rnd(sample[1], 5), 8)


def correlation(residual, lms_operand, phase, step, mutate=None):
    e_i, e_q = residual
    a_i, a_q = lms_operand
    c_i = e_i * a_i + e_q * a_q
    c_q = e_q * a_i - e_i * a_q
    if phase & 1:
        c_i, c_q = rnd((c_i + c_q) * C, 15), rnd((c_q - c_i) * C, 15)
    for _ in range(phase >> 1):
        if mutate == "phase_turn":
            c_i, c_q = -c_q, c_i
        else:
            c_i, c_q = c_q, -c_i
    g_i = sat(rnd(c_i << 16, step), 28)
    g_q = sat(rnd(c_q << 16, step), 28)
    return g_i, g_q


def update(weight, rate, g, rate_shift, mutate=None):
    """One enabled pass. Returns the new weight, rate and the clip flag."""
    w16_i, w16_q = round16(weight)
    g16_i = sat(rnd(g[0], 8), 16)
    g16_q = sat(rnd(g[1], 8), 16)
    pe = w16_i * g16_q - w16_q * g16_i
    if mutate == "rate_round":
        rate_sum = rate + (pe >> (8 + rate_shift))
    else:
        rate_sum = rate + rnd(pe, 8 + rate_shift)
    new_rate = sat(rate_sum, 24)
    if mutate == "no_rotation":
        rot_i = rot_q = 0
    else:
        rot_i = rnd(-new_rate * w16_q, 12)
        rot_q = rnd(new_rate * w16_i, 12)
    sum_i = weight[0] + rot_i + g[0]
    sum_q = weight[1] + rot_q + g[1]
    clipped = clips(rate_sum, 24) or clips(sum_i, 28) or clips(sum_q, 28)
    if mutate == "wrap":
        return (signed(sum_i, 28), signed(sum_q, 28)), signed(rate_sum, 24), False
    return (sat(sum_i, 28), sat(sum_q, 28)), new_rate, clipped


def new_expectation():
    return {
        "weighted": None,
        "readback": None,
        "saturated": None,
        "overrun": None,
        "residual": None,
    }


def simulate(cycles, mutate=None):
    """Expected outputs for a list of per-cycle input dictionaries."""
    count = len(cycles)
    expected = [new_expectation() for _ in range(count)]
    start = None
    for index in range(count + 1):
        in_reset = index == count or cycles[index]["rst"]
        if not in_reset and start is None:
            start = index
        if in_reset and start is not None:
            simulate_segment(cycles, expected, start, index, mutate)
            start = None
    return expected


def simulate_segment(cycles, expected, start, end, mutate):
    """One stretch between resets; cycle start has slot 0 of frame 0."""
    frames = (end - start + 7) // 8
    count("segments after a reset")

    def at(frame, slot):
        index = start + 8 * frame + slot
        return index if start <= index < end else None

    def config(frame, name):
        return cycles[start + 8 * frame][name]

    for index in range(start, end):
        expected[index]["overrun"] = 0
        expected[index]["saturated"] = 0

    # residuals by arrival frame, with overrun pulses
    arrivals = {}
    for index in range(start, end):
        cycle = cycles[index]
        if not cycle["res_valid"]:
            continue
        if index + 1 >= len(cycles) or cycles[index + 1]["rst"]:
            continue
        frame = (index - start) // 8
        key = (frame, cycle["res_index"])
        replaced = key in arrivals
        if mutate != "first_wins" or not replaced:
            arrivals[key] = split(cycle["res_data"], 12)
        if replaced and index + 2 < end:
            expected[index + 2]["overrun"] = 1
            count("overruns")

    # residual hand-over: slot t shows subband bitrev(t-2) of frame F-1 (t >= 2) or F-2
    for index in range(start, end):
        frame, slot = divmod(index - start, 8)
        position = (slot - 2) % 8
        source = frame - 1 if slot >= 2 else frame - 2
        key = (source, bitrev(position))
        if source >= 0 and key in arrivals:
            expected[index]["residual"] = (join(*arrivals[key], 12), 1)
        else:
            expected[index]["residual"] = (0, 0)

    weights = [(0, 0)] * 8
    rates = [0] * 8
    operands = {}
    hold_until = [-1] * 8

    for frame in range(frames):
        first = at(frame, 0)
        if first is None:
            break

        # hold windows of delay changes that come in force in this frame
        for subband in range(8):
            if cycles[first]["delay_changed"][subband]:
                old = config(frame - 1, "loop_delay")[subband] if frame > 0 else 0
                new = config(frame, "loop_delay")[subband]
                length = 6 + max(old, new)
                if mutate == "hold_short":
                    length -= 1
                hold_until[subband] = max(hold_until[subband], frame + length)

        # weighting with w_Q, operands a_{Q-5}
        samples = []
        for subband in range(8):
            index = at(frame, SLOT_OF[subband])
            if index is None or (frame < 5 and mutate != "junk_operands"):
                sample = (0, 0)
            else:
                sample = split(cycles[index]["ring"][subband], 16)
            samples.append(sample)
            operands[(frame - 5, subband)] = operand(sample)
            output = at(frame + 1, SLOT_OF[subband])
            if output is not None:
                value = weighting(weights[subband], sample)
                expected[output]["weighted"] = join(*value, 16)
        if frame == 0:
            for slot in range(8):
                index = at(0, slot)
                if index is not None:
                    expected[index]["weighted"] = 0

        # readback of the values in force
        index = at(frame, 7)
        if index is not None:
            subband = cycles[at(frame, 6)]["readback_subband"]
            shown = frame + 1 if mutate == "readback_next" else frame
            if shown == frame:
                expected[index]["readback"] = (join(*round16(weights[subband]), 16), rates[subband])

        # updates of this frame
        new_weights = list(weights)
        new_rates = list(rates)
        events = [False] * 8
        for subband in range(8):
            key = (frame - 2, subband)
            if key not in arrivals:
                continue
            if not config(frame, "enable"):
                count("residuals while disabled")
                continue
            if config(frame, "freeze")[subband] and mutate != "ignore_freeze":
                count("residuals while frozen")
                continue
            if frame <= hold_until[subband]:
                count("residuals during a hold")
                continue
            delay = config(frame - 1, "loop_delay")[subband]
            source = frame - 12 - delay
            if mutate == "delay_off_by_one":
                source += 1
            lms_operand = operands.get((source, subband), (0, 0)) if source >= 0 or mutate == "junk_operands" else (0, 0)
            phase = config(frame - 1, "loop_phase")[subband]
            step = config(frame - 1, "step_shift")[subband]
            g = correlation(arrivals[key], lms_operand, phase, step, mutate)
            count("updates")
            count("updates with loop_phase {}".format(phase))
            if source < 0:
                count("updates with an operand from before the reset")
            if delay in (0, 31):
                count("updates with loop_delay {}".format(delay))
            if rates[subband] != 0:
                count("updates with a nonzero phase rate")
            rate_shift = config(frame, "rate_shift")[subband]
            new_weights[subband], new_rates[subband], events[subband] = update(
                weights[subband], rates[subband], g, rate_shift, mutate)

        # a preset of this frame replaces the update
        index = at(frame, 1)
        if index is not None and cycles[index]["preset_valid"]:
            subband = cycles[index]["preset_subband"]
            value_i, value_q = split(cycles[index]["preset_value"], 16)
            new_weights[subband] = (value_i << 12, value_q << 12)
            if mutate != "preset_keep_rate":
                new_rates[subband] = 0
            events[subband] = False
            count("presets")

        for subband in range(8):
            if events[subband]:
                count("saturating updates")
                pulse = at(frame + 1, SLOT_OF[subband])
                if pulse is not None:
                    expected[pulse]["saturated"] = 1

        if mutate == "readback_next":
            index = at(frame, 7)
            if index is not None:
                subband = cycles[at(frame, 6)]["readback_subband"]
                expected[index]["readback"] = (join(*round16(new_weights[subband]), 16), new_rates[subband])

        weights = new_weights
        rates = new_rates
