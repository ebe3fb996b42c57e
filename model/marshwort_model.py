"""Bit-exact reference model of the Marshwort-DPD transmit path and update rule."""

TAPS = 3
BINS = 256
LATENCY = 7


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Packing of complex values into words

def pack(i, q, bits):
    mask = (1 << bits) - 1
    return ((q & mask) << bits) | (i & mask)


def unpack(word, bits):
    return signed(word, bits), signed(word >> bits, bits)


def gain_word(gain):
    return ((gain[1] & 0xFFFF) << 16) | (gain[0] & 0xFFFF)


def word_gain(word):
    return signed(word, 14), signed(word >> 16, 14)


def count_word(count, prev):
    return ((prev[1] & 0xFFF) << 20) | ((prev[0] & 0xFFF) << 8) | (count & 0xFF)


def word_count(word):
    return word & 0xFF, (signed(word >> 8, 12), signed(word >> 20, 12))


# Transmit path

def bin_of(x):
    total = 0
    for part in x:
        magnitude = ~part if part < 0 else part
        top = magnitude >> 3
        total += top * top
    return min(255, total >> 8)


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def output(samples, gains):
    """samples[k] is x[n-k], gains[k] the gain that tap k read for it."""
    acc_i = 0
    acc_q = 0
    for x, g in zip(samples, gains):
        p = cmul(x, g)
        acc_i += p[0]
        acc_q += p[1]
    return sat((acc_i + 2048) >> 12, 14), sat((acc_q + 2048) >> 12, 14)


class TransmitPath:
    def __init__(self):
        self.live = [[0] * BINS for _ in range(TAPS)]
        self.live[0] = [gain_word((4096, 0))] * BINS
        self.history = [(0, 0)] * (TAPS - 1)

    def reset(self):
        self.__init__()

    def step(self, x):
        samples = [x] + self.history
        gains = [word_gain(self.live[k][bin_of(s)]) for k, s in enumerate(samples)]
        self.history = samples[:TAPS - 1]
        return output(samples, gains)


# Feedback error and update

def aligned(f, f_prev, fraction, c):
    fi = tuple(a + (((b - a) * fraction) >> 8) for a, b in zip(f, f_prev))
    p = cmul(fi, c)
    return sat((p[0] + 2048) >> 12, 12), sat((p[1] + 2048) >> 12, 12)


def error(r, z):
    return sat(r[0] - z[0], 12), sat(r[1] - z[1], 12)


def projection(e, r_k):
    p = cmul(e, (r_k[0], -r_k[1]))
    return sat(p[0] >> 11, 12), sat(p[1] >> 11, 12)


def highest_bit(count):
    return count.bit_length() - 1 if count else 0


def step(slope, q, shift_base):
    shift = max(1, shift_base)
    p = cmul(slope, q)
    half = 1 << (shift - 1)
    return sat((p[0] + half) >> shift, 16), sat((p[1] + half) >> shift, 16)


def update(gain, count, live, slope, q, shift_base):
    """One update of a shadow gain and its count, towards the live gain plus the step."""
    target = step(slope, q, shift_base)
    n = highest_bit(count)
    half = 1 << (n - 1) if n else 0
    new_gain = tuple(sat(g + ((l + t - g + half) >> n), 14) for g, l, t in zip(gain, live, target))
    return new_gain, min(255, count + 1)


def threshold_drops(count, e, threshold):
    """THRESHOLD of the late change: an update of a bin whose count is 255 is
    dropped when the larger component magnitude of the error is at most
    THRESHOLD. THRESHOLD 0, the reset value, drops nothing; the revision
    without the late change behaves as THRESHOLD 0."""
    return threshold != 0 and count == 255 and max(abs(e[0]), abs(e[1])) <= threshold


def update_with_threshold(gain, count, live, slope, q, shift_base, e, threshold):
    """One update under THRESHOLD: a dropped update leaves the gain and the count."""
    if threshold_drops(count, e, threshold):
        return gain, count
    return update(gain, count, live, slope, q, shift_base)


def commit(live_word, shadow_word, count_word_value):
    """Returns the live, shadow and count words after a commit."""
    if count_word_value & 0xFF == 0:
        return live_word, shadow_word, count_word_value
    return shadow_word, live_word, count_word_value & ~0xFF


class Pairing:
    """Pairs observation samples with transmitted samples by count."""

    def __init__(self, integer=0):
        self.integer = integer
        self.history = []
        self.outstanding = 0

    def transmit(self, x):
        self.history.insert(0, x)
        del self.history[64:]
        self.outstanding += 1

    def observe(self):
        """Returns (r, r_1, r_2) for the next observation sample, or None."""
        if self.outstanding == 0:
            return None
        index = self.outstanding - 1 + self.integer
        self.outstanding -= 1
        if index + 2 >= len(self.history):
            return ()
        return tuple(self.history[index + k] for k in range(3))


def secant_term(live, gain, q, prev):
    """(dG, dq) of the first update of a bin after a commit."""
    return (live[0] - gain[0], live[1] - gain[1]), (q[0] - prev[0], q[1] - prev[1])


def secant_slope(terms, slope):
    """Slope loaded at the end of a block from its (dG, dq) terms, or the slope held."""
    num = [0, 0]
    den = 0
    for dg, dq in terms:
        num[0] += dg[0] * dq[0] + dg[1] * dq[1]
        num[1] += dg[1] * dq[0] - dg[0] * dq[1]
        den += dq[0] * dq[0] + dq[1] * dq[1]
    if len(terms) < 16 or den == 0:
        return slope
    out = []
    for part in num:
        value = -(part * 4096)
        quotient = abs(value) // den
        out.append(sat(quotient if value >= 0 else -quotient, 16))
    if out[0] <= 0:
        return slope
    return tuple(out)
