#!/usr/bin/env python3
"""Reference model of the table sharing unit: clk ports by cycle, registers by access."""

import argparse
import random
import sys
import traceback
from dataclasses import dataclass, field

HOT_TABLES = 4
COLD_TARGET = 4
HOT_ROWS = 256
COLD_BANKS = 4
COLD_ROWS = 1024
BANK_ROWS = COLD_ROWS // COLD_BANKS
STAGE_DEPTH = 128
LATENCY = 7

HALF_BITS = 57
HALF_MASK = (1 << HALF_BITS) - 1
ENTRY_BITS = 2 * HALF_BITS
ENTRY_MASK = (1 << ENTRY_BITS) - 1

COUNT_LIMIT = (1 << 32) - 1
DROP_LIMIT = (1 << 16) - 1

# Register map
STATUS = 0x000
CONFIG = 0x004
CONTROL = 0x010
CONTROL_ACTIVE = 0x014
STAGE_ENTRY = 0x020
STAGE_DATA = (0x024, 0x028, 0x02C, 0x030)
STAGE_INJECT = 0x034
STAGE_PUSH = 0x038
COMMIT = 0x040
STAGE_COUNT = 0x044
COUNTERS = {
    0x050: (0, "window_drops"),
    0x054: (1, "window_drops"),
    0x058: (0, "phase_drops"),
    0x05C: (1, "phase_drops"),
    0x060: (0, "corrected"),
    0x064: (0, "uncorrectable"),
    0x068: (1, "corrected"),
    0x06C: (1, "uncorrectable"),
}
CLK_REGISTERS = {
    CONTROL, CONTROL_ACTIVE, STAGE_ENTRY, *STAGE_DATA, STAGE_INJECT,
    STAGE_PUSH, COMMIT, STAGE_COUNT, *COUNTERS,
}

CONTROL_ECC = 1 << 0


def live_bit(target):
    return 1 << (8 if target == COLD_TARGET else 4 + target)


def all_live(hot_tables=HOT_TABLES):
    bits = live_bit(COLD_TARGET)
    for table in range(hot_tables):
        bits |= live_bit(table)
    return bits


# SEC-DED (64,57)

DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]
CHECK_POSITIONS = [1 << j for j in range(6)]


def parity(value):
    return value.bit_count() & 1


def syndrome(codeword):
    result = 0
    for position in range(1, 64):
        if codeword >> position & 1:
            result ^= position
    return result


def extract(codeword):
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        data |= (codeword >> position & 1) << bit
    return data


def encode(data):
    codeword = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if data >> bit & 1:
            codeword |= 1 << position

    data_syndrome = syndrome(codeword)
    for position in CHECK_POSITIONS:
        if data_syndrome & position:
            codeword |= 1 << position

    return codeword | parity(codeword)


def decode(codeword, ecc_enable=True):
    """Returns (data, corrected, uncorrectable) for one 64-bit codeword."""
    if not ecc_enable:
        return extract(codeword), False, False

    error_position = syndrome(codeword)
    if parity(codeword):
        return extract(codeword ^ (1 << error_position)), True, False
    if error_position:
        return extract(codeword), False, True
    return extract(codeword), False, False


# Entries and error injection

def encode_entry(data):
    return encode(data & HALF_MASK), encode(data >> HALF_BITS & HALF_MASK)


def inject_masks(value):
    """Flip masks (low, high) that a STAGE_INJECT value applies to the pushed codewords."""
    masks = [0, 0]
    for half, base in ((0, 0), (0, 8), (1, 16), (1, 24)):
        if value >> (base + 6) & 1:
            masks[half] |= 1 << (value >> base & 0x3F)
    return tuple(masks)


def inject_value(low=(), high=()):
    """STAGE_INJECT value flipping up to two positions in each half word."""
    value = 0
    for base, positions in ((0, low), (16, high)):
        assert len(positions) <= 2
        for slot, position in enumerate(positions):
            value |= (0x40 | position) << (base + 8 * slot)
    return value


@dataclass(frozen=True)
class LookupResult:
    data: int | None
    error: bool = False
    corrected: int = 0
    uncorrectable: int = 0


