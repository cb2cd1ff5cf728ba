import math

import numpy as np

SEGMENT_BEATS = 256
BLOCK_SAMPLES = 512
FINE_CHANNELS = 8
FINE_POINTS = 64
KEPT_FIRST = 8
KEPT_SAMPLES = 48
COARSE_CHANNELS = 8
DM_BLOCKS = 4
ROWS = 64
RING_SAMPLES = 128
TREE_ROW = 111
TRIALS = 64
OUTPUT_BEATS = 768
MAX_OFFSET = 17


# NUMBER FORMATS

def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def sat16(x):
    return np.clip(x, -32768, 32767)


def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    # A float this close to a tie would make the table depend on the libm.
    assert abs(abs(x) - math.floor(abs(x)) - 0.5) > 1e-6 or x == 0.0
    return magnitude if x >= 0 else -magnitude


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV9 = np.array([bitrev(i, 9) for i in range(BLOCK_SAMPLES)])
BITREV6 = np.array([bitrev(i, 6) for i in range(FINE_POINTS)])


# TABLES

def twiddle_table():
    real = np.zeros(256, dtype=np.int64)
    imag = np.zeros(256, dtype=np.int64)
    for k in range(256):
        angle = 2.0 * math.pi * k / 512.0
        real[k] = min(32767, round_half_away(32768.0 * math.cos(angle)))
        imag[k] = -min(32767, round_half_away(32768.0 * math.sin(angle)))
    return real, imag


def sine_table():
    return np.array([round_half_away(32767.0 * math.sin(2.0 * math.pi * x / 1024.0))
                     for x in range(257)], dtype=np.int64)


TWIDDLE_RE, TWIDDLE_IM = twiddle_table()
SINE = sine_table()


# BUTTERFLY ENGINE

def butterfly_pass(real, imag, span, w_real, w_imag):
    """One pass of span h over the last axis (512 positions), in place order."""
    shape = real.shape
    grouped = shape[:-1] + (BLOCK_SAMPLES // (2 * span), 2, span)
    real = real.reshape(grouped)
    imag = imag.reshape(grouped)
    a_re = real[..., 0, :]
    a_im = imag[..., 0, :]
    b_re = real[..., 1, :]
    b_im = imag[..., 1, :]

    k = np.arange(span) * (256 // span)
    wr = w_real[k]
    wi = w_imag[k]

    d_re = a_re - b_re
    d_im = a_im - b_im
    out_re = np.empty_like(real)
    out_im = np.empty_like(imag)
    out_re[..., 0, :] = rnd(a_re + b_re, 1)
    out_im[..., 0, :] = rnd(a_im + b_im, 1)
    out_re[..., 1, :] = sat16(rnd(d_re * wr - d_im * wi, 16))
    out_im[..., 1, :] = sat16(rnd(d_re * wi + d_im * wr, 16))
    return out_re.reshape(shape), out_im.reshape(shape)


def forward_transform(real, imag):
    """Nine DIF passes; position i then holds bin bitrev9(i)."""
    for f in range(9):
        real, imag = butterfly_pass(real, imag, 256 >> f, TWIDDLE_RE, TWIDDLE_IM)
    return real, imag


def spectrum_bins(real, imag):
    """Reorder transform positions into bins f = 0 to 511."""
    return real[..., BITREV9], imag[..., BITREV9]


# CHIRP GENERATOR

def chirp_terms(dm_const, c2, c3):
    a2 = (dm_const * to_signed32(c2)) >> 32
    a3 = (dm_const * to_signed32(c3)) >> 32
    return a2, a3


def chirp_phase(dm_const, c2, c3):
    """Phase p (1/1024 turn) of every bin f = 0 to 511."""
    a2, a3 = chirp_terms(dm_const, c2, c3)
    f = np.arange(BLOCK_SAMPLES, dtype=np.int64)
    v = np.where(f < 256, f, f - 512)
    phi = (a2 * v * v + a3 * v * v * v) & 0xFFFFFFFF
    return ((phi + (1 << 21)) >> 22) & 1023


def chirp_coefficients(dm_const, c2, c3):
    p = chirp_phase(dm_const, c2, c3)
    quadrant = p >> 8
    x = p & 255
    near = SINE[x]
    far = SINE[256 - x]
    real = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [far, -near, -far], near)
    imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [near, far, -near], -far)
    return real, imag


