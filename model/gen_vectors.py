import argparse
import os
import sys

import numpy as np

import signals
from sprat_engine import (
    ADDR_CONTROL, ADDR_DET_SHIFT, ADDR_ERROR, ADDR_ID, ADDR_STATUS, Engine, addr_c2,
    addr_c3, addr_dm_const, addr_offset_hi, addr_offset_lo, expected_records, pack_offsets)
import sprat_model
import vector_format

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Rough cycle costs for the run length estimate
FRAME_CYCLES = 11200
REGISTER_CYCLES = 150
START_CYCLES = 3000
DRAIN_CYCLES = 6000


class Stimulus:
    """Builds the stimulus records and runs the model on them as they are made."""

    def __init__(self, name):
        self.name = name
        self.records = []
        self.engine = Engine()
        self.register_accesses = 0
        self.idle_cycles = 0

    def write(self, addr, data):
        self.records.append((vector_format.WRITE, 0, (addr << 32) | (data & 0xFFFFFFFF)))
        self.engine.write(addr, data)
        self.register_accesses += 1

    def read(self, addr):
        value, comparable = self.engine.read(addr)
        mode = vector_format.COMPARE_ALL if comparable else vector_format.COMPARE_NONE
        self.records.append((vector_format.READ, mode, (addr << 32) | value))
        self.register_accesses += 1
        return value

    def setup(self, settings):
        for c in range(8):
            self.write(addr_c2(c), settings.c2[c])
        for c in range(8):
            self.write(addr_c3(c), settings.c3[c])
        self.write(ADDR_DET_SHIFT, settings.det_shift)
        for k in range(4):
            low, high = pack_offsets(settings.offsets[k])
            self.write(addr_offset_lo(k), low)
            self.write(addr_offset_hi(k), high)
        for k in range(4):
            self.write(addr_dm_const(k), settings.dm_consts[k])
        self.write(ADDR_CONTROL, 1)

    def segment(self, beats, channel, last=True):
        """A run of beats; the last carries tlast unless last is False."""
        beats = np.asarray(beats, dtype=np.uint64)
        count = len(beats)
        assert 1 <= count <= 511
        last_at = count if last else 0
        self.records.append((vector_format.SEG, channel, (last_at << 16) | count))
        for number, word in enumerate(beats, start=1):
            self.records.append((vector_format.BEAT, 0, int(word)))
            self.engine.beat(int(word), number == last_at, channel)

    def lead_in(self, streams):
        """After a core reset the input is discarded up to the first tlast."""
        self.segment(signals.segments(streams, 1)[7], 7)

    def block(self, streams, source, channels=range(8)):
        data = signals.segments(streams, source)
        for c in channels:
            self.segment(data[c], c)

    def core_reset(self, ns=0):
        self.records.append((vector_format.CORE_RESET, 0, ns))
        self.engine.core_reset()

    def reg_reset(self, ns=0):
        self.records.append((vector_format.REG_RESET, 0, ns))

    def idle(self, cycles):
        self.records.append((vector_format.IDLE, 0, cycles))
        self.idle_cycles += cycles

    def wait_out(self, blocks):
        self.records.append((vector_format.WAIT_OUT, 0, blocks))

    def wait_drain(self):
        self.records.append((vector_format.WAIT_DRAIN, 0, 0))

    def end(self):
        self.records.append((vector_format.END, 0, 0))


# TESTS

def workload():
    rng = np.random.default_rng(101)
    test = Stimulus("workload")
    streams = signals.random_streams(rng, 3)
    test.setup(signals.sky_settings())
    test.lead_in(streams)
    for source in range(1, 4):
        test.block(streams, source)
    test.wait_drain()
    test.end()
    return test


def reset_core():
    rng = np.random.default_rng(202)
    settings = signals.sky_settings()
    test = Stimulus("reset_core")
    streams = signals.random_streams(rng, 5)

    # Reset inside a segment
    test.setup(settings)
    test.lead_in(streams)
    test.block(streams, 1)
    test.block(streams, 2, range(0, 2))
    test.wait_out(4)
    test.block(streams, 2, range(2, 3))
    cut = signals.segments(streams, 2)[3]
    test.segment(cut[:100], 3, last=False)
    test.core_reset()

    # The rest of the segment and channels 4 to 7 are discarded.
    test.segment(cut[100:], 3)
    test.block(streams, 2, range(4, 8))
    test.setup(settings)
    test.block(streams, 3)
    test.block(streams, 4, range(0, 4))
    test.wait_out(8)
    test.block(streams, 4, range(4, 6))
    test.core_reset()

    # Reset between segments: traffic goes on at channel 6.
    test.block(streams, 4, range(6, 8))
    test.setup(settings)
    test.block(streams, 5)
    test.wait_drain()
    test.end()
    return test