def read_entry(codewords, ecc_enable):
    # An unwritten row reads as unknown data (None)
    if codewords is None:
        return LookupResult(None)

    data = 0
    corrected = 0
    uncorrectable = 0
    for half, codeword in enumerate(codewords):
        value, fixed, failed = decode(codeword, ecc_enable)
        data |= value << (HALF_BITS * half)
        corrected += fixed
        uncorrectable += failed
    return LookupResult(data, uncorrectable > 0, corrected, uncorrectable)


# Tables

class Tables:
    def __init__(self, hot_tables=HOT_TABLES):
        self.hot = [[[None] * HOT_ROWS for _ in range(hot_tables)] for _ in range(2)]
        self.cold = [[None] * BANK_ROWS for _ in range(COLD_BANKS)]

    def write(self, target, index, codewords):
        if target == COLD_TARGET:
            self.cold[index >> 8][index & 0xFF] = codewords
            return
        for copy in self.hot:
            copy[target][index & 0xFF] = codewords

    def read(self, pipe, target, index):
        if target == COLD_TARGET:
            return self.cold[index >> 8][index & 0xFF]

        row = index & 0xFF
        own = self.hot[pipe][target][row]
        other = self.hot[1 - pipe][target][row]
        if own != other:
            raise AssertionError(f"hot table {target} row {row}: copies disagree")
        return own


# Cycle model

@dataclass
class PipeInput:
    hot: dict[int, int] = field(default_factory=dict)
    cold: int | None = None
    commit_ready: bool = False


@dataclass
class CycleOutput:
    lookup_ready: bool = False
    cold_phase: int = 0
    commit_valid: bool = False
    commit_slots: int = 0
    commit_done: bool = False
    hot: list = field(default_factory=lambda: [{}, {}])
    cold: list = field(default_factory=lambda: [None, None])


