import math
from dataclasses import dataclass, field

FRAME_SAMPLES = 1024
FRAME_WORDS = 64
SAMPLES_PER_WORD = 16
POINTS = 512
BINS = 512
ORDERS = 7
SUBCONVERTERS = 8

# cos and sin of 2*pi*x/8 with 16 fraction bits
COSINE_Q16 = [65536, 46341, 0, -46341, -65536, -46341, 0, 46341]
SINE_Q16 = [0, 46341, 65536, 46341, 0, -46341, -65536, -46341]
INVERSE_PI_Q16 = 20861


# ARITHMETIC HELPERS

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def weight_exponent(power):
    top = power.bit_length() - 1
    below = (power >> (top - 1)) & 1 if top >= 1 else 0
    return top + below


def quotient(numerator, det):
    magnitude = min((abs(numerator) << 16) // det, (1 << 17) - 1)
    return -magnitude if numerator < 0 else magnitude


# CONFIGURATION

@dataclass
class Config:
    low: int = 0
    high: int = 511
    ratio: int = 0x1000
    average: int = 2
    forget: int = 4
    shift: int = 6
    fraction: int = 0x0100

    def registers(self):
        band = (self.high & 0x1FF) << 16 | (self.low & 0x1FF)
        average = (self.shift & 0xF) << 16 | (self.forget & 0xF) << 8 | (self.average & 0xF)
        return [band, self.ratio & 0xFFFF, average, self.fraction & 0xFFFF]

    @classmethod
    def from_registers(cls, band, ratio, average, freeze):
        return cls(low=band & 0x1FF, high=(band >> 16) & 0x1FF, ratio=ratio & 0xFFFF,
                   average=average & 0xF, forget=(average >> 8) & 0xF,
                   shift=(average >> 16) & 0xF, fraction=freeze & 0xFFFF)


# TWIDDLE TABLE

def reference_twiddles():
    table = []
    for k in range(256):
        angle = 2 * math.pi * k / 1024
        cosine = min(round(32768 * math.cos(angle)), 32767)
        sine = min(round(32768 * math.sin(angle)), 32767)
        table.append((cosine, sine))
    return table


def twiddle_words(table):
    return [(sine & 0xFFFF) << 16 | (cosine & 0xFFFF) for cosine, sine in table]


def twiddles_from_words(words):
    return [(to_signed(word, 16), to_signed(word >> 16, 16)) for word in words]


def twiddle(table, k):
    if k < 256:
        return table[k]
    cosine, sine = table[k - 256]
    return -sine, cosine


# SAMPLES AND CAPTURE WORDS

def frame_words(samples):
    words = []
    for w in range(FRAME_WORDS):
        word = 0
        for i in range(SAMPLES_PER_WORD):
            word |= (samples[SAMPLES_PER_WORD * w + i] & 0xFFF) << (12 * i)
        words.append(word)
    return words


def frame_samples(words):
    return [to_signed(word >> (12 * i), 12) for word in words for i in range(SAMPLES_PER_WORD)]


# TRANSFORM

def pack(samples):
    return [(samples[2 * n], samples[2 * n + 1]) for n in range(POINTS)]


def transform(points, table):
    z = list(points)
    for stage in range(9):
        span = 256 >> stage
        for group in range(0, POINTS, 2 * span):
            for j in range(span):
                a = group + j
                b = a + span
                cosine, sine = twiddle(table, j << (stage + 1))
                u_re, u_im = z[a]
                v_re, v_im = z[b]
                z[a] = (u_re + v_re, u_im + v_im)
                d_re = u_re - v_re
                d_im = u_im - v_im
                z[b] = ((d_re * cosine + d_im * sine + (1 << 14)) >> 15,
                        (d_im * cosine - d_re * sine + (1 << 14)) >> 15)
    return z


def natural_order(z):
    return [z[bit_reverse(m, 9)] for m in range(POINTS)]


def real_split(spectrum, table):
    bins = []
    for k in range(BINS):
        z_re, z_im = spectrum[k]
        w_re, w_im = spectrum[(POINTS - k) % POINTS]
        e_re = z_re + w_re
        e_im = z_im - w_im
        o_re = z_re - w_re
        o_im = z_im + w_im
        cosine, sine = twiddle(table, k)
        x_re = (e_re * 32768 - sine * o_re + cosine * o_im + (1 << 15)) >> 16
        x_im = (e_im * 32768 - sine * o_im - cosine * o_re + (1 << 15)) >> 16
        bins.append((x_re, x_im))
    z0_re, z0_im = spectrum[0]
    bins.append((z0_re - z0_im, 0))
    return bins


def real_transform(samples, table):
    return real_split(natural_order(transform(pack(samples), table)), table)


# SPECTRUM WORDS AND POWER

def spectrum_words(bins, shift):
    """Stored bins 0..511, with bin 512 in the imaginary half of bin 0."""
    stored = [(saturate(re >> shift, 16), saturate(im >> shift, 16)) for re, im in bins[:BINS]]
    stored[0] = (stored[0][0], saturate(bins[BINS][0] >> shift, 16))
    return stored


def saturated_bins(bins, shift):
    return [k for k, (re, im) in enumerate(bins)
            if saturate(re >> shift, 16) != re >> shift or saturate(im >> shift, 16) != im >> shift]


def bin_powers(stored):
    powers = [re * re + im * im for re, im in stored]
    powers[0] = stored[0][0] ** 2
    return powers


class PowerMap:
    def __init__(self, average):
        self.shift = min(average, 8)
        self.frames_per_map = 1 << self.shift
        self.current = [0] * BINS
        self.previous = [0] * BINS
        self.filled = 0
        self.valid = False

    def add(self, powers):
        """Adds one frame and returns True when the period completed and the maps swapped."""
        if self.filled == 0:
            self.current = [p >> self.shift for p in powers]
        else:
            self.current = [m + (p >> self.shift) for m, p in zip(self.current, powers)]
        self.filled += 1
        if self.filled < self.frames_per_map:
            return False
        self.previous = self.current
        self.current = [0] * BINS
        self.filled = 0
        self.valid = True
        return True


# PAIR SEARCH

@dataclass
class OrderSums:
    a0: int = 0
    a1: int = 0
    a2: int = 0
    b0_re: int = 0
    b0_im: int = 0
    b1_re: int = 0
    b1_im: int = 0
    count: int = 0

    def values(self):
        return [self.a0, self.a1, self.a2, self.b0_re, self.b0_im, self.b1_re, self.b1_im]


@dataclass
class Pair:
    order: int
    k: int
    image: int
    folded: bool


def image_bin(order, k):
    index = (128 * order + k) % 1024
    folded = index > 512
    return (1024 - index if folded else index), folded


def pair_search(stored, previous, config, pairs=None):
    orders = []
    for m in range(1, ORDERS + 1):
        sums = OrderSums()
        for k in range(BINS):
            if not config.low <= k <= config.high or k % 64 == 0:
                continue
            image, folded = image_bin(m, k)
            power = previous[k]
            if power < 1 or power * 256 < previous[image] * config.ratio:
                continue

            s_re, s_im = stored[k]
            i_re, i_im = stored[image]
            if folded:
                i_im = -i_im
            exponent = weight_exponent(power)
            pss = s_re * s_re + s_im * s_im
            c_re = s_re * i_re + s_im * i_im
            c_im = s_re * i_im - s_im * i_re
            t0 = min((pss << 16) >> exponent, (1 << 24) - 1)
            cw_re = saturate((c_re << 16) >> exponent, 25)
            cw_im = saturate((c_im << 16) >> exponent, 25)
            a1 = (t0 * k) >> 9
            a2 = (a1 * k) >> 9

            sums.a0 += t0
            sums.a1 += a1
            sums.a2 += a2
            sums.b0_re += cw_re
            sums.b0_im += cw_im
            sums.b1_re += (cw_re * k) >> 9
            sums.b1_im += (cw_im * k) >> 9
            sums.count += 1
            if pairs is not None:
                pairs.append(Pair(m, k, image, folded))

        assert sums.a0 < 1 << 34 and sums.count < 1 << 10
        assert all(-(1 << 34) <= v < 1 << 34 for v in sums.values()[3:])
        orders.append(sums)
    return orders


# SOLVER

@dataclass
class SolverResult:
    gains: list
    skews: list
    frozen: int
    empty: int
    counts: list


class Solver:
    def __init__(self):
        self.sums = [[0] * 7 for _ in range(ORDERS)]
        self.solution = [(0, 0, 0, 0) for _ in range(ORDERS)]
        self.divisions = 0

    def update(self, orders, forget, fraction):
        f = min(forget, 12)
        frozen = 0
        empty = 0
        for index, new in enumerate(orders):
            bit = 1 << index
            if new.count == 0:
                frozen |= bit
                empty |= bit
                continue

            stored = [saturate(e - (e >> f) + s, 48) for e, s in zip(self.sums[index], new.values())]
            self.sums[index] = stored
            a0, a1, a2, b0_re, b0_im, b1_re, b1_im = stored

            shift = max(0, a0.bit_length() - 24)
            a0n = a0 >> shift
            a1n = a1 >> shift
            a2n = a2 >> shift
            b0n_re, b0n_im, b1n_re, b1n_im = (saturate(b >> shift, 25) for b in (b0_re, b0_im, b1_re, b1_im))
            det = a0n * a2n - a1n * a1n
            if a0 == 0 or det <= (fraction * a0n * a2n) >> 16:
                frozen |= bit
                continue

            self.divisions += 4
            self.solution[index] = (quotient(a2n * b0n_re - a1n * b1n_re, det),
                                    quotient(a2n * b0n_im - a1n * b1n_im, det),
                                    quotient(a0n * b1n_im - a1n * b0n_im, det),
                                    quotient(a1n * b0n_re - a0n * b1n_re, det))

        gains = []
        skews = []
        for i in range(SUBCONVERTERS):
            gain_sum = 0
            skew_sum = 0
            for m in range(1, ORDERS + 1):
                g_re, g_im, t_re, t_im = self.solution[m - 1]
                x = (m * i) % 8
                gain_sum += g_re * COSINE_Q16[x] - g_im * SINE_Q16[x]
                skew_sum += t_re * COSINE_Q16[x] - t_im * SINE_Q16[x]
            gains.append(saturate(gain_sum >> 16, 16))
            skews.append(saturate(((skew_sum >> 16) * INVERSE_PI_Q16) >> 16, 16))
        return SolverResult(gains, skews, frozen, empty, [o.count for o in orders])


# FRAME SEQUENCE

@dataclass
class Load:
    frame_count: int
    captured_frame: int
    gains: list
    skews: list
    frozen: int
    empty: int
    counts: list
    pairs: list = field(default_factory=list)

    def coefficient_line(self):
        skew = 0
        gain = 0
        for i in range(SUBCONVERTERS):
            skew |= (self.skews[i] & 0xFFFF) << (16 * i)
            gain |= (self.gains[i] & 0xFFFF) << (16 * i)
        return f"{skew:032x}{gain:032x}"

    def status_words(self):
        frames = (self.empty & 0x7F) << 24 | (self.frozen & 0x7F) << 16 | (self.frame_count & 0xFFFF)
        return [count & 0x3FF for count in reversed(self.counts)] + [frames]

    def status_line(self):
        return "".join(f"{word:08x}" for word in self.status_words())


class Tracker:
    """Frames are taken in capture order. The swap after a period's last split
    comes before that frame's pair search, so a search always reads the map of
    the last period completed by frames up to and including its own."""

    def __init__(self, config, table):
        self.config = config
        self.table = table
        self.map = PowerMap(config.average)
        self.solver = Solver()
        self.captured = 0
        self.analyzed = 0

    def frame(self, samples):
        captured = self.captured
        self.captured += 1
        stored = spectrum_words(real_transform(samples, self.table), self.config.shift)
        self.map.add(bin_powers(stored))
        if not self.map.valid:
            return None

        pairs = []
        orders = pair_search(stored, self.map.previous, self.config, pairs)
        result = self.solver.update(orders, self.config.forget, self.config.fraction)
        self.analyzed += 1
        return Load(self.analyzed, captured, result.gains, result.skews,
                    result.frozen, result.empty, result.counts, pairs)

    def run(self, samples, loads):
        """Repeats one burst until the given number of coefficient loads."""
        results = []
        while len(results) < loads:
            load = self.frame(samples)
            if load is not None:
                results.append(load)
        return results
