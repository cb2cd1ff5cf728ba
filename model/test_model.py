import math
import os
import tempfile

import numpy as np

import gen_vectors
import signals
from sprat_engine import (
    ADDR_CONTROL, ADDR_DET_SHIFT, ADDR_DISCARDS, ADDR_ERROR, ADDR_STATUS, ERROR_EARLY_TLAST,
    ERROR_LATE_TLAST, ERROR_STATIC_WRITE, ERROR_TUSER, Engine, ID_VALUE, OpenOutcome,
    QUIET_IDLE_CYCLES, RegisterFile, STATUS_BUSY, STATUS_RUN, STATUS_WAITING, addr_c2, addr_c3,
    addr_dm_const, addr_offset_hi, addr_offset_lo, expected_records, pack_offsets)
import sprat_model
import vector_format


# FORWARD TRANSFORM

def test_forward_transform_matches_fft():
    rng = np.random.default_rng(1)
    # Components within +-2^14 keep every product clear of saturation.
    real = rng.integers(-16384, 16384, size=(16, 512))
    imag = rng.integers(-16384, 16384, size=(16, 512))
    signal = real + 1j * imag
    real, imag = sprat_model.forward_transform(real, imag)
    bins_re, bins_im = sprat_model.spectrum_bins(real, imag)
    error = np.abs(bins_re + 1j * bins_im - np.fft.fft(signal, axis=-1) / 512)

    # Each pass adds at most half an LSB of rounding on each component and the
    # twiddle error (at most one LSB of Q15 on a difference below 2^15.5), and halves
    # what came before.
    largest_difference = 2 * 16384 * math.sqrt(2)
    per_pass = 0.5 * math.sqrt(2) + largest_difference / 65536
    assert error.max() <= 9 * per_pass
    assert np.sqrt(np.mean(error ** 2)) <= 1.5


def test_butterfly_worked_example():
    real = np.zeros(512, dtype=np.int64)
    imag = np.zeros(512, dtype=np.int64)
    # Position 0 pairs with 256 on T[0]; position 64 with 320 on T[64], where the
    # difference saturates.
    real[[0, 256, 64, 320]] = [3, 1, 32767, -32768]
    imag[[0, 256, 64, 320]] = [-5, 2, 32767, -32768]
    twiddle = (sprat_model.TWIDDLE_RE, sprat_model.TWIDDLE_IM)
    out_re, out_im = sprat_model.butterfly_pass(real, imag, 256, *twiddle)
    assert (sprat_model.TWIDDLE_RE[64], sprat_model.TWIDDLE_IM[64]) == (23170, -23170)
    assert (out_re[0], out_im[0], out_re[256], out_im[256]) == (2, -1, 1, -3)
    assert (out_re[64], out_im[64], out_re[320], out_im[320]) == (0, 0, 32767, 0)


def test_chirp_multiply_and_detector_worked_example():
    h_re, h_im = sprat_model.chirp_coefficients(0, 0, 0)
    assert (h_re[0], h_im[0]) == (32767, 0)
    out_re, out_im = sprat_model.chirp_multiply(np.full(512, 1000), np.full(512, -2000), h_re, h_im)
    assert (out_re[0], out_im[0]) == (500, -1000)

    fine = np.zeros((2, 64), dtype=np.int64)
    fine[0, 8], fine[1, 8] = 100, 300
    quadrature = np.zeros_like(fine)
    quadrature[0, 8] = -50
    powers = sprat_model.detect(fine, quadrature, 6)
    assert powers.shape == (2, 48) and (powers[0, 0], powers[1, 0]) == (195, 255)


