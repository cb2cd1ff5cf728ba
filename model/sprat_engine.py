import argparse
import itertools

import numpy as np

import sprat_model
import vector_format

ID_VALUE = 0x5D0E0100

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_STATUS = 0x0008
ADDR_ERROR = 0x000C
ADDR_DET_SHIFT = 0x0010
ADDR_DISCARDS = 0x0014


def addr_c2(channel):
    return 0x0020 + 4 * channel


def addr_c3(channel):
    return 0x0040 + 4 * channel


def addr_dm_const(block):
    return 0x0060 + 4 * block


def addr_offset_lo(block):
    return 0x0080 + 8 * block


def addr_offset_hi(block):
    return 0x0084 + 8 * block


ERROR_TUSER = 1 << 16
ERROR_EARLY_TLAST = 1 << 17
ERROR_LATE_TLAST = 1 << 18
ERROR_STATIC_WRITE = 1 << 19

STATUS_RUN = 1 << 0
STATUS_BUSY = 1 << 1
STATUS_WAITING = 1 << 2
STATUS_PENDING_SHIFT = 4

COUNT_LIMIT = 0xFFFF
STATIC_REGISTERS = ("det_shift", "c2", "c3")

# A refill that RUN starts on an idle engine runs for 2,048 cycles, which is more than five
# register accesses even at twice their usual length.
REFILL_WINDOW_ACCESSES = 5

# Once RUN is clear, a refill that had started ends within 2,048 cycles.
QUIET_IDLE_CYCLES = 2500

# The port can still move beats for up to three cycles after rst_n falls.
RESET_SLIP_BEATS = 4


class OpenOutcome(ValueError):
    """The stimulus asks for an outcome that the specification leaves to timing."""