def register_image(test, settings):
    """Read back every register that a setting writes."""
    for c in range(8):
        test.read(addr_c2(c))
        test.read(addr_c3(c))
    test.read(ADDR_DET_SHIFT)
    for k in range(4):
        test.read(addr_dm_const(k))
        test.read(addr_offset_lo(k))
        test.read(addr_offset_hi(k))
    test.read(ADDR_CONTROL)
    test.read(ADDR_ERROR)


def reset_reg():
    rng = np.random.default_rng(303)
    settings = signals.sky_settings()
    test = Stimulus("reset_reg")
    streams = signals.random_streams(rng, 1)
    test.setup(settings)
    test.lead_in(streams)
    test.reg_reset()
    test.read(ADDR_CONTROL)
    test.block(streams, 1, range(0, 3))
    data = signals.segments(streams, 1)[3]
    test.segment(data[:128], 3, last=False)
    test.reg_reset()
    test.segment(data[128:], 3)
    test.reg_reset()
    test.block(streams, 1, range(4, 8))
    test.wait_drain()
    register_image(test, settings)
    test.end()
    return test


def reset_both():
    rng = np.random.default_rng(404)
    settings = signals.sky_settings()
    test = Stimulus("reset_both")
    streams = signals.random_streams(rng, 2)
    test.setup(settings)
    test.lead_in(streams)
    test.block(streams, 1, range(0, 5))
    test.core_reset()
    test.reg_reset()
    test.block(streams, 1, range(5, 8))
    test.read(ADDR_STATUS)
    register_image(test, settings)
    test.setup(settings)
    test.block(streams, 2)
    test.wait_drain()
    test.end()
    return test


def stall():
    rng = np.random.default_rng(505)
    test = Stimulus("stall")
    streams = signals.random_streams(rng, 3)
    test.setup(signals.random_settings(rng))
    test.lead_in(streams)
    for source in range(1, 4):
        data = signals.segments(streams, source)
        for c in range(8):
            if rng.random() < 0.3:
                cut = int(rng.integers(1, 255))
                test.segment(data[c][:cut], c, last=False)
                test.idle(int(rng.integers(1, 40)))
                test.segment(data[c][cut:], c)
            else:
                test.segment(data[c], c)
            if rng.random() < 0.3:
                test.idle(int(rng.integers(1, 200)))
    test.wait_drain()
    test.end()
    return test


def order():
    rng = np.random.default_rng(606)
    test = Stimulus("order")
    streams = signals.random_streams(rng, 6)
    test.setup(signals.sky_settings())
    test.lead_in(streams)

    # Wrong tuser in place of channel 3
    data = signals.segments(streams, 1)
    test.block(streams, 1, range(0, 3))
    test.segment(data[3], 5)
    test.block(streams, 1, range(4, 8))
    test.read(ADDR_ERROR)
    test.write(ADDR_ERROR, 0)
    test.read(ADDR_ERROR)

    # Early tlast on channel 5
    data = signals.segments(streams, 2)
    test.block(streams, 2, range(0, 5))
    test.segment(data[5][:100], 5)
    test.block(streams, 2, range(6, 8))
    test.read(ADDR_ERROR)

    # Late tlast on channel 2, 44 beats after beat 256
    data = signals.segments(streams, 3)
    test.block(streams, 3, range(0, 2))
    extra = rng.integers(0, 1 << 64, size=44, dtype=np.uint64)
    test.segment(np.concatenate([data[2], extra]), 2)
    test.block(streams, 3, range(3, 8))
    test.read(ADDR_ERROR)
    test.write(ADDR_ERROR, 0xFFFFFFFF)
    test.read(ADDR_ERROR)

    for source in range(4, 7):
        test.block(streams, source)
    test.wait_drain()
    test.read(ADDR_ERROR)
    test.end()
    return test


REWRITE_BLOCK = 1
REWRITE_DM = 0.12