def test_chirp_phase_worked_example():
    # A2 = 2^19 and A3 = -512; bin 100 gives 2^19 * 10^4 - 512 * 10^6 mod 2^32.
    phase = sprat_model.chirp_phase(1 << 31, 1 << 20, -1024 & 0xFFFFFFFF)
    assert sprat_model.chirp_terms(1 << 31, 1 << 20, -1024 & 0xFFFFFFFF) == (1 << 19, -512)
    assert (phase[3], phase[100], phase[256], phase[511]) == (1, 104, 0, 0)
    real, imag = sprat_model.chirp_coefficients(1 << 31, 1 << 20, -1024 & 0xFFFFFFFF)
    assert (real[100], imag[100]) == (sprat_model.SINE[152], sprat_model.SINE[104])


# CHIRP

def fine_channel_energy(beats, settings, block, channel):
    real, imag = sprat_model.unpack_beats(beats)
    real, imag = sprat_model.forward_transform(real, imag)
    bins_re, bins_im = sprat_model.spectrum_bins(real, imag)
    h_re, h_im = sprat_model.chirp_coefficients(
        settings.dm_consts[block], settings.c2[channel], settings.c3[channel])
    prod_re, prod_im = sprat_model.chirp_multiply(bins_re, bins_im, h_re, h_im)
    fine_re, fine_im = sprat_model.inverse_transforms(prod_re, prod_im)
    return (fine_re * fine_re + fine_im * fine_im).astype(float)


def dispersed_block(dm_constant, c2, c3, centre):
    """One block holding an impulse at coarse sample `centre` behind the chirp's inverse."""
    a2, a3 = sprat_model.chirp_terms(dm_constant, c2, c3)
    f = np.arange(512)
    v = np.where(f < 256, f, f - 512).astype(float)
    turns = (a2 * v ** 2 + a3 * v ** 3) / 2.0 ** 32 + v * centre / 512.0
    signal = np.fft.ifft(np.exp(-2j * np.pi * turns))
    return signals.quantize(16000.0 * signal / np.abs(signal).max())


def compact_fraction(power, centre):
    """Share of each fine channel's energy within one fine sample of the pulse."""
    n = centre // 8
    return power[:, n - 1:n + 2].sum(axis=1) / power.sum(axis=1)


def test_chirp_compacts_dispersed_pulse():
    settings = signals.sky_settings()
    block, channel, centre = 3, 7, 256
    dm_constant = settings.dm_consts[block]
    assert signals.smear_samples(dm_constant, settings.c2[channel]) > 90

    beats = dispersed_block(dm_constant, settings.c2[channel], settings.c3[channel], centre)
    dedispersed = compact_fraction(fine_channel_energy(beats, settings, block, channel), centre)
    assert dedispersed.min() > 0.9

    # Without the chirp only the fine channels near the centre frequency hold it there.
    flat = signals.Settings(settings.c2, settings.c3, 0, [0] * 4, [[0] * 8] * 4)
    raw = compact_fraction(fine_channel_energy(beats, flat, block, channel), centre)
    assert raw.mean() < 0.5 and raw.min() < 0.05


def test_chirp_quadrants_follow_phase():
    p = np.arange(1024)
    angle = 2 * np.pi * p / 1024
    for dm_constant, c2 in ((0, 0), (0x9E3779B9, 0x7F4A7C15), (0xFFFFFFFF, 0x80000000)):
        phase = sprat_model.chirp_phase(dm_constant, c2, 0x1234567)
        real, imag = sprat_model.chirp_coefficients(dm_constant, c2, 0x1234567)
        assert np.all(np.abs(real - 32767 * np.cos(angle[phase])) <= 0.5 + 1e-9)
        assert np.all(np.abs(imag - 32767 * np.sin(angle[phase])) <= 0.5 + 1e-9)


# TREE

def test_tree_delays_form_straight_slopes():
    delays = sprat_model.tree_delays()
    assert np.all(delays[:, 0] == 0)
    assert np.all(delays[:, 63] == np.arange(64))
    steps = np.diff(delays, axis=1)
    assert np.all((steps == 0) | (steps == 1))