class Tsu:
    """Cycle 0 is the first cycle with lookup_ready high after a clk-domain reset.

    Register accesses act between two calls of step(), with no crossing delay.
    """

    def __init__(self, hot_tables=HOT_TABLES):
        assert 2 <= hot_tables <= 4
        self.hot_tables = hot_tables
        self.control_mask = CONTROL_ECC | all_live(hot_tables)
        self.tables = Tables(hot_tables)
        self.in_reset = False
        self.reset_seen = False
        self.commit_cut = False
        self._clear_clk_domain()

    def _clear_clk_domain(self):
        self.cycle = 0
        self.control = 0
        self.control_active = 0
        self.stage_entry = 0
        self.stage_data = [0, 0, 0, 0]
        self.stage_inject = 0
        self.staged = []
        self.counters = [
            {"corrected": 0, "uncorrectable": 0, "window_drops": 0, "phase_drops": 0}
            for _ in range(2)
        ]
        self.commit_running = False
        self.commit_valid = False
        self.commit_slots = 0
        self.snapshot = 0
        self.batch = []
        self.window_start = None
        self.done_cycle = None
        self.armed = [False, False]
        self.in_flight = {}

    # Resets

    def assert_reset(self):
        if self.commit_running:
            self.commit_cut = True
        self.reset_seen = True
        self.in_reset = True
        self._clear_clk_domain()

    def release_reset(self):
        self.in_reset = False
        self.cycle = 0

    def hclk_reset(self):
        self.reset_seen = False
        self.commit_cut = False

    # Registers

    def write(self, offset, value):
        """Returns True for an OKAY response and False for ERROR."""
        value &= 0xFFFFFFFF
        if offset == STATUS:
            if value & 2:
                self.reset_seen = False
            if value & 4:
                self.commit_cut = False
            return True
        if offset == CONFIG:
            return True
        if offset not in CLK_REGISTERS or self.in_reset:
            return False

        if offset == CONTROL:
            if self.commit_running:
                return False
            self.control = value & self.control_mask
        elif offset == STAGE_ENTRY:
            self.stage_entry = value & 0x703FF
        elif offset in STAGE_DATA:
            word = STAGE_DATA.index(offset)
            self.stage_data[word] = value & (0x3FFFF if word == 3 else 0xFFFFFFFF)
        elif offset == STAGE_INJECT:
            self.stage_inject = value & 0x7F7F7F7F
        elif offset == STAGE_PUSH:
            return self._push()
        elif offset == COMMIT:
            return self._start_commit()
        elif offset in COUNTERS:
            pipe, name = COUNTERS[offset]
            self.counters[pipe][name] = 0
        return True

    def read(self, offset):
        """Returns the value, or None for an ERROR response."""
        if offset == STATUS:
            return (self.in_reset | self.reset_seen << 1 | self.commit_cut << 2
                    | self.commit_running << 3)
        if offset == CONFIG:
            return self.hot_tables
        if offset not in CLK_REGISTERS or self.in_reset:
            return None

        if offset == CONTROL:
            return self.control
        if offset == CONTROL_ACTIVE:
            return self.control_active
        if offset == STAGE_ENTRY:
            return self.stage_entry
        if offset in STAGE_DATA:
            return self.stage_data[STAGE_DATA.index(offset)]
        if offset == STAGE_INJECT:
            return self.stage_inject
        if offset == COMMIT:
            return int(self.commit_running)
        if offset == STAGE_COUNT:
            return len(self.staged)
        if offset in COUNTERS:
            pipe, name = COUNTERS[offset]
            return self.counters[pipe][name]
        return 0

    def push_entry(self, target, index, data, inject=0):
        words = [data >> (32 * word) & 0xFFFFFFFF for word in range(4)]
        accepted = self.write(STAGE_ENTRY, target << 16 | index)
        for offset, word in zip(STAGE_DATA, words):
            accepted &= self.write(offset, word)
        accepted &= self.write(STAGE_INJECT, inject)
        return accepted and self.write(STAGE_PUSH, 0)

    def _push(self):
        target = self.stage_entry >> 16 & 7
        index = self.stage_entry & 0x3FF
        legal = target < self.hot_tables or target == COLD_TARGET
        if len(self.staged) >= STAGE_DEPTH or self.commit_running or not legal:
            return False
        if target != COLD_TARGET:
            index &= 0xFF

        data = 0
        for word, value in enumerate(self.stage_data):
            data |= value << (32 * word)
        low, high = encode_entry(data)
        mask_low, mask_high = inject_masks(self.stage_inject)
        self.staged.append((target, index, (low ^ mask_low, high ^ mask_high)))
        self.stage_inject = 0
        return True

    def _start_commit(self):
        if self.commit_running:
            return False
        self.commit_running = True
        self.commit_valid = True
        self.commit_slots = max(1, len(self.staged))
        self.snapshot = self.control
        self.batch = list(self.staged)
        return True

    # Clock

    def _count(self, pipe, name, amount, limit):
        self.counters[pipe][name] = min(limit, self.counters[pipe][name] + amount)

    def _lookup(self, pipe, target, index):
        if not self.control_active & live_bit(target):
            return LookupResult(0)
        ecc_enable = bool(self.control_active & CONTROL_ECC)
        return read_entry(self.tables.read(pipe, target, index), ecc_enable)

    def in_window(self, cycle):
        if self.window_start is None:
            return False
        return self.window_start <= cycle < self.window_start + self.commit_slots

    def step(self, inputs=None):
        """Presents one cycle's inputs and returns that cycle's outputs."""
        inputs = inputs or [PipeInput(), PipeInput()]
        out = CycleOutput()
        if self.in_reset:
            return out

        cycle = self.cycle
        out.lookup_ready = True
        out.cold_phase = cycle & 1
        out.commit_valid = self.commit_valid
        out.commit_slots = self.commit_slots if self.commit_valid else 0
        out.commit_done = cycle == self.done_cycle

        # Results at the east pins
        for pipe, target, result in self.in_flight.pop(cycle, []):
            if target == COLD_TARGET:
                out.cold[pipe] = result
            else:
                out.hot[pipe][target] = result
            self._count(pipe, "corrected", result.corrected, COUNT_LIMIT)
            self._count(pipe, "uncorrectable", result.uncorrectable, COUNT_LIMIT)

        # Handshake
        readies = [request.commit_ready for request in inputs]
        if self.commit_valid and all(readies) and all(self.armed):
            self.window_start = cycle
            self.done_cycle = cycle + max(1, self.commit_slots - 1)
            self.commit_valid = False
            self.armed = [False, False]
            self.control_active = self.snapshot

        # Arming
        for pipe, ready in enumerate(readies):
            if not ready:
                self.armed[pipe] = True

        # Window write
        window = self.in_window(cycle)
        if window:
            slot = cycle - self.window_start
            if slot < len(self.batch):
                self.tables.write(*self.batch[slot])

        # Lookups
        for pipe, request in enumerate(inputs):
            lookups = sorted(request.hot.items())
            for table, _ in lookups:
                assert 0 <= table < self.hot_tables
            if request.cold is not None:
                if window or out.cold_phase == pipe:
                    lookups.append((COLD_TARGET, request.cold))
                else:
                    self._count(pipe, "phase_drops", 1, DROP_LIMIT)

            if window:
                self._count(pipe, "window_drops", len(lookups), DROP_LIMIT)
                continue
            for target, index in lookups:
                result = self._lookup(pipe, target, index)
                self.in_flight.setdefault(cycle + LATENCY, []).append((pipe, target, result))

        # Commit end
        if cycle == self.done_cycle:
            self.staged = []
            self.batch = []
            self.commit_running = False
            self.window_start = None
            self.done_cycle = None

        self.cycle += 1
        return out