def pack_offsets(offsets):
    """Eight offsets to (OFFSET_LO, OFFSET_HI) register values."""
    words = [0, 0]
    for c, value in enumerate(offsets):
        words[c // 4] |= (value & 31) << (5 * (c % 4))
    return words[0], words[1]


# REGISTER FILE

class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.run = 0
        self.error_count = 0
        self.error_flags = 0
        self.discards = 0
        self.det_shift = 0
        self.c2 = [0] * 8
        self.c3 = [0] * 8
        self.dm_const = [0] * 4
        self.committed = [[0] * 8 for _ in range(4)]
        self.staged = [[0] * 8 for _ in range(4)]

    def log_error(self, flag):
        self.error_count = min(COUNT_LIMIT, self.error_count + 1)
        self.error_flags |= flag

    def log_discard(self):
        self.discards = min(COUNT_LIMIT, self.discards + 1)

    def static_settings(self):
        return self.det_shift, tuple(self.c2), tuple(self.c3)

    def decode(self, addr):
        """Register name and index of a byte address, or None when unmapped."""
        addr &= 0xFFFC
        fixed = {ADDR_ID: "id", ADDR_CONTROL: "control", ADDR_STATUS: "status",
                 ADDR_ERROR: "error", ADDR_DET_SHIFT: "det_shift", ADDR_DISCARDS: "discards"}
        if addr in fixed:
            return fixed[addr], 0
        if 0x0020 <= addr < 0x0040:
            return "c2", (addr - 0x0020) // 4
        if 0x0040 <= addr < 0x0060:
            return "c3", (addr - 0x0040) // 4
        if 0x0060 <= addr < 0x0070:
            return "dm_const", (addr - 0x0060) // 4
        if 0x0080 <= addr < 0x00A0:
            return ("offset_hi" if addr & 4 else "offset_lo"), (addr - 0x0080) // 8
        return None, 0

    def read(self, addr, status=0):
        name, index = self.decode(addr)
        if name == "id":
            return ID_VALUE
        if name == "control":
            return self.run
        if name == "status":
            return status | (STATUS_RUN if self.run else 0)
        if name == "error":
            return self.error_count | self.error_flags
        if name == "discards":
            return self.discards
        if name == "det_shift":
            return self.det_shift
        if name == "c2":
            return self.c2[index]
        if name == "c3":
            return self.c3[index]
        if name == "dm_const":
            return self.dm_const[index]
        if name in ("offset_lo", "offset_hi"):
            half = 4 if name == "offset_hi" else 0
            return pack_offsets(self.staged[index][half:half + 4] + [0] * 4)[0]
        return 0

    def write(self, addr, data, busy=False):
        """Returns the DM block whose constant was committed, else None.

        busy: a frame or a refill is running, which holds off static writes as RUN does.
        """
        name, index = self.decode(addr)
        data &= 0xFFFFFFFF
        if name in STATIC_REGISTERS and (self.run or busy):
            self.error_flags |= ERROR_STATIC_WRITE
            return None
        if name == "control":
            self.run = data & 1
        elif name == "error":
            self.error_count = 0
            self.error_flags = 0
        elif name == "discards":
            self.discards = 0
        elif name == "det_shift":
            self.det_shift = data & 31
        elif name == "c2":
            self.c2[index] = data
        elif name == "c3":
            self.c3[index] = data
        elif name == "dm_const":
            self.dm_const[index] = data
            self.committed[index] = list(self.staged[index])
            return index
        elif name in ("offset_lo", "offset_hi"):
            half = 4 if name == "offset_hi" else 0
            for c in range(4):
                field = (data >> (5 * c)) & 31
                self.staged[index][half + c] = min(sprat_model.MAX_OFFSET, field)
        return None


# SUB-BAND BLOCKS AND EPOCHS

class SubbandBlock:
    def __init__(self, number, static):
        self.number = number
        self.static = static
        self.segments = np.zeros((8, sprat_model.SEGMENT_BEATS), dtype=np.uint64)
        self.filled = False


class DmWrite:
    """A committed DM setting and the sub-band blocks from which it can take effect."""

    def __init__(self, block, dm_const, offsets, candidates):
        self.block = block
        self.dm_const = dm_const
        self.offsets = tuple(offsets)
        self.candidates = candidates


class Epoch:
    def __init__(self):
        self.blocks = []
        self.dm_writes = []
        self.run_seen = False


# INPUT DISTRIBUTOR AND ENGINE

class Engine:
    """Follows the stimulus in order and keeps what the expected output depends on.

    Besides the data, the engine keeps what it can be sure of about timing: whether
    nothing can be running (quiet), whether the refill that RUN started on a quiet engine
    is certainly still running (the refill window), and which STATUS bits 7:4 are known.
    """

    def __init__(self):
        self.regs = RegisterFile()
        self.epochs = []
        self.core_reset(slip=False)

    def core_reset(self, slip=True):
        """slip: the reset falls while the stimulus plays, so the port can still move beats."""
        self.regs.reset()
        self.epochs.append(Epoch())
        self.state = "flush"
        self.flush_beats = 0
        self.slip_beats = RESET_SLIP_BEATS if slip else 0
        self.expect = 0
        self.current = None
        self.beat_count = 0
        self.block_number = 0
        self.holding = False
        self.quiet = True
        self.window = 0
        self.pending = [0] * 4
        self.pending_known = [True] * 4

    @property
    def epoch(self):
        return self.epochs[-1]

    # Timing

    def close_window(self):
        """Time has passed by an unknown amount, so later refills may have started."""
        if self.window and self.regs.run:
            self.forget_pending()
        self.window = 0

    def count_access(self):
        if self.window == 1:
            self.close_window()
        elif self.window:
            self.window -= 1

    def forget_pending(self):
        for k in range(4):
            if self.pending[k]:
                self.pending_known[k] = False

    def idle(self, cycles):
        self.close_window()
        if not self.regs.run and not self.holding and cycles >= QUIET_IDLE_CYCLES:
            self.quiet = True

    def wait(self):
        self.close_window()

    def static_busy(self, name):
        """Whether a frame or refill holds off a static write made with RUN clear."""
        if name not in STATIC_REGISTERS or self.regs.run or self.quiet:
            return False
        if self.window:
            return True
        raise OpenOutcome("static write while a frame or refill may still be running")

    def start_run(self, first):
        if first and self.quiet and not self.holding:
            # All banks are empty, so the refill of bank 0 starts at once and copies DM block 0.
            self.pending[0] = 0
            self.pending_known[0] = True
            self.window = REFILL_WINDOW_ACCESSES
        else:
            self.forget_pending()
            self.window = 0
        self.quiet = False

    # Register port

    def write(self, addr, data):
        name, _ = self.regs.decode(addr)
        was_running = self.regs.run
        committed = self.regs.write(addr, data, self.static_busy(name))
        self.count_access()
        if self.regs.run and not was_running:
            self.start_run(not self.epoch.run_seen)
            self.epoch.run_seen = True
        if committed is not None:
            self.pending[committed] = 1
            self.pending_known[committed] = not self.regs.run
            self.epoch.dm_writes.append(DmWrite(committed, self.regs.dm_const[committed],
                                                self.regs.committed[committed],
                                                self.effect_candidates()))

    def read(self, addr):
        """Expected read data and whether the bench can compare it."""
        name, _ = self.regs.decode(addr)
        if name == "status":
            value, comparable = self.status()
        else:
            value = self.regs.read(addr)
            comparable = name != "discards" or self.state != "skip"
        self.count_access()
        return value, comparable

    def status(self):
        waiting = {"flush": 0, "wait": 1, "expect": 0, "take": 0}
        value = STATUS_WAITING if waiting.get(self.state) else 0
        value |= STATUS_BUSY if self.window else 0
        for k in range(4):
            value |= self.pending[k] << (STATUS_PENDING_SHIFT + k)
        known = ((self.quiet or self.window) and self.state in waiting and not self.holding
                 and all(self.pending_known))
        return self.regs.read(ADDR_STATUS, value), bool(known)

    def effect_candidates(self):
        """Sub-band blocks from which a DM_CONST write can take effect.

        The copy is made when the refill for the block's even frame starts, in the
        odd frame before it. After channel c of block X has been taken that refill
        is still open for X when c is 0 to 3 and for X + 1 when c is 4 to 7, and the
        write can also miss it, so each write has two candidates.
        """
        if self.current is None and self.block_number == 0:
            return (1,) if not self.epoch.run_seen else (1, 2)
        if self.current is None:
            first = self.block_number + 1
        elif self.current_channel() <= 3:
            first = self.block_number
        else:
            first = self.block_number + 1
        return (first, first + 1)

    def current_channel(self):
        return self.expect if self.state == "take" else max(0, self.expect - 1)

    # Sample input

    def start_block(self):
        self.block_number += 1
        self.current = SubbandBlock(self.block_number, self.regs.static_settings())
        self.expect = 0

    def finish_block(self):
        self.epoch.blocks.append(self.current)
        self.current = None
        self.expect = 0

    def fail_segment(self, flag, channel):
        """Error: count it and close the sub-band block with zeros from this channel on."""
        self.regs.log_error(flag)
        if self.current is None:
            self.start_block()
        self.current.segments[channel:] = 0
        self.current.filled = True
        self.finish_block()

    def beat(self, data, last, user):
        """One input beat. user is tuser of a SEG record's first beat and None after it."""
        self.close_window()
        state = self.state
        if state == "flush":
            self.flush_beats += 1
            if last and self.flush_beats <= self.slip_beats:
                raise OpenOutcome("tlast within %d beats of a core reset" % self.slip_beats)
        if state in ("flush", "skip", "drop"):
            if last:
                self.state = "wait"
            return

        if state in ("wait", "expect"):
            if user is None:
                raise OpenOutcome("a segment starts inside a SEG record, where tuser is random")
            if state == "wait" and user != 0:
                self.regs.log_discard()
                self.state = "wait" if last else "skip"
                return
            if state == "expect" and user != self.expect:
                self.fail_segment(ERROR_TUSER, self.expect)
                if user != 0:
                    self.state = "wait" if last else "drop"
                    return
            if user == 0:
                self.start_block()
            self.state = "take"
            self.beat_count = 0
            self.holding = True

        channel = self.expect
        self.current.segments[channel, self.beat_count] = data
        self.beat_count += 1
        if last and self.beat_count < sprat_model.SEGMENT_BEATS:
            self.fail_segment(ERROR_EARLY_TLAST, channel)
            self.state = "wait"
        elif self.beat_count == sprat_model.SEGMENT_BEATS and not last:
            # The next beat opens a segment of its own.
            self.fail_segment(ERROR_LATE_TLAST, channel)
            self.state = "wait"
        elif self.beat_count == sprat_model.SEGMENT_BEATS:
            if channel == 7:
                self.finish_block()
            else:
                self.expect = channel + 1
            self.state = "expect"

    # Expected output

    def epoch_choices(self, epoch):
        """Every distinct assignment of effect blocks to the epoch's DM writes."""
        options = [write.candidates for write in epoch.dm_writes]
        return list(itertools.product(*options)) or [()]

    def epoch_output(self, epoch, choice):
        """Output blocks of one epoch: list of (DM block, tuser, 768 beats)."""
        chirps = sprat_model.ChirpCache()
        # The collect RAMs keep whatever they held before the reset.
        stale = np.random.default_rng(self.epochs.index(epoch))
        rings = [sprat_model.CollectRing(stale.integers(0, 256, size=(256, 32))) for _ in range(4)]
        filled = [b.number for b in epoch.blocks if b.filled]
        outputs = []
        for block in epoch.blocks:
            settings = []
            for k in range(4):
                dm_const, offsets = 0, (0,) * 8
                for write, effect in zip(epoch.dm_writes, choice):
                    if write.block == k and effect <= block.number:
                        dm_const, offsets = write.dm_const, write.offsets
                settings.append((dm_const, offsets))

            det_shift, c2, c3 = block.static
            dm_consts = [setting[0] for setting in settings]
            powers = sprat_model.subband_powers(block.segments, dm_consts, c2, c3, det_shift,
                                                chirps)
            marked = block.number <= 2 or any(f <= block.number <= f + 2 for f in filled)
            for k in range(4):
                rings[k].write_block(block.number, sprat_model.powers_to_rows(powers[k]))
                sums = sprat_model.tree_sum(rings[k].tree_input(settings[k][1]))
                outputs.append((k, int(marked), sprat_model.output_block(sums)))
        return outputs

    def expected(self):
        """Per epoch, the list of candidate outputs (one unless DM writes are open)."""
        result = []
        for epoch in self.epochs:
            candidates = []
            seen = set()
            for choice in self.epoch_choices(epoch):
                output = self.epoch_output(epoch, choice)
                key = b"".join(beats.tobytes() + bytes([k, user]) for k, user, beats in output)
                if key not in seen:
                    seen.add(key)
                    candidates.append(output)
            result.append(candidates)
        return result

    # Stimulus records

    def run_records(self, records):
        """Apply stimulus records; READ records are checked against the model."""
        pending = []
        for kind, aux, payload in records:
            if kind == vector_format.SEG:
                pending = [aux & 7, payload & 0x1FF, (payload >> 16) & 0x1FF, 0]
                continue
            if kind == vector_format.BEAT:
                pending[3] += 1
                user, count, last_at, number = pending
                self.beat(payload, last_at == number, user if number == 1 else None)
                continue
            if kind == vector_format.WRITE:
                self.write((payload >> 32) & 0xFFFF, payload & 0xFFFFFFFF)
            elif kind == vector_format.READ:
                value, comparable = self.read((payload >> 32) & 0xFFFF)
                mask = {0: 0xFFFFFFFF, 1: 0xFFFF, 2: 0}[aux]
                if mask and not comparable:
                    raise OpenOutcome("READ 0x%04x compares a value that timing leaves open"
                                      % ((payload >> 32) & 0xFFFF))
                if (value ^ payload) & mask:
                    raise ValueError("READ 0x%04x expects 0x%08x, model gives 0x%08x"
                                     % ((payload >> 32) & 0xFFFF, payload & 0xFFFFFFFF, value))
            elif kind == vector_format.CORE_RESET:
                self.core_reset()
            elif kind == vector_format.IDLE:
                self.idle(payload)
            elif kind in (vector_format.WAIT_OUT, vector_format.WAIT_DRAIN):
                self.wait()
            elif kind == vector_format.END:
                break


def expected_records(engine):
    records = []
    for index, candidates in enumerate(engine.expected()):
        if index:
            records.append((vector_format.EPOCH, 0, 0))
        for variant, output in enumerate(candidates):
            if len(candidates) > 1:
                records.append((vector_format.VARIANT, variant, 0))
            for block, user, beats in output:
                records.append((vector_format.BLOCK, block, user))
                records.extend((vector_format.OUT_BEAT, 0, int(word)) for word in beats)
    records.append((vector_format.END, 0, 0))
    return records


def main():
    parser = argparse.ArgumentParser(description="Expected output of a Sprat-DDE stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("expected")
    args = parser.parse_args()
    engine = Engine()
    engine.run_records(vector_format.read_records(args.stimulus))
    vector_format.write_records(args.expected, expected_records(engine))


if __name__ == "__main__":
    main()