def chirp_multiply(bins_re, bins_im, h_re, h_im):
    """Product j uses bin (256 + j) mod 512, so position 64g + m is bin m of fine channel g."""
    order = (256 + np.arange(BLOCK_SAMPLES)) % BLOCK_SAMPLES
    x_re = bins_re[..., order]
    x_im = bins_im[..., order]
    w_re = h_re[..., order]
    w_im = h_im[..., order]
    out_re = sat16(rnd(x_re * w_re - x_im * w_im, 16))
    out_im = sat16(rnd(x_re * w_im + x_im * w_re, 16))
    return out_re, out_im


def inverse_transforms(real, imag):
    """Six passes inside each group of 64; returns fine samples [..., g, n]."""
    for span in (32, 16, 8, 4, 2, 1):
        real, imag = butterfly_pass(real, imag, span, TWIDDLE_RE, -TWIDDLE_IM)
    shape = real.shape[:-1] + (FINE_CHANNELS, FINE_POINTS)
    real = real.reshape(shape)[..., BITREV6]
    imag = imag.reshape(shape)[..., BITREV6]
    return real, imag


# DETECTOR

def detect(real, imag, det_shift):
    power = real * real + imag * imag
    scaled = np.minimum(255, power >> det_shift)
    return scaled[..., KEPT_FIRST:KEPT_FIRST + KEPT_SAMPLES].astype(np.int64)


# SAMPLE INPUT

def unpack_beats(beats):
    """256 beats of 64 bits to 512 complex samples (I, Q)."""
    beats = np.asarray(beats, dtype=np.uint64)
    words = np.empty(beats.shape[:-1] + (2 * beats.shape[-1],), dtype=np.uint64)
    words[..., 0::2] = beats & np.uint64(0xFFFFFFFF)
    words[..., 1::2] = beats >> np.uint64(32)
    real = (words & np.uint64(0xFFFF)).astype(np.int64)
    imag = (words >> np.uint64(16)).astype(np.int64)
    real = np.where(real >= 32768, real - 65536, real)
    imag = np.where(imag >= 32768, imag - 65536, imag)
    return real, imag


def pack_beats(real, imag):
    real = np.asarray(real, dtype=np.int64) & 0xFFFF
    imag = np.asarray(imag, dtype=np.int64) & 0xFFFF
    words = (real | (imag << 16)).astype(np.uint64)
    return words[..., 0::2] | (words[..., 1::2] << np.uint64(32))


# PARTITION CHAIN

class ChirpCache:
    def __init__(self):
        self.table = {}

    def get(self, dm_const, c2, c3):
        key = (dm_const, c2 & 0xFFFFFFFF, c3 & 0xFFFFFFFF)
        if key not in self.table:
            self.table[key] = chirp_coefficients(dm_const, c2, c3)
        return self.table[key]


def subband_powers(segments, dm_consts, c2, c3, det_shift, chirps=None):
    """Kept powers of one sub-band block.

    segments: (8, 256) beats, one row per coarse channel (zeros for a filled one).
    Returns powers[k, c, g, j] for DM block k, coarse channel c, fine channel g.
    """
    chirps = chirps or ChirpCache()
    real, imag = unpack_beats(segments)
    real, imag = forward_transform(real, imag)
    bins_re, bins_im = spectrum_bins(real, imag)

    h_re = np.empty((DM_BLOCKS, COARSE_CHANNELS, BLOCK_SAMPLES), dtype=np.int64)
    h_im = np.empty_like(h_re)
    for k in range(DM_BLOCKS):
        for c in range(COARSE_CHANNELS):
            h_re[k, c], h_im[k, c] = chirps.get(dm_consts[k], c2[c], c3[c])

    prod_re, prod_im = chirp_multiply(bins_re[None], bins_im[None], h_re, h_im)
    fine_re, fine_im = inverse_transforms(prod_re, prod_im)
    return detect(fine_re, fine_im, det_shift)


def row_of(coarse, fine):
    return 8 * coarse + 7 - fine