# Drivers shared with the vector generator

def run_commit(tsu, control):
    """Writes CONTROL and COMMIT, then both pipes raise ready together.

    Returns the handshake cycle G and the commit_done cycle.
    """
    assert tsu.write(CONTROL, control)
    assert tsu.write(COMMIT, 1)

    # Ready low for one cycle so that it is armed
    tsu.step()

    handshake = None
    while True:
        cycle = tsu.cycle
        out = tsu.step([PipeInput(commit_ready=True), PipeInput(commit_ready=True)])
        if handshake is None and out.commit_valid and tsu.window_start == cycle:
            handshake = cycle
        if out.commit_done:
            return handshake, cycle


def single_lookup(tsu, pipe, target, index):
    """Presents one lookup on one pipe (in its cold phase if needed) and returns its result."""
    if target == COLD_TARGET and tsu.cycle & 1 != pipe:
        tsu.step()

    request = PipeInput()
    if target == COLD_TARGET:
        request.cold = index
    else:
        request.hot = {target: index}
    inputs = [PipeInput(), PipeInput()]
    inputs[pipe] = request
    tsu.step(inputs)

    for _ in range(LATENCY - 1):
        tsu.step()
    out = tsu.step()
    return out.cold[pipe] if target == COLD_TARGET else out.hot[pipe].get(target)


def expected_results(pipe, cycles, window_slots=(), hot_tables=HOT_TABLES):
    """Results a pipe can get in cycles 0 to cycles-1 when it uses every slot open to it."""
    window = set(window_slots)
    return sum(hot_tables + (cycle & 1 == pipe) for cycle in range(cycles) if cycle not in window)


# Self-test

class SelfTest:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures.append(message)


def test_code(test):
    test.expect(len(DATA_POSITIONS) == 57, "57 data positions")
    test.expect(encode(0) == 0, "zero data encodes to a zero codeword")
    test.expect(encode(1) == 0xF, "data bit 0 sits at position 3 with check bits 1, 2 and parity")
    test.expect(encode(HALF_MASK).bit_count() % 2 == 0, "codeword parity is even")

    rng = random.Random(57)
    patterns = [0, HALF_MASK, 0x0AAAAAAAAAAAAAA, rng.getrandbits(HALF_BITS)]
    for data in patterns:
        codeword = encode(data)
        test.expect(syndrome(codeword) == 0, f"{data:#x}: clean syndrome")
        test.expect(decode(codeword) == (data, False, False), f"{data:#x}: clean decode")

        for position in range(64):
            flipped = codeword ^ (1 << position)
            test.expect(decode(flipped) == (data, True, False),
                        f"{data:#x}: single flip at {position} corrected")
            test.expect(decode(flipped, False) == (extract(flipped), False, False),
                        f"{data:#x}: single flip at {position} with ECC off")

    for data in patterns[:2]:
        codeword = encode(data)
        for first in range(64):
            for second in range(first + 1, 64):
                flipped = codeword ^ (1 << first) ^ (1 << second)
                test.expect(decode(flipped) == (extract(flipped), False, True),
                            f"{data:#x}: double flip at {first}, {second} flagged")