def test_tree_matches_shift_and_add():
    rng = np.random.default_rng(3)
    delays = sprat_model.tree_delays()
    for _ in range(4):
        x0 = rng.integers(0, 256, size=(64, 111))
        direct = np.zeros((64, 48), dtype=np.int64)
        for d in range(64):
            for r in range(64):
                direct[d] += x0[r, delays[d, r]:delays[d, r] + 48]
        assert np.array_equal(sprat_model.tree_sum(x0, sprat_model.join_exact), direct)

        # Five halvings that round half up leave between 0 and 2.5 LSB on each of two
        # operands of pass 6, which shifts by 5.
        error = sprat_model.tree_sum(x0) - direct
        assert error.min() >= 0 and error.max() <= 160


# PULSE ACROSS A BLOCK BOUNDARY

def test_pulse_peaks_at_trial_63():
    settings = signals.sky_settings()
    offsets = settings.stored_offsets(gen_vectors.PULSE_BLOCK)
    assert min(offsets[1:]) > 0

    # Row 0 arrives in sub-band block 1 and row 63 in block 2.
    first = gen_vectors.PULSE_FIRST_SAMPLE
    last_block = gen_vectors.PULSE_SUBBAND_BLOCKS
    assert first // 48 == 0 and (first + offsets[7] + 63) // 48 == last_block - 1

    test = gen_vectors.pulse()
    trial, sample, sums = gen_vectors.check_pulse(test.engine)
    assert (trial, sample) == (63, gen_vectors.pulse_sum_index(last_block, first))
    assert sums[63, sample] > 1.5 * np.delete(sums, 63, axis=0).max()


# COLLECT RING

def test_ring_reads_history_and_zero_before_reset():
    rng = np.random.default_rng(4)
    history = rng.integers(0, 256, size=(64, 48 * 6))
    garbage = rng.integers(0, 256, size=(256, 32))
    ring = sprat_model.CollectRing(garbage)
    for block in range(1, 7):
        ring.write_block(block, history[:, 48 * (block - 1):48 * block])
        newest = 48 * block - 1
        for _ in range(3):
            offsets = [int(o) for o in rng.integers(0, 18, size=8)]
            assert np.array_equal(ring.tree_input(offsets),
                                  sprat_model.history_tree_input(history, newest, offsets))

    # Block 1 after reset sees nothing before sample 0.
    ring = sprat_model.CollectRing(np.full((256, 32), 255))
    ring.write_block(1, np.zeros((64, 48), dtype=np.int64))
    assert not ring.tree_input([17] * 8).any()


def test_ring_places_samples_in_words():
    ring = sprat_model.CollectRing()
    rows = np.arange(64)[:, None] * 0 + np.arange(48)[None, :]
    ring.write_block(3, rows)
    # Sample 96 + j of row r sits at position (96 + j) mod 128.
    assert ring.place(5, 96) == (4 * 5 + 3, 0)
    assert ring.place(5, 130) == (4 * 5, 2)
    assert ring.ram[4 * 5 + 3, 31] == 31
    assert ring.ram[4 * 5 + 0, 15] == 47


# INPUT DISTRIBUTOR AND REGISTERS

def send(engine, channel, beats=256, last_at=None, data=1):
    last_at = beats if last_at is None else last_at
    for number in range(1, beats + 1):
        engine.beat(data, number == last_at, channel if number == 1 else None)


def running_engine():
    """An engine that has taken one whole sub-band block and is at channel 0 again."""
    engine = Engine()
    send(engine, 7)
    for c in range(8):
        send(engine, c)
    return engine


def test_channel_0_closes_block():
    engine = running_engine()
    for c in range(7):
        send(engine, c, data=2)
    send(engine, 0, data=3)
    assert engine.regs.read(ADDR_ERROR) == ERROR_TUSER | 1
    assert engine.regs.read(ADDR_DISCARDS) == 0

    # Block 2 lost channel 7 only, and block 3 started with no segment lost.
    filled = engine.epoch.blocks[1]
    assert filled.filled and (filled.segments[:7] == 2).all() and not filled.segments[7].any()
    assert engine.current is not None and engine.current.number == 3
    assert (engine.current.segments[0] == 3).all()
    for c in range(1, 8):
        send(engine, c, data=3)
    assert len(engine.epoch.blocks) == 3 and not engine.epoch.blocks[2].filled


