import argparse
import os
import sys

import numpy as np

import signals
from sprat_engine import (
    ADDR_CONTROL, ADDR_DET_SHIFT, ADDR_DISCARDS, ADDR_ERROR, ADDR_ID, ADDR_STATUS, Engine,
    addr_c2, addr_c3, addr_dm_const, addr_offset_hi, addr_offset_lo, expected_records,
    pack_offsets)
import sprat_model
import vector_format

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# RUN LENGTH ESTIMATE
FRAME_CYCLES = 11170
FIRST_REFILL_CYCLES = 2048
LOAD_CYCLES = 256
DRAIN_CYCLES = 4700           # tree of the last DM block after the odd frame
REGISTER_CYCLES = 150
RESET_CYCLES = 50
WATCH_CYCLES = 2000           # the bench watches for extra output at the end
BENCH_STALL_CYCLES = 25000


class Timeline:
    """Rough run length: register accesses and input beats in order, frames as the
    partitions allow, and the output of a sub-band block a drain after its odd frame."""

    def __init__(self):
        self.clock = 0
        self.extra = 0
        self.received = []
        self.new_epoch()

    def new_epoch(self):
        self.run_at = None
        self.frame_start = []
        self.frame_end = []

    def access(self, engine):
        self.clock += REGISTER_CYCLES
        if self.run_at is None and engine.regs.run:
            self.run_at = self.clock

    def beat(self, engine):
        """One beat after the model has taken it.

        A segment that is taken waits until its partition has loaded the block before it.
        """
        self.clock += 1
        halves = 2 * len(engine.epoch.blocks)
        if engine.current is not None and engine.expect >= 4:
            halves += 1
        while len(self.frame_start) < halves:
            start = self.clock
            if self.run_at is not None:
                start = max(start, self.run_at + FIRST_REFILL_CYCLES)
            if self.frame_end:
                start = max(start, self.frame_end[-1])
            self.frame_start.append(start)
            self.frame_end.append(start + FRAME_CYCLES)

        if engine.state == "take" and engine.beat_count == 1:
            frame = 2 * (engine.current.number - 1) + (engine.expect >= 4)
            if frame >= 1:
                self.clock = max(self.clock, self.frame_start[frame - 1] + LOAD_CYCLES)

    def block_out(self, block):
        return self.frame_end[2 * block - 1] + DRAIN_CYCLES

    def epoch_out(self):
        """Time of each output block of the epoch, four to a sub-band block."""
        blocks = range(1, len(self.frame_end) // 2 + 1)
        return [self.block_out(b) for b in blocks for _ in range(sprat_model.DM_BLOCKS)]

    def wait_out(self, blocks):
        times = self.received + self.epoch_out()
        self.clock = max(self.clock, times[blocks - 1])

    def wait_drain(self):
        self.clock = max([self.clock] + self.epoch_out())

    def core_reset(self):
        self.received += [t for t in self.epoch_out() if t <= self.clock]
        self.clock += RESET_CYCLES
        self.new_epoch()

    def total(self):
        return max([self.clock] + self.epoch_out()) + WATCH_CYCLES + self.extra


class Stimulus:
    """Builds the stimulus records and runs the model on them as they are made."""

    def __init__(self, name):
        self.name = name
        self.records = []
        self.engine = Engine()
        self.timeline = Timeline()

    def write(self, addr, data):
        self.records.append((vector_format.WRITE, 0, (addr << 32) | (data & 0xFFFFFFFF)))
        self.engine.write(addr, data)
        self.timeline.access(self.engine)

    def read(self, addr):
        value, comparable = self.engine.read(addr)
        mode = vector_format.COMPARE_ALL if comparable else vector_format.COMPARE_NONE
        self.records.append((vector_format.READ, mode, (addr << 32) | value))
        self.timeline.access(self.engine)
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
        """A run of beats; the last carries tlast unless last is False.

        The bench drives tuser only on the first beat of the record, so the model sees
        tuser there alone and stops if a segment would start anywhere else.
        """
        beats = np.asarray(beats, dtype=np.uint64)
        count = len(beats)
        assert 1 <= count <= 511
        last_at = count if last else 0
        self.records.append((vector_format.SEG, channel, (last_at << 16) | count))
        for number, word in enumerate(beats, start=1):
            self.records.append((vector_format.BEAT, 0, int(word)))
            self.engine.beat(int(word), number == last_at, channel if number == 1 else None)
            self.timeline.beat(self.engine)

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
        self.timeline.core_reset()

    def reg_reset(self, ns=0):
        self.records.append((vector_format.REG_RESET, 0, ns))
        self.timeline.clock += RESET_CYCLES

    def idle(self, cycles):
        self.records.append((vector_format.IDLE, 0, cycles))
        self.engine.idle(cycles)
        self.timeline.clock += cycles

    def wait_out(self, blocks):
        self.records.append((vector_format.WAIT_OUT, 0, blocks))
        self.engine.wait()
        self.timeline.wait_out(blocks)

    def wait_drain(self):
        self.records.append((vector_format.WAIT_DRAIN, 0, 0))
        self.engine.wait()
        self.timeline.wait_drain()

    def end(self):
        self.records.append((vector_format.END, 0, 0))


# TESTS

def workload():
    rng = np.random.default_rng(101)
    test = Stimulus("workload")
    streams = signals.random_streams(rng, 3)
    test.setup(signals.random_settings(rng))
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
    streams = signals.random_streams(rng, 4)

    # Reset inside channel 5 while the first frame runs. None of this gives output, so
    # RUN alone is set.
    test.write(ADDR_CONTROL, 1)
    test.lead_in(streams)
    test.block(streams, 1, range(0, 5))
    cut = signals.segments(streams, 1)[5]
    test.segment(cut[:100], 5, last=False)
    test.core_reset()

    # The rest of channel 5 goes with the discard after reset; 6 and 7 are counted.
    test.segment(cut[100:], 5)
    test.block(streams, 1, range(6, 8))
    test.read(ADDR_DISCARDS)
    test.read(ADDR_STATUS)
    test.setup(settings)
    test.block(streams, 2)
    test.block(streams, 3, range(0, 6))
    test.wait_out(4)
    test.core_reset()

    # Reset between segments: traffic goes on at channel 6.
    test.block(streams, 3, range(6, 8))
    test.read(ADDR_DISCARDS)
    test.setup(settings)
    test.block(streams, 4)
    test.wait_drain()
    test.end()
    return test


def register_image(test):
    """Read back every register that a setting writes, and the counters."""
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
    test.read(ADDR_DISCARDS)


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

    # The frames of the block run while the registers are read back.
    register_image(test)
    test.wait_drain()
    test.end()
    return test


def reset_both():
    rng = np.random.default_rng(404)
    settings = signals.sky_settings()
    test = Stimulus("reset_both")
    streams = signals.random_streams(rng, 1)
    test.setup(settings)
    test.lead_in(streams)
    test.block(streams, 1, range(0, 5))
    test.core_reset()
    test.reg_reset()

    # Channel 5 goes with the discard after reset; 6 and 7 are counted.
    test.block(streams, 1, range(5, 8))
    test.read(ADDR_STATUS)
    register_image(test)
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
        # Channels 0 to 3 of the third block never complete a block. They are there to be
        # held back at s_axis_tready while the stalled output holds the frames.
        for c in range(8 if source < 3 else 4):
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
    test.timeline.extra = BENCH_STALL_CYCLES
    return test


def order():
    rng = np.random.default_rng(606)
    test = Stimulus("order")
    streams = signals.random_streams(rng, 7)
    test.setup(signals.sky_settings())
    test.lead_in(streams)

    # Channel 7 lost: channel 0 of the next block closes block 1 and opens block 2 at once.
    test.block(streams, 1, range(0, 7))
    test.block(streams, 2, range(0, 3))
    test.read(ADDR_ERROR)
    test.read(ADDR_DISCARDS)

    # No tlast on beat 256 of channel 7; channel 0 follows directly and opens block 3.
    data = signals.segments(streams, 2)
    test.block(streams, 2, range(3, 7))
    test.segment(data[7], 7, last=False)
    test.block(streams, 3, range(0, 3))
    test.read(ADDR_ERROR)
    test.write(ADDR_ERROR, 0)
    test.read(ADDR_ERROR)

    # Channel 3 lost: channel 4 is dropped, and 5 to 7 are discarded while waiting.
    test.block(streams, 3, range(4, 8))
    test.read(ADDR_ERROR)
    test.read(ADDR_DISCARDS)
    test.write(ADDR_DISCARDS, 0x00010001)
    test.read(ADDR_DISCARDS)

    # Early tlast at beat 100 of channel 5; 6 and 7 are discarded.
    data = signals.segments(streams, 4)
    test.block(streams, 4, range(0, 5))
    test.segment(data[5][:100], 5)
    test.block(streams, 4, range(6, 8))
    test.read(ADDR_ERROR)
    test.read(ADDR_DISCARDS)
    test.write(ADDR_ERROR, 0xFFFFFFFF)
    test.read(ADDR_ERROR)

    # Marking runs through block 6, two blocks after the last filled one.
    for source in range(5, 8):
        test.block(streams, source)
    test.wait_drain()
    test.read(ADDR_ERROR)
    test.read(ADDR_DISCARDS)
    test.end()
    return test


REWRITE_BLOCK = 1
REWRITE_DM = 0.12
REWRITE_IDLE = 2500


def dm_rewrite():
    rng = np.random.default_rng(707)
    settings = signals.sky_settings()
    test = Stimulus("dm_rewrite")
    streams = signals.random_streams(rng, 2)
    test.setup(settings)
    test.lead_in(streams)
    test.block(streams, 1, range(0, 4))

    # The idle costs no time, since channel 4 waits for the first frame anyway. It puts
    # the write in the middle of that frame.
    test.idle(REWRITE_IDLE)
    offsets = [min(31, value) for value in signals.true_offsets(REWRITE_DM)]
    low, high = pack_offsets(offsets)
    test.write(addr_offset_lo(REWRITE_BLOCK), low)
    test.write(addr_offset_hi(REWRITE_BLOCK), high)
    test.write(addr_dm_const(REWRITE_BLOCK), signals.dm_const(REWRITE_DM))
    test.read(addr_dm_const(REWRITE_BLOCK))

    test.block(streams, 1, range(4, 8))
    test.block(streams, 2)
    test.wait_drain()
    test.end()
    return test


PULSE_BLOCK = 2
PULSE_FIRST_SAMPLE = 8
PULSE_PEAK = 16000.0
PULSE_NOISE = 6000.0
PULSE_SUBBAND_BLOCKS = 2


def pulse_output_index(block, dm_block):
    return 4 * (block - 1) + dm_block


def pulse_sum_index(block, first_sample):
    """Sum t of trial 63 whose path starts at first_sample in row 0."""
    newest = sprat_model.KEPT_SAMPLES * block - 1
    return first_sample - newest + sprat_model.RING_SAMPLES - 1


def check_pulse(engine):
    """The pulse must peak at trial 63 of its DM block in the last sub-band block."""
    (output,) = engine.expected()[0]
    _, _, beats = output[pulse_output_index(PULSE_SUBBAND_BLOCKS, PULSE_BLOCK)]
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
    streams = signals.pulse_streams(rng, PULSE_SUBBAND_BLOCKS, settings, PULSE_BLOCK,
                                    PULSE_FIRST_SAMPLE, PULSE_PEAK, PULSE_NOISE)
    test.setup(settings)
    test.lead_in(streams)
    for source in range(1, PULSE_SUBBAND_BLOCKS + 1):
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
    mapped = ([ADDR_ID, ADDR_CONTROL, ADDR_ERROR, ADDR_DET_SHIFT, ADDR_DISCARDS]
              + [addr_c2(c) for c in range(8)] + [addr_c3(c) for c in range(8)]
              + [addr_dm_const(k) for k in range(4)]
              + [addr_offset_lo(k) for k in range(4)] + [addr_offset_hi(k) for k in range(4)])
    unmapped = [0x0018, 0x001C, 0x0070, 0x007C, 0x00A0, 0x00FC, 0x0100, 0x4000, 0xFFFC]

    # Reset values, with STATUS read last so that the reset lies well behind it
    for addr in mapped + unmapped:
        test.read(addr)
    test.read(ADDR_STATUS)

    # The first tlast ends the discard after reset. Segments of other channels are then
    # discarded and counted while the input waits for channel 0.
    test.segment([0x5A5A5A5A5A5A5A5A], 7)
    test.read(ADDR_STATUS)
    test.segment(rng.integers(0, 1 << 64, size=2, dtype=np.uint64), 3)
    test.segment([0xA5A5A5A5A5A5A5A5], 6)
    test.read(ADDR_DISCARDS)
    test.write(ADDR_DISCARDS, 0x80000000)
    test.read(ADDR_DISCARDS)

    # Bits 1:0 of the address are ignored.
    test.read(0x0001)
    test.read(0x0002)
    test.read(0x0013)
    test.read(0x0017)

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
    test.write(addr_offset_hi(1), pack_offsets([0] * 4 + [1, 17, 18, 9])[1])
    test.read(addr_offset_hi(1))

    # DM_CONST writes with RUN clear stay pending in STATUS bits 7:4.
    for k in range(4):
        test.write(addr_dm_const(k), int(rng.integers(0, 1 << 32)))
        test.read(addr_dm_const(k))
    test.write(addr_dm_const(3), 0xFFFFFFFF)
    test.read(addr_dm_const(3))
    test.read(ADDR_STATUS)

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

    # RUN set and cleared at once: the refill of bank 0 that it started runs on for about
    # 2,000 cycles and holds off a static write.
    test.write(ADDR_CONTROL, 0xFFFFFFFF)
    test.write(ADDR_CONTROL, 0xFFFFFFFE)
    test.read(ADDR_STATUS)
    test.write(addr_c2(3), 0x12345678)
    test.read(ADDR_ERROR)
    test.read(addr_c2(3))

    # Once that refill is over, static writes take effect again.
    test.idle(3000)
    test.write(ADDR_ERROR, 0)
    test.write(ADDR_DET_SHIFT, 3)
    test.write(addr_c2(3), 0x12345678)
    test.read(ADDR_DET_SHIFT)
    test.read(addr_c2(3))
    test.read(ADDR_ERROR)
    test.read(ADDR_STATUS)

    # Static writes while RUN is 1
    test.write(ADDR_CONTROL, 0x00000001)
    test.read(ADDR_CONTROL)
    test.write(ADDR_DET_SHIFT, 9)
    test.read(ADDR_ERROR)
    test.write(ADDR_ERROR, 0)
    test.read(ADDR_ERROR)
    test.write(addr_c3(6), 0x9ABCDEF0)
    test.read(ADDR_DET_SHIFT)
    test.read(addr_c3(6))
    test.read(ADDR_ERROR)

    # Other registers stay writable while RUN is 1.
    test.write(addr_offset_hi(2), pack_offsets([0] * 4 + [5, 6, 7, 8])[1])
    test.write(addr_dm_const(2), 0x0A0B0C0D)
    test.read(addr_offset_hi(2))
    test.read(addr_dm_const(2))
    test.write(ADDR_ERROR, 0x00080000)
    test.read(ADDR_ERROR)
    test.write(ADDR_CONTROL, 0)
    test.read(ADDR_CONTROL)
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


def main():
    parser = argparse.ArgumentParser(description="Write the Sprat-DDE vector files.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    total = 0
    for name in args.tests:
        test = TESTS[name]()
        expected = expected_records(test.engine)
        vector_format.write_records(os.path.join(args.out, name + ".stim.hex"), test.records)
        vector_format.write_records(os.path.join(args.out, name + ".exp.hex"), expected)
        candidates = test.engine.expected()
        counts = "+".join("/".join(str(len(c)) for c in epoch) for epoch in candidates)
        cycles = test.timeline.total()
        total += cycles
        print("%-11s stim %6d  exp %6d records  blocks %s  about %d cycles"
              % (name, len(test.records), len(expected), counts, cycles))
    print("%-11s about %d cycles" % ("all", total))


if __name__ == "__main__":
    sys.exit(main())