def test_injection(test):
    test.expect(inject_masks(0) == (0, 0), "no injection")
    test.expect(inject_masks(0x45) == (1 << 5, 0), "low half, first slot")
    test.expect(inject_masks(0x4500) == (1 << 5, 0), "low half, second slot")
    test.expect(inject_masks(0x05) == (0, 0), "disabled slot ignored")
    test.expect(inject_masks(0x7F3F0000) == (0, 1 << 63), "high half, second slot")
    test.expect(inject_masks(inject_value((0, 9), (63,))) == (1 | 1 << 9, 1 << 63), "builder")

    tsu = Tsu()
    data = 0x1234567 | 0x89ABCDEF << HALF_BITS
    tsu.push_entry(0, 3, data, inject_value((9,), (0, 40)))
    _, _, codewords = tsu.staged[0]
    low, high = encode_entry(data)
    test.expect(codewords == (low ^ 1 << 9, high ^ (1 | 1 << 40)), "injected codeword")
    test.expect(tsu.read(STAGE_INJECT) == 0, "push clears STAGE_INJECT")


def test_commit(test):
    tsu = Tsu()
    first = 0x155555555555555 | 0x0F0F0F0F0F0F0F << HALF_BITS
    second = 0x3_0000_0000_0005 | 0x1_FFFF << HALF_BITS
    test.expect(tsu.push_entry(1, 7, first), "push hot")
    test.expect(tsu.push_entry(COLD_TARGET, 0x305, second, inject_value((9,))), "push cold")
    test.expect(tsu.write(CONTROL, CONTROL_ECC | all_live()), "control write")
    test.expect(tsu.write(COMMIT, 1), "commit write")
    test.expect(not tsu.write(CONTROL, 0), "control write refused in a commit")
    test.expect(not tsu.push_entry(0, 0, 0), "push refused in a commit")
    test.expect(not tsu.write(COMMIT, 1), "second commit refused")

    # Cycle 0 arms both readies, cycle 1 looks up under the old control
    out = tsu.step()
    test.expect(out.commit_valid and out.commit_slots == 2, "commit_valid with N = 2")
    tsu.step([PipeInput(hot={1: 7}), PipeInput()])

    # Handshake in cycle 2, window is cycles 2 and 3
    ready = PipeInput(hot={1: 7}, commit_ready=True)
    out = tsu.step([ready, PipeInput(commit_ready=True)])
    test.expect(out.commit_valid and not out.commit_done, "cycle G: valid, not done")
    test.expect(tsu.window_start == 2, "handshake in cycle 2")
    test.expect(tsu.read(CONTROL_ACTIVE) == CONTROL_ECC | all_live(), "snapshot in force at G")

    out = tsu.step([ready, PipeInput(cold=0x305, commit_ready=True)])
    test.expect(not out.commit_valid and out.commit_done, "cycle G+1: done for N = 2")
    test.expect(tsu.read(STAGE_COUNT) == 0, "staging empty after commit_done")
    test.expect(tsu.read(COMMIT) == 0, "commit ended")
    test.expect(tsu.read(0x050) == 2 and tsu.read(0x054) == 1, "window drops counted")

    # New contents after the window
    tsu.step([PipeInput(hot={1: 7}), PipeInput()])
    tsu.step([PipeInput(), PipeInput(cold=0x305)])
    results = {}
    while tsu.cycle <= 12:
        cycle = tsu.cycle
        out = tsu.step()
        results[cycle] = out
    test.expect(results[8].hot[0].get(1) == LookupResult(0), "old control: table not live")
    test.expect(all(not results[c].hot[0] for c in (9, 10)), "window lookups give no result")
    test.expect(results[11].hot[0].get(1) == LookupResult(first), "hot entry after the window")
    test.expect(results[12].cold[1] == LookupResult(second, False, 1, 0), "cold entry corrected")
    test.expect(tsu.read(0x068) == 1 and tsu.read(0x060) == 0, "corrected count on pipe 1")
    test.expect(tsu.tables.cold[3][5] is not None, "index 0x305 in bank 3")

    # A ready left high from the last handshake is not armed
    tsu = Tsu()
    tsu.push_entry(1, 7, first)
    run_commit(tsu, CONTROL_ECC | all_live())
    tsu.write(CONTROL, all_live())
    tsu.write(COMMIT, 1)
    hold = [PipeInput(commit_ready=True), PipeInput(commit_ready=True)]
    for _ in range(3):
        tsu.step(hold)
    test.expect(tsu.window_start is None, "held ready does not open a window")
    tsu.step([PipeInput(), PipeInput(commit_ready=True)])
    test.expect(tsu.window_start is None, "pipe 1 still not armed")
    tsu.step([PipeInput(commit_ready=True), PipeInput()])
    start = tsu.cycle
    out = tsu.step(hold)
    test.expect(tsu.window_start == start and not out.commit_done, "handshake once both armed")

    # N = 1: done in G+1, which is no window slot
    out = tsu.step([PipeInput(hot={1: 7}), PipeInput()])
    test.expect(out.commit_done, "done in G+1 for N = 1")
    for _ in range(LATENCY - 1):
        tsu.step()
    out = tsu.step()
    test.expect(out.hot[0].get(1) == LookupResult(first), "G+1 lookup served with ECC off")
    test.expect(tsu.read(0x050) == 0, "G+1 lookup not counted as a drop")