def powers_to_rows(powers):
    """powers[c, g, j] to rows[r, j] with r = 8c + 7 - g."""
    rows = np.empty((ROWS, powers.shape[-1]), dtype=np.int64)
    for c in range(COARSE_CHANNELS):
        for g in range(FINE_CHANNELS):
            rows[row_of(c, g)] = powers[c, g]
    return rows


# COLLECT RING

class CollectRing:
    """One collect RAM: 64 rows of 128 samples, row r in words 4r to 4r + 3."""

    def __init__(self, fill=None):
        if fill is None:
            fill = np.zeros((256, 32), dtype=np.int64)
        self.ram = np.array(fill, dtype=np.int64).reshape(256, 32)
        self.newest = -1

    @staticmethod
    def place(row, sample):
        position = sample % RING_SAMPLES
        return 4 * row + position // 32, position % 32

    def write_block(self, block, rows):
        """Sub-band block B (from 1) adds samples 48(B - 1) to 48B - 1."""
        first = KEPT_SAMPLES * (block - 1)
        for j in range(KEPT_SAMPLES):
            position = (first + j) % RING_SAMPLES
            words = 4 * np.arange(ROWS) + position // 32
            self.ram[words, position % 32] = rows[:, j]
        self.newest = first + KEPT_SAMPLES - 1

    def read(self, row, sample):
        assert self.newest - RING_SAMPLES < sample <= self.newest
        if sample < 0:
            return 0
        word, byte = self.place(row, sample)
        return int(self.ram[word, byte])

    def tree_input(self, offsets):
        """X0[r][t] = x_r[N - 127 + o[c] + t] for t = 0 to 110."""
        newest = self.newest
        start = newest - (RING_SAMPLES - 1)
        samples = start + np.arange(TREE_ROW)[None, :] + np.repeat(np.asarray(offsets), 8)[:, None]
        assert samples.max() <= newest
        positions = samples % RING_SAMPLES
        words = 4 * np.arange(ROWS)[:, None] + positions // 32
        values = self.ram[words, positions % 32]
        return np.where(samples < 0, 0, values)


def history_tree_input(history, newest, offsets):
    """The same rows read from an unbounded history (rows, samples from 0)."""
    x0 = np.zeros((ROWS, TREE_ROW), dtype=np.int64)
    for r in range(ROWS):
        for t in range(TREE_ROW):
            sample = newest - 127 + offsets[r // 8] + t
            if sample >= 0:
                x0[r, t] = history[r, sample]
    return x0


# TREE SUM

def join_rounded(a, b, last):
    return (a + b) << 5 if last else (a + b + 1) >> 1


def join_exact(a, b, last):
    return a + b


def tree_sum(x0, join=join_rounded):
    rows = np.asarray(x0, dtype=np.int64)
    index = np.arange(ROWS)
    for p in range(1, 7):
        n = 1 << p
        length = 112 - n
        group = index // n
        trial = index % n
        e = trial >> 1
        first = group * n + e
        second = group * n + n // 2 + e
        shift = trial - e
        t = np.arange(length)
        a = rows[first, :length]
        b = rows[second[:, None], t[None, :] + shift[:, None]]
        rows = join(a, b, p == 6)
    return rows


def tree_delays():
    """delays[d][r]: the sample shift that trial d applies to row r."""
    # Each entry is the list of (input row, shift) that an output row sums.
    terms = [[(r, 0)] for r in range(ROWS)]
    for p in range(1, 7):
        n = 1 << p
        joined = []
        for row in range(ROWS):
            group, trial = divmod(row, n)
            e = trial >> 1
            first = terms[group * n + e]
            second = terms[group * n + n // 2 + e]
            joined.append(first + [(r, s + trial - e) for r, s in second])
        terms = joined
    delays = np.zeros((TRIALS, ROWS), dtype=np.int64)
    for d in range(TRIALS):
        for r, s in terms[d]:
            delays[d, r] = s
    return delays


# OUTPUT STAGE

def output_block(sums):
    """64 trials of 48 sums to 768 beats, sum 4i + q in bits 16q + 15 to 16q."""
    sums = np.asarray(sums, dtype=np.uint64).reshape(TRIALS, 12, 4)
    beats = np.zeros((TRIALS, 12), dtype=np.uint64)
    for q in range(4):
        beats |= sums[:, :, q] << np.uint64(16 * q)
    return beats.reshape(OUTPUT_BEATS)
