import numpy as np

LATENCY = 19
MIN_SPECTRA = 256
COUNT_MAX = 8191
ACC_MAX = (1 << 28) - 1
WORDS = 256

TWIDDLE = np.array([
    (256, 0), (237, -98), (181, -181), (98, -237),
    (0, -256), (-98, -237), (-181, -181), (-237, -98),
    (-256, 0), (-237, 98), (-181, 181), (-98, 237),
    (0, 256), (98, 237), (181, 181), (237, 98),
], dtype=np.int64)

# W4^n is exactly 1, -j, -1, j, so integer sums stay exact in complex128
W4 = np.array([1, -1j, -1, 1j])

_n = np.arange(4)
W4_MATRIX = W4[np.outer(_n, _n) % 4]


def twiddle_table():
    return TWIDDLE[:, 0] + 1j * TWIDDLE[:, 1]


def exact_twiddles():
    return 256.0 * np.exp(-2j * np.pi * np.arange(16) / 16)


def twiddle_index():
    """m[p, k] for source tile p and sub-beam k."""
    m = np.zeros((16, 16), dtype=np.int64)
    for p in range(16):
        px, py = p % 4, p // 4
        for k in range(16):
            kx1, ky1 = k % 4, k // 4
            m[p, k] = (px * kx1 + py * ky1) % 16
    return m


TWIDDLE_INDEX = twiddle_index()


def _as_int(values):
    rounded = np.rint(values)
    if not np.all(rounded == values):
        raise ValueError("integer path lost exactness")
    return rounded


# ARITHMETIC STEPS

def coarse_dft(samples):
    """samples[x, y] complex -> Y[p, k] for tile p and sub-beam k."""
    # grid[px, py, i, j] = s[px + 4i, py + 4j]
    grid = samples.reshape(4, 4, 4, 4).transpose(1, 3, 0, 2)
    rows = np.einsum("abij,ik->abjk", grid, W4_MATRIX)
    columns = np.einsum("abjk,jl->ablk", rows, W4_MATRIX)
    # columns[px, py, ky1, kx1] -> [p = 4py + px, k = 4ky1 + kx1]
    return columns.transpose(1, 0, 2, 3).reshape(16, 16)


def rotate(coarse, table=None, exact=False):
    """Z[p, k] = round(Y[p, k] C[m] / 256) with m from the tile position."""
    if table is None:
        table = exact_twiddles() if exact else twiddle_table()
    product = coarse * table[TWIDDLE_INDEX]
    if exact:
        return product / 256.0
    product = _as_int(product)
    re = (product.real.astype(np.int64) + 128) >> 8
    im = (product.imag.astype(np.int64) + 128) >> 8
    return re + 1j * im


def fine_dft(rotated):
    """Z[p, k] -> X[k, f] for destination tile k and fine beam f."""
    # source[k, py, px] = Z[4py + px, k]
    source = rotated.T.reshape(16, 4, 4)
    rows = np.einsum("kyx,xa->kya", source, W4_MATRIX)
    columns = np.einsum("kya,yb->kba", rows, W4_MATRIX)
    return columns.reshape(16, 16)


def shift_round_saturate(values, shift):
    values = values.astype(np.int64)
    if shift > 0:
        values = (values + (1 << (shift - 1))) >> shift
    return np.clip(values, -128, 127)


def beam_power(fine, shift):
    fine = _as_int(fine)
    re = shift_round_saturate(fine.real, shift)
    im = shift_round_saturate(fine.imag, shift)
    return re * re + im * im


def accumulate(acc, power):
    return np.minimum(acc + power, ACC_MAX)


def spectrum_power(samples, shift, table=None):
    return beam_power(fine_dft(rotate(coarse_dft(samples), table)), shift)


