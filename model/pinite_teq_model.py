"""Pinite-TEQ reference model"""

import math
import os
import random
import re


# Take the tap count from the RTL package, so that vectors follow it
def package_taps():
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "pinite_teq_pkg.sv")
    with open(package) as source:
        match = re.search(r"localparam int TAPS = (\d+);", source.read())
    if not match:
        raise SystemExit("pinite_teq_model: TAPS not found in " + package)
    return int(match.group(1))


TAPS = package_taps()
BRANCHES = 4
BLOCK_SYMBOLS = 256
SUB_BLOCK_SYMBOLS = 32
SUB_BLOCKS = BLOCK_SYMBOLS // SUB_BLOCK_SYMBOLS
PASS_GAPS = (263, 263, 264)
PASS_TIMEOUT = 263
QPSK_LEVEL = 724
QAM_INNER = 324
QAM_OUTER = 972


# Saturation and shifts

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def reciprocal(x):
    assert x >= 32, x
    e = x.bit_length() - 1
    m = x >> (e - 5)
    r = ((1 << 18) // m + 1) // 2
    return r, e


# Configuration registers

class Config:
    def __init__(self):
        self.modulation = 0
        self.iterations = 3
        self.noise_scale = 128
        self.var_limit = 255
        self.floor_energy = 1
        self.floor_tap = 0x10
        self.init_taps = [(0x1000, 0)] + [(0, 0)] * (TAPS - 1)

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        other.init_taps = list(self.init_taps)
        return other

    def write(self, address, data):
        if address == 0x02:
            self.modulation = data & 1
            self.iterations = min(3, max(2, (data >> 1) & 7))
        elif address == 0x04:
            self.noise_scale = data & 0xFF
        elif address == 0x05:
            self.var_limit = data & 0xFF
        elif address == 0x06:
            self.floor_energy = data & 0xFFFF
            self.floor_tap = (data >> 16) & 0xFFFF
        elif 0x08 <= address < 0x08 + TAPS:
            self.init_taps[address - 0x08] = (signed(data, 16), signed(data >> 16, 16))

    def mode_word(self):
        return self.modulation | (self.iterations << 1)


# Soft mapper

def clamp_apriori(a):
    return max(-1023, min(1023, 16 * a))


def map_component(a0, a1, modulation):
    if modulation == 0:
        return (clamp_apriori(a0) * QPSK_LEVEL) >> 10
    return (clamp_apriori(a0) * (648 - ((QAM_INNER * clamp_apriori(a1)) >> 10))) >> 10


def soft_symbol(word, modulation):
    a = [signed(word >> (8 * i), 8) for i in range(4)]
    s_i = map_component(a[0], a[1], modulation)
    s_q = map_component(a[2], a[3], modulation)
    v = max(0, 255 - ((s_i * s_i + s_q * s_q) >> 12))
    return s_i, s_q, v


def soft_symbols(words, modulation):
    return [soft_symbol(w, modulation) for w in words]


# Demapper

def llr_bytes(u_i, u_q, modulation, noise_scale):
    def l0(x):
        return sat((x * noise_scale) >> 10, 8)

    def l1(x):
        return sat(((648 - abs(x)) * noise_scale) >> 10, 8)

    b0 = l0(u_i) & 0xFF
    b2 = l0(u_q) & 0xFF
    if modulation == 0:
        return b0 | (b2 << 16)
    b1 = l1(u_i) & 0xFF
    b3 = l1(u_q) & 0xFF
    return b0 | (b1 << 8) | (b2 << 16) | (b3 << 24)


def llr_values(word):
    return [signed(word >> (8 * i), 8) for i in range(4)]


# Pass datapath

def run_pass(samples, mask, taps, soft, first, config):
    """One pass over a block.

    samples[b][n] = (rI, rQ), taps[b][j][k] = (I, Q), soft[n] = (sI, sQ, v).
    Returns the LLR words and the taps that the estimator stores.
    """
    zero = (0, 0, 0)
    if first:
        soft = [zero] * BLOCK_SYMBOLS
    branches = [b for b in range(BRANCHES) if (mask >> b) & 1]
    words = []
    for j in range(SUB_BLOCKS):
        power = 0
        for b in branches:
            h0 = taps[b][j][0]
            power += h0[0] * h0[0] + h0[1] * h0[1]
        power = max(power, 1024)
        gain, exponent = reciprocal(power)
        for n in range(j * SUB_BLOCK_SYMBOLS, (j + 1) * SUB_BLOCK_SYMBOLS):
            z_i = 0
            z_q = 0
            for b in branches:
                h = taps[b][j]
                int_i = 0
                int_q = 0
                for k in range(1, TAPS):
                    if n - k < 0:
                        continue
                    s_i, s_q, _ = soft[n - k]
                    int_i += h[k][0] * s_i - h[k][1] * s_q
                    int_q += h[k][0] * s_q + h[k][1] * s_i
                r_i, r_q = samples[b][n]
                y_i = sat((r_i << 4) - (int_i >> 10), 16)
                y_q = sat((r_q << 4) - (int_q >> 10), 16)
                h0_i, h0_q = h[0]
                z_i += h0_i * y_i + h0_q * y_q
                z_q += h0_i * y_q - h0_q * y_i
            z_i = sat(z_i >> 12, 20)
            z_q = sat(z_q >> 12, 20)
            u_i = sat((z_i * gain) >> (exponent - 10), 16)
            u_q = sat((z_q * gain) >> (exponent - 10), 16)
            words.append(llr_bytes(u_i, u_q, config.modulation, config.noise_scale))

    stored = {}
    for b in branches:
        if first:
            stored[b] = [list(taps[b][j]) for j in range(SUB_BLOCKS)]
        else:
            stored[b] = [fit_taps(samples[b], soft, j, config) for j in range(SUB_BLOCKS)]
    return words, stored


def fit_taps(samples, soft, j, config):
    corr = [[0, 0] for _ in range(TAPS)]
    energy = 0
    for n in range(j * SUB_BLOCK_SYMBOLS, (j + 1) * SUB_BLOCK_SYMBOLS):
        s_i, s_q, v = soft[n]
        if v > config.var_limit:
            continue
        energy += s_i * s_i + s_q * s_q
        r_i, r_q = samples[n]
        for k in range(TAPS):
            if n - k < 0:
                continue
            c_i, c_q, _ = soft[n - k]
            corr[k][0] += r_i * c_i + r_q * c_q
            corr[k][1] += r_q * c_i - r_i * c_q
    if energy < (config.floor_energy << 12) or energy < 32:
        return list(config.init_taps)
    gain, exponent = reciprocal(energy)
    fitted = [(sat((c[0] * gain) >> (exponent - 2), 16), sat((c[1] * gain) >> (exponent - 2), 16))
              for c in corr]
    if abs(fitted[0][0]) + abs(fitted[0][1]) < config.floor_tap:
        return list(config.init_taps)
    return fitted


# Channel generation

def constellation(bits_i0, bits_i1, bits_q0, bits_q1, modulation):
    def level(b0, b1):
        sign = 1.0 if b0 == 0 else -1.0
        if modulation == 0:
            return sign / math.sqrt(2.0)
        return sign * (1.0 if b1 == 0 else 3.0) / math.sqrt(10.0)
    return complex(level(bits_i0, bits_i1), level(bits_q0, bits_q1))


class Channel:
    """Random taps per branch, a common phase drift and noise."""

    def __init__(self, rng, amplitude=190.0, noise=8.0, drift_per_symbol=0.0):
        self.rng = rng
        self.amplitude = amplitude
        self.noise = noise
        self.drift = drift_per_symbol
        self.taps = []
        for _ in range(BRANCHES):
            main = rng.uniform(0.8, 1.1) * complex(math.cos(p := rng.uniform(-math.pi, math.pi)), math.sin(p))
            row = [main]
            for k in range(1, TAPS):
                mag = rng.uniform(0.05, 0.2) / k
                ph = rng.uniform(-math.pi, math.pi)
                row.append(mag * complex(math.cos(ph), math.sin(ph)))
            self.taps.append(row)
        self.history = [0j] * TAPS
        self.phase = 0.0

    def sample(self, branch, history, phase, zero=False):
        if zero:
            return (0, 0)
        acc = 0j
        for k in range(TAPS):
            acc += self.taps[branch][k] * history[k]
        acc *= complex(math.cos(phase), math.sin(phase)) * self.amplitude
        acc += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        r_i = max(-511, min(511, int(round(acc.real))))
        r_q = max(-511, min(511, int(round(acc.imag))))
        return (r_i, r_q)


class DataBlock:
    """Transmitted bits and received samples of one 256-symbol block."""

    def __init__(self, index, modulation, bits, samples, zero=False):
        self.index = index
        self.modulation = modulation
        self.bits = bits
        self.samples = samples
        self.zero = zero


class Transmitter:
    """Symbol stream through the channel, one block at a time."""

    def __init__(self, rng, channel):
        self.rng = rng
        self.channel = channel
        self.history = [0j] * TAPS
        self.count = 0

    def block(self, modulation, zero=False):
        bits = []
        samples = [[] for _ in range(BRANCHES)]
        for n in range(BLOCK_SYMBOLS):
            word = [self.rng.randrange(2) for _ in range(4)]
            bits.append(word)
            x = constellation(word[0], word[1], word[2], word[3], modulation)
            self.history = [x] + self.history[:-1]
            self.channel.phase += self.channel.drift
            for b in range(BRANCHES):
                samples[b].append(self.channel.sample(b, self.history, self.channel.phase, zero))
        block = DataBlock(self.count, modulation, bits, samples, zero)
        self.count += 1
        return block


def make_blocks(rng, channel, modulations, zero_blocks=()):
    transmitter = Transmitter(rng, channel)
    return [transmitter.block(m, i in zero_blocks) for i, m in enumerate(modulations)]


def pack_sample(sample):
    return ((sample[0] & 0x3FF) << 10) | (sample[1] & 0x3FF)


def apriori_word(llr_word, bits, modulation, coding_gain):
    """Decoder stand-in: the extrinsic LLR moved toward the transmitted bit."""
    values = llr_values(llr_word)
    order = (bits[0], bits[1], bits[2], bits[3])
    word = 0
    for i in range(4):
        toward = coding_gain if order[i] == 0 else -coding_gain
        word |= (sat(values[i] + toward, 8) & 0xFF) << (8 * i)
    return word


def weak_apriori_word(bits, level):
    """A priori of a fixed small size toward the transmitted bits."""
    word = 0
    for i in range(4):
        value = level if bits[i] == 0 else -level
        word |= (value & 0xFF) << (8 * i)
    return word


# Pass schedule at block granularity

class Pass:
    def __init__(self, start, slot, block, index, last, fallback, waited):
        self.start = start
        self.slot = slot
        self.block = block
        self.index = index
        self.last = last
        self.fallback = fallback
        self.waited = waited
        self.words = None
        self.apriori = None
        self.segment = 0


class Engine:
    """Two block slots, the turn order, the 263/263/264 spacing and the fallback wait.

    ready: list of (time, block id, mask) in order of readiness.
    config_at(time) gives the register configuration seen at a first-pass start.
    """

    def __init__(self, ready, config_at, end_time, reset_time=0):
        self.ready = sorted(ready)
        self.config_at = config_at
        self.end_time = end_time
        self.reset_time = reset_time
        self.dropped = []

    def run(self):
        passes = []
        slots = [None, None]
        turn = 0
        last_start = None
        gap_index = 0
        pending = list(self.ready)
        held = None
        while True:
            earliest = self.reset_time if last_start is None else last_start + PASS_GAPS[gap_index % 3]

            # hold one ready block, drop an older one
            def collect(now):
                nonlocal held
                while pending and pending[0][0] <= now:
                    if held is not None:
                        self.dropped.append(held)
                    held = pending.pop(0)

            collect(earliest)
            if earliest > self.end_time:
                break
            start = None
            fallback = False
            waited = False
            if slots[turn] is not None:
                start = earliest
                slot = turn
            elif held is not None:
                start = earliest
                slot = turn
            else:
                other = slots[1 - turn]
                deadline = earliest + PASS_TIMEOUT
                if pending and (other is None or pending[0][0] <= deadline):
                    start = max(earliest, pending[0][0])
                    collect(start)
                    slot = turn
                    waited = True
                elif other is not None:
                    start = deadline
                    slot = 1 - turn
                    fallback = True
                    waited = True
                else:
                    break
            if start > self.end_time:
                break
            if slots[slot] is None:
                time, block, mask = held
                held = None
                slots[slot] = {"block": block, "mask": mask, "done": 0,
                               "config": self.config_at(start).copy()}
            entry = slots[slot]
            last = entry["done"] + 1 >= entry["config"].iterations
            passes.append(Pass(start, slot, entry["block"], entry["done"], last, fallback, waited))
            passes[-1].mask = entry["mask"]
            passes[-1].config = entry["config"]
            entry["done"] += 1
            if last:
                slots[slot] = None
            if last_start is not None:
                gap_index += 1
            last_start = start
            turn = 1 - slot
        self.held = held
        return passes


class Datapath:
    """Channel state, valid flags and soft symbols of the two slots."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.flags = [[False] * BRANCHES, [False] * BRANCHES]
        self.stored = [{}, {}]
        self.soft = [None, None]
        self.current = [None, None]

    def run(self, entry, block, apriori_gain, apriori_zero=False, apriori_weak=0):
        slot = entry.slot
        config = entry.config
        first = entry.index == 0
        if first:
            other = 1 - slot
            taps = {}
            for b in range(BRANCHES):
                if (entry.mask >> b) & 1:
                    if self.flags[other][b]:
                        taps[b] = self.stored[other][b]
                    else:
                        taps[b] = [list(config.init_taps) for _ in range(SUB_BLOCKS)]
            self.flags[slot] = [False] * BRANCHES
            soft = None
        else:
            taps = self.stored[slot]
            soft = self.soft[slot]
        words, stored = run_pass(block.samples, entry.mask, taps, soft, first, config)
        self.stored[slot] = stored
        if first:
            for b in range(BRANCHES):
                if (entry.mask >> b) & 1:
                    self.flags[slot][b] = True
        entry.words = words
        if not entry.last:
            if apriori_zero:
                entry.apriori = [w & 0 for w in words]
            elif apriori_weak:
                entry.apriori = [weak_apriori_word(block.bits[n], apriori_weak) for n in range(BLOCK_SYMBOLS)]
            else:
                entry.apriori = [apriori_word(words[n], block.bits[n], config.modulation, apriori_gain)
                                 for n in range(BLOCK_SYMBOLS)]
            self.soft[slot] = soft_symbols(entry.apriori, config.modulation)
        return entry


def bit_errors(words, block, modulation):
    errors = 0
    total = 0
    for n, word in enumerate(words):
        values = llr_values(word)
        bits = block.bits[n]
        positions = (0, 2) if modulation == 0 else (0, 1, 2, 3)
        for i in positions:
            total += 1
            decided = 0 if values[i] > 0 else 1
            if values[i] == 0 or decided != bits[i]:
                errors += 1
    return errors, total