def test_wrong_channel_waits_and_counts_discards():
    engine = running_engine()
    send(engine, 0)
    send(engine, 2)
    assert engine.regs.read(ADDR_ERROR) == ERROR_TUSER | 1
    assert engine.read(ADDR_STATUS) == (STATUS_WAITING, False)
    for c in (3, 4, 5):
        send(engine, c)
    assert engine.regs.read(ADDR_ERROR) == ERROR_TUSER | 1
    assert engine.regs.read(ADDR_DISCARDS) == 3
    send(engine, 0)
    assert engine.current.number == 3
    filled = engine.epoch.blocks[1]
    assert filled.segments[0].all() and not filled.segments[1:].any()


def test_late_tlast_next_beat_opens_segment():
    engine = running_engine()
    for c in range(7):
        send(engine, c)
    send(engine, 7, last_at=0)
    assert engine.regs.read(ADDR_ERROR) == ERROR_LATE_TLAST | 1
    send(engine, 0, data=5)
    assert engine.current is not None and engine.current.number == 3
    assert (engine.current.segments[0] == 5).all()
    blocks = engine.epoch.blocks
    assert blocks[1].filled and blocks[1].segments[6].all() and not blocks[1].segments[7].any()

    # The beat after beat 256 of another channel opens a segment that is not channel 0.
    send(engine, 1, last_at=0)
    send(engine, 4, beats=30)
    assert engine.regs.read(ADDR_DISCARDS) == 1
    send(engine, 0)
    assert engine.current.number == 4
    assert engine.regs.read(ADDR_ERROR) == ERROR_LATE_TLAST | 2


def test_early_tlast_ends_segment():
    engine = running_engine()
    send(engine, 0)
    send(engine, 1, last_at=10, beats=10)
    assert engine.regs.read(ADDR_ERROR) == ERROR_EARLY_TLAST | 1
    send(engine, 2)
    send(engine, 0)
    assert engine.regs.read(ADDR_DISCARDS) == 1
    assert not engine.epoch.blocks[1].segments[1:].any()


def test_discards_after_reset():
    engine = running_engine()
    send(engine, 0)
    send(engine, 1, beats=100, last_at=0)
    engine.core_reset()
    # The rest of the cut segment goes with the discard after reset and is not counted.
    send(engine, 1, beats=156)
    assert engine.regs.read(ADDR_DISCARDS) == 0
    send(engine, 2)
    send(engine, 3)
    assert engine.regs.read(ADDR_DISCARDS) == 2
    engine.write(ADDR_DISCARDS, 0x80000000)
    assert engine.regs.read(ADDR_DISCARDS) == 0

    engine.regs.discards = 0xFFFE
    send(engine, 4)
    send(engine, 5)
    assert engine.regs.read(ADDR_DISCARDS) == 0xFFFF


def test_segment_start_needs_record_tuser():
    engine = running_engine()
    try:
        engine.beat(1, False, None)
    except OpenOutcome:
        pass
    else:
        raise AssertionError("segment start inside a record accepted")

    # A tlast that the reset can move into the old epoch is refused.
    engine = running_engine()
    engine.core_reset()
    send(engine, 3, beats=5)
    engine.core_reset()
    try:
        send(engine, 3, beats=2)
    except OpenOutcome:
        pass
    else:
        raise AssertionError("tlast two beats after a reset accepted")


