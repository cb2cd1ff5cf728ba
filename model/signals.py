import numpy as np

import sprat_model

# Dispersion constant in MHz^2 us per pc cm^-3.
K_DM = 4.148808e9

# FREQUENCY PLAN
# Eight 1 MHz coarse channels from 408 MHz down to 400 MHz, channel 0 highest.
CHANNEL_MHZ = 1.0
TOP_CENTRE_MHZ = 407.5
BIN_MHZ = CHANNEL_MHZ / sprat_model.BLOCK_SAMPLES
FINE_SAMPLE_US = 8.0 / CHANNEL_MHZ

# DM_CONST counts 2^-32 pc cm^-3.
DM_UNIT = 2.0 ** -32
SKY_DMS = (0.05, 0.10, 0.15, 0.80)
WORKLOAD_DET_SHIFT = 6


def centre_mhz(channel):
    return TOP_CENTRE_MHZ - channel * CHANNEL_MHZ


def channel_coefficients(channel):
    """C2 and C3 of the dedispersion phase -K DM nu^2 / (f^2 (f + nu)), to third order."""
    f = centre_mhz(channel)
    # A2 = D * C2 / 2^32 is the phase in 2^-32 turns per bin squared, with D = DM / DM_UNIT.
    c2 = -K_DM * BIN_MHZ ** 2 / f ** 3 * DM_UNIT * 2.0 ** 64
    c3 = K_DM * BIN_MHZ ** 3 / f ** 4 * DM_UNIT * 2.0 ** 64
    return int(round(c2)) & 0xFFFFFFFF, int(round(c3)) & 0xFFFFFFFF


def dm_const(dm):
    return int(round(dm / DM_UNIT))


def true_offsets(dm):
    """Delay of each channel centre behind channel 0, in whole fine samples."""
    top = centre_mhz(0)
    return [int(round(K_DM * dm * (centre_mhz(c) ** -2 - top ** -2) / FINE_SAMPLE_US))
            for c in range(8)]


def smear_samples(dm_constant, c2):
    """Chirp delay spread across the 512 bins, in coarse samples."""
    a2, _ = sprat_model.chirp_terms(dm_constant, c2, 0)
    return abs(a2) * 2 ** 19 / 2 ** 32


class Settings:
    """One register setting: static values, DM constants and offsets as written."""

    def __init__(self, c2, c3, det_shift, dm_consts, offsets):
        self.c2 = list(c2)
        self.c3 = list(c3)
        self.det_shift = det_shift
        self.dm_consts = list(dm_consts)
        self.offsets = [list(o) for o in offsets]

    def stored_offsets(self, block):
        return [min(sprat_model.MAX_OFFSET, value) for value in self.offsets[block]]


def sky_settings():
    coefficients = [channel_coefficients(c) for c in range(8)]
    offsets = [[min(31, value) for value in true_offsets(dm)] for dm in SKY_DMS]
    return Settings([c[0] for c in coefficients], [c[1] for c in coefficients],
                    WORKLOAD_DET_SHIFT, [dm_const(dm) for dm in SKY_DMS], offsets)


def random_settings(rng):
    """Full-range values: every bit of the chirp arithmetic, offsets 1 to 31."""
    def word():
        return int(rng.integers(1, 1 << 32))
    return Settings([word() for _ in range(8)], [word() for _ in range(8)], WORKLOAD_DET_SHIFT,
                    [word() | 0x80000000 if k % 2 else word() for k in range(4)],
                    [[int(rng.integers(1, 32)) for _ in range(8)] for _ in range(4)])


# SAMPLE STREAMS

def stream_length(blocks):
    return 384 * blocks + 128


def random_streams(rng, blocks):
    """Full-scale uniform I and Q, as 64-bit beats of each channel's stream."""
    count = stream_length(blocks) // 2
    return rng.integers(0, 1 << 64, size=(8, count), dtype=np.uint64)


def segments(streams, block):
    """Segment beats of sub-band block B (from 1) for every channel."""
    first = 192 * (block - 1)
    return streams[:, first:first + sprat_model.SEGMENT_BEATS]


def quantize(signal):
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return sprat_model.pack_beats(real, imag)


def dispersion_phase(frequency, dm_constant, c2, c3):
    """Turns of the engine's chirp at a frequency in cycles per coarse sample."""
    a2, a3 = sprat_model.chirp_terms(dm_constant, c2, c3)
    v = frequency * sprat_model.BLOCK_SAMPLES
    return (a2 * v ** 2 + a3 * v ** 3) / 2.0 ** 32


def swept_pulse(length, arrival, sweep, dm_constant, c2, c3, size=8192):
    """Unit pulse that the chirp of (D, C2, C3) leaves as a linear sweep.

    The group delay is arrival - sweep * frequency (coarse samples), so the low edge of
    the channel comes sweep / 2 samples after the centre and the high edge as much before.
    """
    frequency = np.fft.fftfreq(size)
    turns = arrival * frequency - 0.5 * sweep * frequency ** 2
    turns += dispersion_phase(frequency, dm_constant, c2, c3)
    pulse = np.fft.ifft(np.exp(-2j * np.pi * turns))
    return pulse[:length] / np.abs(pulse).max()


def pulse_streams(rng, blocks, settings, dm_block, first_sample, peak, noise):
    """Noise plus a pulse at trial 63 of a DM block.

    Row r of coarse channel c receives the pulse at fine sample first_sample + o[c] + r,
    which is the trial 63 path of the tree after the block's offsets.
    """
    length = stream_length(blocks)
    offsets = settings.stored_offsets(dm_block)
    streams = []
    for c in range(8):
        # Fine sample s stands for coarse sample 64 + 8s.
        centre_row = 8 * c + 3.5
        arrival = 64 + 8 * (first_sample + offsets[c] + centre_row)
        pulse = swept_pulse(length, arrival, 64.0, settings.dm_consts[dm_block],
                            settings.c2[c], settings.c3[c])
        background = rng.normal(0.0, noise, length) + 1j * rng.normal(0.0, noise, length)
        streams.append(quantize(peak * pulse + background))
    return np.array(streams)