def dm_rewrite():
    rng = np.random.default_rng(707)
    settings = signals.sky_settings()
    test = Stimulus("dm_rewrite")
    streams = signals.random_streams(rng, 3)
    test.setup(settings)
    test.lead_in(streams)
    test.block(streams, 1)
    test.block(streams, 2, range(0, 4))

    offsets = [min(31, value) for value in signals.true_offsets(REWRITE_DM)]
    low, high = pack_offsets(offsets)
    test.write(addr_offset_lo(REWRITE_BLOCK), low)
    test.write(addr_offset_hi(REWRITE_BLOCK), high)
    test.write(addr_dm_const(REWRITE_BLOCK), signals.dm_const(REWRITE_DM))
    test.read(addr_dm_const(REWRITE_BLOCK))

    test.block(streams, 2, range(4, 8))
    test.block(streams, 3)
    test.wait_drain()
    test.end()
    return test


PULSE_BLOCK = 2
PULSE_FIRST_SAMPLE = 40
PULSE_PEAK = 16000.0
PULSE_NOISE = 6000.0


def pulse_output_index(block, dm_block):
    return 4 * (block - 1) + dm_block


def check_pulse(engine):
    """The pulse must peak at trial 63 of its DM block in sub-band block 3."""
    (output,) = engine.expected()[0]
    _, _, beats = output[pulse_output_index(3, PULSE_BLOCK)]
    sums = unpack_sums(beats)
    trial, sample = np.unravel_index(np.argmax(sums), sums.shape)
    return int(trial), int(sample), sums


def unpack_sums(beats):
    beats = np.asarray(beats, dtype=np.uint64).reshape(64, 12)
    sums = np.zeros((64, 48), dtype=np.int64)
    for q in range(4):
        sums[:, q::4] = ((beats >> np.uint64(16 * q)) & np.uint64(0xFFFF)).astype(np.int64)
    return sums


def pulse():
    rng = np.random.default_rng(808)
    settings = signals.sky_settings()
    test = Stimulus("pulse")
    streams = signals.pulse_streams(rng, 3, settings, PULSE_BLOCK, PULSE_FIRST_SAMPLE,
                                    PULSE_PEAK, PULSE_NOISE)
    test.setup(settings)
    test.lead_in(streams)
    for source in range(1, 4):
        test.block(streams, source)
    test.wait_drain()
    test.end()

    trial, sample, _ = check_pulse(test.engine)
    if trial != 63:
        raise AssertionError("pulse peaks at trial %d, sample %d" % (trial, sample))
    return test