def test_batch_rules(test):
    tsu = Tsu()
    for index in range(STAGE_DEPTH):
        tsu.push_entry(index % 4, index, index)
    test.expect(tsu.read(STAGE_COUNT) == 128, "128 staged")
    test.expect(not tsu.push_entry(0, 0, 0), "push refused when full")
    test.expect(not tsu.push_entry(0, 0, 0) and tsu.read(STAGE_COUNT) == 128, "refusal changes nothing")

    tsu = Tsu()
    test.expect(not tsu.push_entry(5, 0, 0), "target 5 refused")
    test.expect(not Tsu(hot_tables=2).push_entry(2, 0, 0), "target 2 refused with two hot tables")
    test.expect(tsu.write(0x100, 0) is False and tsu.read(0x100) is None, "unmapped address")

    # Same target and index twice: the later push stays
    tsu.push_entry(2, 0x1AB, 111)
    tsu.push_entry(2, 0x0AB, 222)
    run_commit(tsu, CONTROL_ECC | all_live())
    test.expect(single_lookup(tsu, 1, 2, 0xAB) == LookupResult(222), "later entry wins")

    # Not live: zero data, no error, no count
    tsu.push_entry(COLD_TARGET, 0x0FF, 333, inject_value((4, 5)))
    run_commit(tsu, CONTROL_ECC | live_bit(0))
    test.expect(single_lookup(tsu, 0, COLD_TARGET, 0x0FF) == LookupResult(0), "cold not live")
    test.expect(tsu.read(0x064) == 0, "no count from a table that is not live")
    run_commit(tsu, CONTROL_ECC | all_live())
    result = single_lookup(tsu, 0, COLD_TARGET, 0x0FF)
    test.expect(result.error and result.uncorrectable == 1, "double flip flagged once live")
    test.expect(tsu.read(0x064) == 1, "uncorrectable count")
    test.expect(tsu.write(0x064, 0) and tsu.read(0x064) == 0, "clear on write")

    # Saturation
    tsu.counters[0]["uncorrectable"] = COUNT_LIMIT
    single_lookup(tsu, 0, COLD_TARGET, 0x0FF)
    test.expect(tsu.read(0x064) == COUNT_LIMIT, "error counter saturates")
    tsu.counters[0]["phase_drops"] = DROP_LIMIT
    if tsu.cycle & 1 == 0:
        tsu.step()
    tsu.step([PipeInput(cold=1), PipeInput()])
    test.expect(tsu.read(0x058) == DROP_LIMIT, "drop counter saturates")

    # Wrong phase in a window counts as a window drop only
    tsu = Tsu()
    tsu.write(COMMIT, 1)
    tsu.step()
    tsu.step([PipeInput(commit_ready=True), PipeInput(commit_ready=True, cold=2)])
    test.expect(tsu.read(0x054) == 1 and tsu.read(0x05C) == 0, "window drop only")