def test_error_count_saturates_and_clears():
    regs = RegisterFile()
    regs.error_count = 0xFFFE
    regs.log_error(ERROR_EARLY_TLAST)
    regs.log_error(ERROR_LATE_TLAST)
    assert regs.read(ADDR_ERROR) == 0xFFFF | ERROR_EARLY_TLAST | ERROR_LATE_TLAST
    regs.write(ADDR_ERROR, 0)
    assert regs.read(ADDR_ERROR) == 0


def test_register_rules():
    regs = RegisterFile()
    regs.write(addr_offset_lo(2), 0xFFFFFFFF)
    assert regs.read(addr_offset_lo(2)) == pack_offsets([17] * 4 + [0] * 4)[0]
    assert regs.committed[2] == [0] * 8
    regs.write(addr_dm_const(2), 1234)
    assert regs.committed[2] == [17] * 4 + [0] * 4

    regs.write(ADDR_CONTROL, 1)
    regs.write(ADDR_DET_SHIFT, 9)
    regs.write(addr_c3(1), 9)
    assert regs.read(ADDR_DET_SHIFT) == 0 and regs.read(addr_c3(1)) == 0
    assert regs.read(ADDR_ERROR) == ERROR_STATIC_WRITE
    regs.write(addr_dm_const(0), 77)
    assert regs.read(addr_dm_const(0)) == 77
    assert regs.read(0x0070) == 0 and regs.read(0x0003) == ID_VALUE
    assert regs.decode(0x0016) == ("discards", 0) and regs.read(0x0018) == 0


def test_offset_hi_fields():
    regs = RegisterFile()
    # Channel c of 4 to 7 sits in bits 5(c - 4) + 4 to 5(c - 4).
    regs.write(addr_offset_hi(3), (3 << 0) | (9 << 5) | (17 << 10) | (30 << 15) | (0x1F << 20))
    assert regs.staged[3] == [0, 0, 0, 0, 3, 9, 17, 17]
    assert pack_offsets([0] * 4 + [3, 9, 17, 17])[1] == regs.read(addr_offset_hi(3))
    assert regs.read(addr_offset_hi(3)) == 3 | (9 << 5) | (17 << 10) | (17 << 15)


def test_static_writes_follow_frames_and_refills():
    engine = Engine()
    engine.write(addr_dm_const(1), 5)
    assert engine.read(ADDR_STATUS) == (1 << 5, True)

    # RUN starts the refill of bank 0, which copies DM block 0 and holds off static writes
    # after RUN is cleared again.
    engine.write(ADDR_CONTROL, 1)
    engine.write(ADDR_CONTROL, 0)
    assert engine.read(ADDR_STATUS) == (STATUS_BUSY | 1 << 5, True)
    engine.write(addr_c2(4), 7)
    assert engine.regs.c2[4] == 0 and engine.regs.read(ADDR_ERROR) == ERROR_STATIC_WRITE

    # Past the window the outcome is open until an idle outlasts the refill.
    for _ in range(3):
        engine.read(ADDR_ERROR)
    try:
        engine.write(addr_c2(4), 7)
    except OpenOutcome:
        pass
    else:
        raise AssertionError("static write with an open outcome accepted")
    engine.idle(QUIET_IDLE_CYCLES)
    engine.write(addr_c2(4), 7)
    assert engine.regs.c2[4] == 7
    assert engine.read(ADDR_STATUS) == (1 << 5, True)

    # A second RUN finds banks full or empty by timing, so STATUS is open from then on.
    engine.write(ADDR_CONTROL, 1)
    assert engine.read(ADDR_STATUS)[1] is False
    engine.write(ADDR_CONTROL, 0)
    engine.idle(QUIET_IDLE_CYCLES)
    assert engine.read(ADDR_STATUS)[1] is False


def test_status_after_reset_and_data():
    engine = Engine()
    assert engine.read(ADDR_STATUS) == (0, True)
    send(engine, 5)
    assert engine.read(ADDR_STATUS) == (STATUS_WAITING, True)
    engine.write(ADDR_CONTROL, 1)
    assert engine.read(ADDR_STATUS) == (STATUS_RUN | STATUS_BUSY | STATUS_WAITING, True)
    send(engine, 0)
    assert engine.read(ADDR_STATUS)[1] is False