def regs():
    rng = np.random.default_rng(909)
    test = Stimulus("regs")
    mapped = ([ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERROR, ADDR_DET_SHIFT]
              + [addr_c2(c) for c in range(8)] + [addr_c3(c) for c in range(8)]
              + [addr_dm_const(k) for k in range(4)]
              + [addr_offset_lo(k) for k in range(4)] + [addr_offset_hi(k) for k in range(4)])
    unmapped = [0x0014, 0x0018, 0x001C, 0x0070, 0x007C, 0x00A0, 0x00FC, 0x0100, 0x4000, 0xFFFC]

    # Reset values
    for addr in mapped + unmapped:
        test.read(addr)

    # Discard up to the first tlast, so that STATUS shows the wait for channel 0.
    test.segment([0x5A5A5A5A5A5A5A5A], 7)
    test.read(ADDR_STATUS)

    # Bits 1:0 of the address are ignored.
    test.read(0x0001)
    test.read(0x0002)
    test.read(0x0013)

    # Read and write registers
    test.write(ADDR_DET_SHIFT, 0xFFFFFFFF)
    test.read(ADDR_DET_SHIFT)
    test.write(ADDR_DET_SHIFT, 0x00000025)
    test.read(ADDR_DET_SHIFT)
    for c in range(8):
        test.write(addr_c2(c), int(rng.integers(0, 1 << 32)))
        test.write(addr_c3(c), int(rng.integers(0, 1 << 32)))
    for c in range(8):
        test.read(addr_c2(c))
        test.read(addr_c3(c))
    test.write(addr_c2(5), 0xFFFFFFFF)
    test.write(addr_c3(2), 0x80000000)
    test.read(addr_c2(5))
    test.read(addr_c3(2))

    # Offsets: fields above 17 are stored as 17; DM_CONST commits, reads give the staged set.
    for k in range(4):
        test.write(addr_offset_lo(k), 0xFFFFFFFF)
        test.write(addr_offset_hi(k), int(rng.integers(0, 1 << 32)))
    for k in range(4):
        test.read(addr_offset_lo(k))
        test.read(addr_offset_hi(k))
    for k in range(4):
        fields = [17, 18, 31, 16] if k % 2 else [0, 1, 2, 3]
        test.write(addr_offset_lo(k), pack_offsets(fields + [0] * 4)[0])
        test.read(addr_offset_lo(k))
    for k in range(4):
        test.write(addr_dm_const(k), int(rng.integers(0, 1 << 32)))
        test.read(addr_dm_const(k))
    test.write(addr_dm_const(3), 0xFFFFFFFF)
    test.read(addr_dm_const(3))

    # Read-only and unmapped addresses ignore writes.
    test.write(ADDR_ID, 0)
    test.write(ADDR_STATUS, 0xFFFFFFFF)
    for addr in unmapped:
        test.write(addr, 0xFFFFFFFF)
    test.read(ADDR_ID)
    test.read(ADDR_STATUS)
    for addr in unmapped + [ADDR_DET_SHIFT, addr_dm_const(3), addr_offset_hi(3)]:
        test.read(addr)
    test.read(ADDR_ERROR)

    # Static writes while RUN is 1
    test.write(ADDR_CONTROL, 0xFFFFFFFF)
    test.read(ADDR_CONTROL)
    test.read(ADDR_STATUS)
    test.write(ADDR_DET_SHIFT, 3)
    test.read(ADDR_ERROR)
    test.write(ADDR_ERROR, 0)
    test.read(ADDR_ERROR)
    test.write(addr_c2(3), 0x12345678)
    test.write(addr_c3(6), 0x9ABCDEF0)
    test.read(ADDR_DET_SHIFT)
    test.read(addr_c2(3))
    test.read(addr_c3(6))
    test.read(ADDR_ERROR)

    # Other registers stay writable while RUN is 1.
    test.write(addr_offset_hi(2), pack_offsets([0] * 4 + [5, 6, 7, 8])[1])
    test.write(addr_dm_const(2), 0x0A0B0C0D)
    test.read(addr_offset_hi(2))
    test.read(addr_dm_const(2))
    test.write(ADDR_ERROR, 0x00080000)
    test.read(ADDR_ERROR)

    # Clearing RUN opens the static registers again.
    test.write(ADDR_CONTROL, 0xFFFFFFFE)
    test.read(ADDR_CONTROL)
    test.read(ADDR_STATUS)
    test.write(ADDR_DET_SHIFT, 3)
    test.write(addr_c2(3), 0x12345678)
    test.read(ADDR_DET_SHIFT)
    test.read(addr_c2(3))
    test.read(ADDR_ERROR)
    test.end()
    return test


TESTS = {
    "workload": workload,
    "reset_core": reset_core,
    "reset_reg": reset_reg,
    "reset_both": reset_both,
    "stall": stall,
    "order": order,
    "dm_rewrite": dm_rewrite,
    "pulse": pulse,
    "regs": regs,
}


# RUN LENGTH

def estimate_cycles(test):
    """Rough run length: frames of every sub-band block plus register and drain time."""
    blocks = sum(len(epoch.blocks) for epoch in test.engine.epochs)
    resets = len(test.engine.epochs) - 1
    frames = 2 * blocks + resets
    cycles = frames * FRAME_CYCLES + test.register_accesses * REGISTER_CYCLES
    cycles += test.idle_cycles + (resets + 1) * START_CYCLES
    if blocks:
        cycles += DRAIN_CYCLES
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Write the Sprat-DDE vector files.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for name in args.tests:
        test = TESTS[name]()
        expected = expected_records(test.engine)
        vector_format.write_records(os.path.join(args.out, name + ".stim.hex"), test.records)
        vector_format.write_records(os.path.join(args.out, name + ".exp.hex"), expected)
        candidates = test.engine.expected()
        counts = "+".join("/".join(str(len(c)) for c in epoch) for epoch in candidates)
        print("%-11s stim %6d  exp %6d records  blocks %s  about %d cycles"
              % (name, len(test.records), len(expected), counts, estimate_cycles(test)))


if __name__ == "__main__":
    sys.exit(main())