def test_reset(test):
    tsu = Tsu()
    for index in range(10):
        tsu.push_entry(0, index, index + 1)
    tsu.write(CONTROL, CONTROL_ECC | all_live())
    tsu.write(COMMIT, 1)
    tsu.step()
    tsu.step([PipeInput(commit_ready=True), PipeInput(commit_ready=True)])
    for _ in range(3):
        tsu.step()
    tsu.step([PipeInput(hot={0: 1}), PipeInput()])
    tsu.assert_reset()

    written = [tsu.tables.read(0, 0, index) is not None for index in range(10)]
    test.expect(written == [True] * 5 + [False] * 5, "cut in slot G+5 leaves entries 0 to 4")
    test.expect(tsu.read(STATUS) == 0b0111, "in reset, reset seen, commit cut")
    test.expect(tsu.read(STAGE_COUNT) is None, "clk register refused in reset")
    test.expect(not tsu.step().lookup_ready, "lookup_ready low in reset")

    tsu.release_reset()
    test.expect(tsu.read(STAGE_COUNT) == 0 and tsu.read(CONTROL_ACTIVE) == 0, "state cleared")
    test.expect(tsu.write(STATUS, 6) and tsu.read(STATUS) == 0, "STATUS bits cleared by W1C")

    # Ready held through the reset must be seen low again
    tsu.write(COMMIT, 1)
    hold = [PipeInput(commit_ready=True), PipeInput(commit_ready=True)]
    out = tsu.step(hold)
    test.expect(out.lookup_ready and out.cold_phase == 0, "first cycle after reset")
    test.expect(tsu.window_start is None, "ready high since reset is not armed")


def test_throughput(test):
    for window in (range(0), range(300, 308)):
        tsu = Tsu()
        for index in range(len(window)):
            tsu.push_entry(COLD_TARGET if index % 2 else 3, index, index)
        tsu.write(CONTROL, CONTROL_ECC | all_live())
        if window:
            tsu.write(COMMIT, 1)

        results = [0, 0]
        drops = 0
        cycles = 1000
        while tsu.cycle < cycles + LATENCY:
            cycle = tsu.cycle
            inputs = []
            for pipe in range(2):
                request = PipeInput()
                if cycle in window:
                    request.commit_ready = True
                elif cycle < cycles:
                    request.hot = {table: cycle & 0xFF for table in range(HOT_TABLES)}
                    if cycle & 1 == pipe:
                        request.cold = cycle & 0x3FF
                inputs.append(request)

            out = tsu.step(inputs)
            for pipe in range(2):
                results[pipe] += len(out.hot[pipe]) + (out.cold[pipe] is not None)
            drops += tsu.read(0x050) + tsu.read(0x054)

        for pipe in range(2):
            expected = expected_results(pipe, cycles, window)
            test.expect(results[pipe] == expected,
                        f"pipe {pipe}, {len(window)} window slots: {results[pipe]} results, "
                        f"expected {expected}")
        test.expect(drops == 0, "no drops under a well-behaved scheduler")
    test.expect(expected_results(0, 1000) == 4500, "4,500 results per pipe per 1,000 cycles")


def selftest():
    test = SelfTest()
    for case in (test_code, test_injection, test_commit, test_batch_rules, test_reset,
                 test_throughput):
        try:
            case(test)
        except Exception:
            test.checks += 1
            test.failures.append(f"{case.__name__} raised:\n{traceback.format_exc()}")

    for message in test.failures[:20]:
        print(f"FAIL {message}")
    if len(test.failures) > 20:
        print(f"... and {len(test.failures) - 20} more")
    status = "FAIL" if test.failures else "PASS"
    print(f"selftest {status}: {test.checks} checks, {len(test.failures)} failed")
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the model against known facts")
    args = parser.parse_args()
    if not args.selftest:
        parser.print_help()
        return 2
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