def test_dm_setting_follows_effect_block():
    test = gen_vectors.dm_rewrite()
    (epoch,) = test.engine.epochs
    (write,) = [w for w in epoch.dm_writes if w.candidates != (1,)]
    assert write.candidates == (1, 2)
    early, late = test.engine.expected()[0]
    changed = [i for i in range(8) if not np.array_equal(early[i][2], late[i][2])]
    # Block 2 differs too, because its tree reads block 1's powers from the ring.
    assert changed == [gen_vectors.REWRITE_BLOCK, 4 + gen_vectors.REWRITE_BLOCK]


def test_order_run_keeps_time():
    test = gen_vectors.order()
    streams = signals.random_streams(np.random.default_rng(606), 7)
    blocks = test.engine.epoch.blocks
    assert [b.filled for b in blocks] == [True] * 4 + [False] * 3
    # Every sub-band block starts with channel 0 of the source block of the same number.
    for block in blocks:
        assert np.array_equal(block.segments[0], signals.segments(streams, block.number)[0])
    users = [user for _, user, _ in test.engine.expected()[0][0]]
    assert users == [1] * 24 + [0] * 4


# VECTORS

def test_vectors_are_current():
    cases = os.path.join(gen_vectors.ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for name, build in gen_vectors.TESTS.items():
            test = build()
            for suffix, records in ((".stim.hex", test.records),
                                    (".exp.hex", expected_records(test.engine))):
                fresh = os.path.join(scratch, name + suffix)
                vector_format.write_records(fresh, records)
                with open(fresh) as new, open(os.path.join(cases, name + suffix)) as old:
                    assert new.read() == old.read(), name + suffix


def test_stimulus_file_round_trip():
    for build in gen_vectors.TESTS.values():
        test = build()
        engine = Engine()
        engine.run_records(test.records)
        assert expected_records(engine) == expected_records(test.engine)


# OVERLAP-SAVE DISCARD

def test_kept_samples_match_linear_convolution():
    """The centred chirp corrupts both ends of a circular block, so only t = 64 to 447 match linear convolution."""
    settings = signals.sky_settings()
    block, channel = 3, 7
    dm_constant = settings.dm_consts[block]
    assert signals.smear_samples(dm_constant, settings.c2[channel]) > 90
    h_re, h_im = sprat_model.chirp_coefficients(dm_constant, settings.c2[channel], settings.c3[channel])
    response = np.fft.ifft((h_re + 1j * h_im) / 32767.0)

    # The circular response as a linear kernel with lags -256 to 255.
    lags = np.where(np.arange(512) < 256, np.arange(512), np.arange(512) - 512)
    rng = np.random.default_rng(7)
    x = rng.normal(size=4096) + 1j * rng.normal(size=4096)
    linear = np.zeros(4096 + 512, dtype=complex)
    for lag, tap in zip(lags, response):
        linear[256 + lag: 256 + lag + 4096] += tap * x
    linear = linear[256:256 + 4096]

    def rms(values):
        return float(np.sqrt((values ** 2).mean()))

    # The 10-bit chirp phase leaves a small tail beyond 64 lags, so the kept part is judged by RMS.
    kept, head, tail = [], [], []
    for b in range(1, 8):
        start = 384 * b
        circular = np.fft.ifft(np.fft.fft(x[start:start + 512]) * (h_re + 1j * h_im) / 32767.0)
        error = np.abs(circular - linear[start:start + 512]) / np.abs(linear[start:start + 512]).mean()
        kept.append(rms(error[64:448]))
        head.append(rms(error[:64]))
        tail.append(rms(error[448:]))
    assert max(kept) < 0.03
    assert min(head) > 10 * max(kept)
    assert min(tail) > 10 * max(kept)
