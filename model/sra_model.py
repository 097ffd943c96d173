"""Bit-accurate frame model of sra_aligner and a subband leakage channel."""

import cmath
import json
from pathlib import Path

C = 23170
ID_MAGIC = 0x535241
BITREV = (0, 4, 2, 6, 1, 5, 3, 7)
COEFF_FILE = Path(__file__).resolve().parent / "sra_coeffs.json"


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def csat(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def crnd(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def load_coeffs(taps):
    table = json.loads(COEFF_FILE.read_text())["taps"][str(taps)]
    return table["analysis"], table["synthesis"]


# twiddles of the analysis FFT

def times_w8_1(u):
    a, b = u
    return (rnd((a + b) * C, 15), rnd((b - a) * C, 15))


def times_w8_3(u):
    a, b = u
    return (rnd((b - a) * C, 15), rnd(-(a + b) * C, 15))


def times_minus_j(u):
    return (u[1], -u[0])


def analysis_twiddle(u, index):
    if index == 0:
        return u
    if index == 1:
        return times_w8_1(u)
    if index == 2:
        return times_minus_j(u)
    return times_w8_3(u)


# twiddles of the synthesis FFT

def times_w8_inv1(u):
    a, b = u
    return (rnd((a - b) * C, 15), rnd((a + b) * C, 15))


def times_w8_inv3(u):
    a, b = u
    return (rnd(-(a + b) * C, 15), rnd((a - b) * C, 15))


def times_j(u):
    return (-u[1], u[0])


def synthesis_twiddle(u, index):
    if index == 0:
        return u
    if index == 1:
        return times_w8_inv1(u)
    if index == 2:
        return times_j(u)
    return times_w8_inv3(u)


def add(u, v):
    return (u[0] + v[0], u[1] + v[1])


def sub(u, v):
    return (u[0] - v[0], u[1] - v[1])


def fft8(z):
    p = [None] * 8
    for i in range(4):
        p[i] = add(z[i], z[i + 4])
        p[i + 4] = analysis_twiddle(sub(z[i], z[i + 4]), i)
    q = [None] * 8
    for o in (0, 4):
        for i in (0, 1):
            q[o + i] = add(p[o + i], p[o + i + 2])
            difference = sub(p[o + i], p[o + i + 2])
            q[o + i + 2] = times_minus_j(difference) if i else difference
    r = [None] * 8
    for i in range(4):
        r[2 * i] = add(q[2 * i], q[2 * i + 1])
        r[2 * i + 1] = sub(q[2 * i], q[2 * i + 1])
    spectrum = [None] * 8
    for m in range(8):
        spectrum[BITREV[m]] = csat(crnd(r[m], 3), 16)
    return spectrum


def ifft8(y):
    c0 = [y[BITREV[m]] for m in range(8)]
    c1 = [None] * 8
    for i in range(4):
        c1[2 * i] = add(c0[2 * i], c0[2 * i + 1])
        c1[2 * i + 1] = sub(c0[2 * i], c0[2 * i + 1])
    c2 = [None] * 8
    for o in (0, 4):
        for i in (0, 1):
            turned = times_j(c1[o + i + 2]) if i else c1[o + i + 2]
            c2[o + i] = add(c1[o + i], turned)
            c2[o + i + 2] = sub(c1[o + i], turned)
    result = [None] * 8
    for i in range(4):
        turned = synthesis_twiddle(c2[i + 4], i)
        result[i] = add(c2[i], turned)
        result[i + 4] = sub(c2[i], turned)
    return result


def unpack_word(word):
    samples = []
    for half in range(2):
        sample = (word >> (24 * half)) & 0xFFFFFF
        samples.append((signed(sample, 12), signed(sample >> 12, 12)))
    return samples


def pack_sample(sample):
    return ((sample[1] & 0xFFF) << 12) | (sample[0] & 0xFFF)


def pack_word(first, second):
    return (pack_sample(second) << 24) | pack_sample(first)


class Subband:
    def __init__(self):
        self.coarse = 0
        self.loop_delay = 0
        self.loop_phase = 0
        self.step_shift = 0
        self.rate_shift = 0
        self.freeze = 0
        self.weight = (0, 0)
        self.phase_rate = 0
        self.hold_end = -1

    def w16(self):
        return csat(crnd(self.weight, 12), 16)


class SraModel:
    """Core frames from the first primed frame on, which is model frame 0.

    Every DUT frame before it carries zero input, so the state at model frame
    0 equals the state after the core reset with the setup writes in force.
    """

    def __init__(self, taps=4):
        self.taps = taps
        self.analysis, self.synthesis = load_coeffs(taps)
        self.frame = 0
        self.ahead = {}
        self.enable = 0
        self.status = 0
        self.overruns = 0
        self.primed = 0
        self.subbands = [Subband() for _ in range(8)]
        self.samples = []
        self.spectra = []
        self.valid = []
        self.operands = [dict() for _ in range(8)]
        self.rotated = []
        self.residuals = {}
        self.blocks = []
        self.outputs = []

    # register file

    def read(self, address):
        if address == 0x00:
            return (ID_MAGIC << 8) | self.taps
        if address == 0x01:
            return self.enable
        if address == 0x02:
            return self.status | (self.primed << 8)
        if address == 0x03:
            return self.overruns
        if 0x20 <= address < 0x60 and (address & 7) < 5:
            band = self.subbands[(address - 0x20) >> 3]
            offset = address & 7
            if offset == 0:
                return band.coarse
            if offset == 1:
                return band.loop_delay | (band.loop_phase << 8)
            if offset == 2:
                return band.step_shift | (band.rate_shift << 8) | (band.freeze << 16)
            if offset == 3:
                weight = band.w16()
                return ((weight[1] & 0xFFFF) << 16) | (weight[0] & 0xFFFF)
            return band.phase_rate & 0xFFFFFFFF
        return 0

    def setup(self, address, data):
        """Write served long before model frame 0."""
        self._apply(address, data, hold=False)

    def _apply(self, address, data, hold=True):
        if address == 0x01:
            self.enable = data & 1
        elif address == 0x02:
            self.status &= ~(data & 0x1F)
        elif address == 0x03:
            self.overruns = 0
        elif 0x20 <= address < 0x60 and (address & 7) < 4:
            band = self.subbands[(address - 0x20) >> 3]
            offset = address & 7
            if offset == 0:
                band.coarse = data & 0x1FF
                if hold:
                    band.hold_end = max(band.hold_end, self.frame + 6 + band.loop_delay)
            elif offset == 1:
                old = band.loop_delay
                band.loop_delay = data & 0x1F
                band.loop_phase = (data >> 8) & 7
                if hold:
                    band.hold_end = max(band.hold_end, self.frame + 6 + max(old, band.loop_delay))
            elif offset == 2:
                band.step_shift = data & 0x1F
                band.rate_shift = (data >> 8) & 0x1F
                band.freeze = (data >> 16) & 1
            else:
                band.weight = (signed(data, 16) << 12, signed(data >> 16, 16) << 12)
                band.phase_rate = 0

    # data path

    def _analysis(self, words):
        for word in words:
            if word is None:
                self.samples.extend([(0, 0), (0, 0)])
            else:
                self.samples.extend(unpack_word(word))
        f = self.frame
        base = 4 * f + 4 - 8 * self.taps
        branch = []
        for b in range(8):
            total_i = 0
            total_q = 0
            for t in range(self.taps):
                n = base + b + 8 * t
                if n >= 0:
                    coeff = self.analysis[b + 8 * t]
                    total_i += coeff * self.samples[n][0]
                    total_q += coeff * self.samples[n][1]
            branch.append(csat(crnd((total_i, total_q), 11), 16))
        shift = 4 * (f & 1)
        z = [branch[(b + shift) % 8] for b in range(8)]
        self.spectra.append(fft8(z))

    def subband_sample(self, f, k):
        if f < 0:
            return (0, 0)
        return self.spectra[f][k]

    def _weighting(self):
        f = self.frame - 5
        outputs = []
        for k, band in enumerate(self.subbands):
            x = self.subband_sample(f - band.coarse, k) if f >= 0 else (0, 0)
            w = band.w16()
            product = (w[0] * x[0] - w[1] * x[1], w[0] * x[1] + w[1] * x[0])
            outputs.append(csat(crnd(product, 14), 16))
            if f >= 0:
                self.operands[k][f] = csat(crnd(x, 5), 8)
                self.operands[k].pop(f - 64, None)
        return f, outputs

    def _synthesis(self, f, outputs):
        spread = ifft8(outputs)
        shift = 4 * (f & 1)
        self.rotated.insert(0, [spread[(b - shift) % 8] for b in range(8)])
        del self.rotated[2 * self.taps:]
        block = []
        for r in range(4):
            total_i = 0
            total_q = 0
            for j, frame in enumerate(self.rotated):
                position = r + 4 * j
                coeff = self.synthesis[position]
                total_i += coeff * frame[position % 8][0]
                total_q += coeff * frame[position % 8][1]
            block.append(csat(crnd((total_i, total_q), 16), 12))
        return block

    def _update(self, k, band, residual):
        # the correlation is formed a frame ahead, with that frame's settings
        loop_delay, loop_phase, step_shift = self.ahead.get(k, (band.loop_delay, band.loop_phase, band.step_shift))
        operand = self.operands[k].get(self.frame - 12 - loop_delay, (0, 0))
        e_i, e_q = residual
        a_i, a_q = operand
        c = (e_i * a_i + e_q * a_q, e_q * a_i - e_i * a_q)
        if loop_phase & 1:
            c = times_w8_1(c)
        for _ in range(loop_phase >> 1):
            c = times_minus_j(c)
        g = csat(crnd((c[0] << 16, c[1] << 16), step_shift), 28)
        g16 = csat(crnd(g, 8), 16)
        w16 = band.w16()
        error = w16[0] * g16[1] - w16[1] * g16[0]
        rate = band.phase_rate + rnd(error, 8 + band.rate_shift)
        saturated = rate != sat(rate, 24)
        rate = sat(rate, 24)
        rotation = (rnd(-rate * w16[1], 12), rnd(rate * w16[0], 12))
        weight = (band.weight[0] + rotation[0] + g[0], band.weight[1] + rotation[1] + g[1])
        saturated = saturated or weight != csat(weight, 28)
        return csat(weight, 28), rate, saturated

    def step(self, words=(None, None), access=None, arrivals=(), events=0):
        """Run one core frame.

        words: the two FIFO words read in this frame, None where the FIFO
        delivered nothing. access: (write, address, data) served in slot 0 of
        this frame. arrivals: (subband, residual) in order of arrival.
        events: STATUS bits raised by the FIFO in this frame.
        Returns the read data of the access, or None.
        """
        self.primed = int(words[0] is not None and words[1] is not None)
        self.valid.append(self.primed)
        self._analysis(words)

        f, outputs = self._weighting()
        block = self._synthesis(f, outputs)
        if f >= 0:
            self.blocks.append((self.valid[f], block))
            self.outputs.append(outputs)

        # weight pass of this frame, written back at its end
        used = self.residuals.pop(self.frame - 2, {})
        updates = {}
        for k, band in enumerate(self.subbands):
            if not self.enable or band.freeze or k not in used or self.frame <= band.hold_end:
                continue
            weight, rate, saturated = self._update(k, band, used[k])
            updates[k] = (weight, rate)
            if saturated:
                events |= 0x10

        read_data = None
        if access is not None:
            write, address, data = access
            read_data = 0 if write else self.read(address)

        arrived = self.residuals.setdefault(self.frame, {})
        for k, residual in arrivals:
            if k in arrived:
                self.overruns = min(self.overruns + 1, 0xFFFF)
                events |= 0x08
            arrived[k] = residual

        for k, (weight, rate) in updates.items():
            self.subbands[k].weight = weight
            self.subbands[k].phase_rate = rate

        self.ahead = {k: (band.loop_delay, band.loop_phase, band.step_shift)
                      for k, band in enumerate(self.subbands)}

        # host writes are in force from the next frame and win over the update
        self.frame += 1
        if access is not None and access[0]:
            self._apply(access[1], access[2])
        self.status |= events
        return read_data


def turn45(u, steps):
    """u turned by +45 degrees per step, rounded like the weight engine."""
    a, b = u
    if steps & 1:
        a, b = rnd((a - b) * C, 15), rnd((a + b) * C, 15)
    for _ in range((steps >> 1) & 3):
        a, b = -b, a
    return (a, b)


class LeakageChannel:
    """Leakage of the reference into the receive band, seen per subband.

    Block f of subband k leaks as gain[k] * X_{f - delay[k]}[k], turned by
    drift[k] radians per frame. The hub subtracts the cancellation block,
    which the outer loop turns by 45 degrees times turn[k], and the
    channelizer returns the 12-bit residual loop_delay[k] frames after the
    block left, scaled down by 2**shift.
    """

    def __init__(self, gains, delays, loop_delays, turns=None, drifts=None,
                 shift=2, noise=0, seed=1):
        self.gains = [(round(g.real * 2 ** 14), round(g.imag * 2 ** 14)) for g in gains]
        self.delays = list(delays)
        self.loop_delays = list(loop_delays)
        self.turns = list(turns or [0] * 8)
        self.drifts = list(drifts or [0.0] * 8)
        self.shift = shift
        self.noise = noise
        self.state = seed & 0xFFFFFFFF or 1
        self.delay_changes = []
        self.loop_changes = []

    def switch_delay(self, k, block, value):
        """Blocks from this one on leak with the new delay."""
        self.delay_changes.append((k, block, value))

    def switch_loop(self, k, block, value):
        """Residuals of blocks from this one on return after the new loop delay."""
        self.loop_changes.append((k, block, value))

    def delay(self, f, k):
        value = self.delays[k]
        for band, block, new in self.delay_changes:
            if band == k and f >= block:
                value = new
        return value

    def loop_delay(self, f, k):
        value = self.loop_delays[k]
        for band, block, new in self.loop_changes:
            if band == k and f >= block:
                value = new
        return value

    def _noise(self):
        # xorshift keeps the residuals independent of the Python version
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return (value % (2 * self.noise + 1)) - self.noise if self.noise else 0

    def gain(self, f, k):
        gain = self.gains[k]
        if self.drifts[k] == 0.0:
            return gain
        turn = cmath.exp(1j * self.drifts[k] * f)
        phasor = (round(turn.real * 2 ** 14), round(turn.imag * 2 ** 14))
        product = (gain[0] * phasor[0] - gain[1] * phasor[1], gain[0] * phasor[1] + gain[1] * phasor[0])
        return crnd(product, 14)

    def leak(self, model, f, k):
        gain = self.gain(f, k)
        x = model.subband_sample(f - self.delay(f, k), k)
        product = (gain[0] * x[0] - gain[1] * x[1], gain[0] * x[1] + gain[1] * x[0])
        return crnd(product, 14)

    def residual(self, model, f, k):
        leak = self.leak(model, f, k)
        cancel = turn45(model.outputs[f][k], self.turns[k])
        difference = (leak[0] - cancel[0] + self._noise(), leak[1] - cancel[1] + self._noise())
        return csat(crnd(difference, self.shift), 12)