def beam_index(k, f):
    kx = (k % 4) + 4 * (f % 4)
    ky = (k // 4) + 4 * (f // 4)
    return 16 * ky + kx


def drain_order():
    """(k, f) of output word w."""
    order = []
    for w in range(WORDS):
        row = w >> 6
        column = 3 - ((w >> 4) & 3)
        order.append((4 * row + column, w & 15))
    return order


DRAIN_ORDER = drain_order()


def beams_from_tiles(fine):
    """X[k, f] -> B[kx, ky] in station beam coordinates."""
    beams = np.zeros((16, 16), dtype=fine.dtype)
    for k in range(16):
        for f in range(16):
            b = beam_index(k, f)
            beams[b % 16, b // 16] = fine[k, f]
    return beams


# PORT FORMATS

def pack_word(power, beam, channel, first, last, shift, count):
    return (int(power)
            | (beam << 28)
            | (channel << 36)
            | (int(first) << 46)
            | (int(last) << 47)
            | (shift << 48)
            | (min(count, COUNT_MAX) << 51))


def image_words(acc, channel, shift, count):
    words = []
    for w, (k, f) in enumerate(DRAIN_ORDER):
        words.append(pack_word(acc[k, f], beam_index(k, f), channel,
                               w == 0, w == WORDS - 1, shift, count))
    return words


def to_nibble(values):
    return np.asarray(values, dtype=np.int64) & 15


def from_nibble(values):
    values = np.asarray(values, dtype=np.int64)
    return values - ((values & 8) << 1)


def encode_beat(samples, beat):
    """Rows 8*beat .. 8*beat + 7 of samples[x, y] as a 1024-bit integer."""
    word = 0
    for a in range(128):
        x, y = a % 16, a // 16 + 8 * beat
        value = samples[x, y]
        byte = int(to_nibble(value.real)) | (int(to_nibble(value.imag)) << 4)
        word |= byte << (8 * a)
    return word


def decode_beat(word):
    data = np.frombuffer(word.to_bytes(128, "little"), dtype=np.uint8)
    re = from_nibble(data & 15)
    im = from_nibble(data >> 4)
    return re + 1j * im


def beat_samples(beat):
    """A beat as a 1024-bit integer or as 128 complex antenna samples."""
    if isinstance(beat, (int, np.integer)):
        return decode_beat(int(beat))
    return np.asarray(beat, dtype=complex).reshape(128)


def join_beats(beat0, beat1):
    antennas = np.concatenate([beat_samples(beat0), beat_samples(beat1)])
    return antennas.reshape(16, 16).T


# BURST SEQUENCER

class Cycle:
    __slots__ = ("valid", "sob", "eob", "channel", "data", "shift", "loaded")

    def __init__(self, valid=0, sob=0, eob=0, channel=0, data=0, shift=0,
                 loaded=True):
        self.valid = valid
        self.sob = sob
        self.eob = eob
        self.channel = channel
        self.data = data
        self.shift = shift
        self.loaded = loaded


class FbfModel:
    def __init__(self, table=None):
        self.table = table
        self.open = False
        self.expect_beat1 = False
        self.count = 0
        self.channel = 0
        self.shift = 0
        self.beat0 = 0
        self.acc = np.zeros((16, 16), dtype=np.int64)
        self.images = 0
        self.discards = 0
        self.outputs = []

    def step(self, cycle, inputs):
        if not inputs.valid:
            return

        if inputs.sob:
            if self.open:
                self.discards += 1
                self.open = False
            if not inputs.loaded:
                self.discards += 1
                return
            self.open = True
            self.expect_beat1 = True
            self.count = 0
            self.channel = inputs.channel
            self.shift = inputs.shift
            self.beat0 = inputs.data
            self.acc[:] = 0
            return

        if not self.open:
            return

        if not self.expect_beat1:
            self.beat0 = inputs.data
            self.expect_beat1 = True
            return

        samples = join_beats(self.beat0, inputs.data)
        power = spectrum_power(samples, self.shift, self.table)
        self.acc = accumulate(self.acc, power)
        self.count = min(self.count + 1, COUNT_MAX)
        self.expect_beat1 = False

        if inputs.eob:
            self.open = False
            if self.count >= MIN_SPECTRA:
                self.images += 1
                words = image_words(self.acc, self.channel, self.shift,
                                    self.count)
                for w, word in enumerate(words):
                    self.outputs.append((cycle + LATENCY + w, word))
            else:
                self.discards += 1

    def run(self, cycles):
        for cycle, inputs in enumerate(cycles):
            self.step(cycle, inputs)
        return self.outputs
