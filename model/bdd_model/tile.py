from collections import deque
from dataclasses import dataclass

import numpy as np

from .formats import (FRAME_WORDS, RESULT_HIT, RESULT_LATE, RESULT_MISS, WORD_LANES, decode_grant,
                      encode_hit)

DELIMITER_BITS = 24
MARKER_LEAD = 62
CONFIG_DELAY = 4
QUEUE_DEPTH = 4
LATENCY = 11
GAP_LIMIT = 4
REPORT_DELAY = 1
FRAME_ERROR_DELAY = 1
HISTORY = 16

# lane values of each byte of eq_sym, low nibble first
_BYTE_VALUES = np.array([[(-(b & 7) if b & 8 else b & 7), (-((b >> 4) & 7) if b & 0x80 else (b >> 4) & 7)]
                         for b in range(256)], dtype=np.int64)
_BYTE_SIGNS = np.array([[(-1 if b & 8 else 1), (-1 if b & 0x80 else 1)] for b in range(256)], dtype=np.int64)


@dataclass(slots=True)
class TileOut:
    fec_valid: bool = False
    fec_start: bool = False
    fec_sym: int = 0
    hit_valid: bool = False
    hit_data: int = 0
    frame_error: bool = False


@dataclass(frozen=True, slots=True)
class Profile:
    pattern: int
    scale: int
    est_log2: int
    err_limit: int
    tol: int
    preamble: int
    guard: int


def parse_profile(registers: list[int], delimiter_bits: int) -> Profile:
    pattern = (registers[0] | (registers[1] << 32)) & ((1 << delimiter_bits) - 1)
    return Profile(
        pattern=pattern,
        scale=registers[2] & 0x1FF,
        est_log2=min((registers[2] >> 16) & 7, 4),
        err_limit=registers[3] & 0x3F,
        tol=(registers[3] >> 8) & 0xF,
        preamble=registers[4] & 0xFF,
        guard=(registers[4] >> 16) & 0xFF,
    )


def time_distance(later: tuple[int, int], earlier: tuple[int, int]) -> int:
    # frame numbers are modulo 4, so two frames apart counts as behind
    frames = (later[0] - earlier[0]) % 4
    if frames >= 2:
        frames -= 4
    return frames * FRAME_WORDS + later[1] - earlier[1]


def next_word_time(time: tuple[int, int]) -> tuple[int, int]:
    frame, word = time
    if word == FRAME_WORDS - 1:
        return ((frame + 1) % 4, 0)
    return (frame, word + 1)


@dataclass(slots=True)
class Descriptor:
    start: int
    length: int
    profile: int
    frame: int

    def open_time(self, preamble: int) -> tuple[int, int]:
        if self.start < preamble:
            return ((self.frame - 1) % 4, self.start - preamble + FRAME_WORDS)
        return (self.frame, self.start - preamble)


class Window:
    def __init__(self, descriptor: Descriptor, profile: Profile, delimiter_bits: int):
        self.descriptor = descriptor
        self.profile = profile
        self.delimiter_bits = delimiter_bits
        self.last_index = profile.preamble + profile.guard
        self.estimate_words = 1 << profile.est_log2
        self.index = 0
        self.magnitude_sum = 0
        self.threshold = 0
        self.accept = None
        self.strongest = None

        size = WORD_LANES * (self.last_index + 1)
        self.values = np.zeros(size, dtype=np.int64)
        self.signs = np.zeros(size, dtype=np.int64)
        self.pattern_signs = np.array([1 if (profile.pattern >> i) & 1 else -1 for i in range(delimiter_bits)],
                                      dtype=np.int64)

    def take_word(self, time: tuple[int, int], raw: np.ndarray) -> bool:
        i = self.index
        self.index += 1
        profile = self.profile
        L = self.delimiter_bits
        base = WORD_LANES * i
        values = _BYTE_VALUES.take(raw, axis=0).reshape(WORD_LANES)
        self.values[base:base + WORD_LANES] = values
        self.signs[base:base + WORD_LANES] = _BYTE_SIGNS.take(raw, axis=0).reshape(WORD_LANES)

        # noise estimate
        if i < self.estimate_words:
            self.magnitude_sum += int(np.abs(values).sum())
            if i == self.estimate_words - 1:
                self.threshold = ((self.magnitude_sum >> profile.est_log2) * profile.scale) >> 8

        if i < 2:
            return False

        # strongest phase
        first = base - L + 1
        peaks = np.correlate(self.values[first:base + WORD_LANES], self.pattern_signs, "valid")
        phase = int(peaks.argmax())
        peak = int(peaks[phase])
        agreement = int(self.signs[first + phase:first + phase + L] @ self.pattern_signs)
        errors = (L - agreement) // 2

        # two of three checks
        soft = i >= self.estimate_words and peak > self.threshold
        hard = errors <= profile.err_limit
        position = abs(i - profile.preamble) <= profile.tol
        record = (peak, time, phase, errors, soft, hard, position)
        if self.strongest is None or peak > self.strongest[0]:
            self.strongest = record
        if soft + hard + position < 2:
            return False
        if self.accept is not None and peak <= self.accept[0]:
            return False
        self.accept = record
        return True

    @property
    def accepted_phase(self) -> int:
        return self.accept[2]

    @property
    def closing(self) -> bool:
        return self.index > self.last_index

    def report(self) -> int:
        if self.accept is not None:
            result, record = RESULT_HIT, self.accept
        elif self.strongest is not None:
            result, record = RESULT_MISS, self.strongest
        else:
            return encode_hit(RESULT_MISS)
        peak, time, phase, errors, soft, hard, position = record
        return encode_hit(result, time[0], time[1], phase, peak, errors, soft, hard, position)


class TileModel:
    def __init__(self, delimiter_bits: int = DELIMITER_BITS):
        if not 24 <= delimiter_bits <= 40:
            raise ValueError("DELIMITER_BITS must be 24 to 40")
        self.delimiter_bits = delimiter_bits
        self.cycle = 0

        # word time
        self.next_time: tuple[int, int] | None = None
        self.origin_pending = False
        self.marker: tuple[int, int] | None = None
        self.frame_errors: deque[int] = deque()

        # descriptors and windows
        self.queue: deque[Descriptor] = deque()
        self.active: Descriptor | None = None
        self.window: Window | None = None
        self.lost_grants = 0

        # profile registers
        self.registers = [[0] * 5 for _ in range(4)]
        self.pending_writes: deque[tuple[int, int, int]] = deque()

        # reports in queue order
        self.reports: deque[tuple[int, int]] = deque()

        # forwarding, with the last cycles at the pins as (cycle, valid, sym, lane offset, start)
        self.burst_offset = 0
        self.burst_left = 0
        self.history: list[tuple[int, bool, int, int, bool]] = [(-HISTORY, False, 0, 0, False)] * HISTORY

    @property
    def queued(self) -> int:
        return len(self.queue)

    def push_grant(self, grant: int) -> bool:
        if len(self.queue) >= QUEUE_DEPTH:
            self.lost_grants += 1
            return False
        fields = decode_grant(grant)
        self.queue.append(Descriptor(fields["start"], fields["length"], fields["profile"], fields["frame"]))
        return True

    def cfg_write(self, address: int, data: int) -> None:
        self.pending_writes.append((self.cycle + CONFIG_DELAY, address & 0x1F, data & 0xFFFFFFFF))

    def profile(self, number: int) -> Profile:
        return parse_profile(self.registers[number], self.delimiter_bits)

    def step(self, eq_valid: bool, eq_sym: int, frame_start: bool = False, frame_number: int = 0,
             grant: int | None = None, cfg: tuple[int, int] | None = None) -> TileOut:
        cycle = self.cycle

        # profile writes due this cycle
        while self.pending_writes and self.pending_writes[0][0] <= cycle:
            _, address, data = self.pending_writes.popleft()
            register = address & 7
            if register < 5:
                self.registers[address >> 3][register] = data
        if cfg is not None:
            self.cfg_write(*cfg)

        if grant is not None:
            self.push_grant(grant)

        # frame marker
        if frame_start:
            self.marker = (cycle, frame_number & 3)
            if self.next_time is None or self.origin_pending:
                self.next_time = (frame_number & 3, 0)
                self.origin_pending = True

        offset, start = 0, False
        eq_sym &= (1 << 96) - 1
        if eq_valid:
            offset, start = self._take_word(cycle, eq_sym)
        self.history[cycle % HISTORY] = (cycle, bool(eq_valid), eq_sym if eq_valid else 0, offset, start)

        self._activate(cycle)

        out = TileOut()
        self._forward(cycle, out)
        if self.reports and self.reports[0][0] <= cycle:
            out.hit_valid = True
            out.hit_data = self.reports.popleft()[1]
        if self.frame_errors and self.frame_errors[0] <= cycle:
            self.frame_errors.popleft()
            out.frame_error = True

        self.cycle = cycle + 1
        return out

    def _take_word(self, cycle: int, eq_sym: int) -> tuple[int, bool]:
        time = None
        if self.marker is not None and cycle >= self.marker[0] + MARKER_LEAD:
            number = self.marker[1]
            self.marker = None
            if self.origin_pending:
                self.origin_pending = False
                time = (number, 0)
            else:
                frame, word = self.next_time
                if (word in (0, 1) and frame == number) or (word == FRAME_WORDS - 1 and frame == (number - 1) % 4):
                    time = (frame, word)
                else:
                    time = (number, 0)
                    self.frame_errors.append(cycle + FRAME_ERROR_DELAY)
        elif self.next_time is not None and not self.origin_pending:
            time = self.next_time
        if time is not None:
            self.next_time = next_word_time(time)

        # window open
        if self.window is None and self.active is not None and time is not None:
            distance = time_distance(self._open_time(self.active), time)
            if distance == 0:
                profile = parse_profile(self.registers[self.active.profile], self.delimiter_bits)
                self.window = Window(self.active, profile, self.delimiter_bits)
                self.active = None
            elif distance < 0:
                self._report_late(cycle, self.active)
                self.active = None

        # window word
        start = False
        window = self.window
        if window is not None:
            raw = np.frombuffer(eq_sym.to_bytes(12, "little"), dtype=np.uint8)
            if window.take_word(time, raw):
                self.burst_offset = window.accepted_phase + 1
                self.burst_left = window.descriptor.length
                start = True
            if window.closing:
                self.reports.append((cycle + REPORT_DELAY, window.report()))
                self.window = None

        # forwarded word
        if self.burst_left:
            self.burst_left -= 1
            return self.burst_offset, start
        return 0, False

    def _report_late(self, cycle: int, descriptor: Descriptor) -> None:
        self.reports.append((cycle + REPORT_DELAY, encode_hit(RESULT_LATE, descriptor.frame, descriptor.start)))

    def _open_time(self, descriptor: Descriptor) -> tuple[int, int]:
        return descriptor.open_time(self.registers[descriptor.profile][4] & 0xFF)

    def _activate(self, cycle: int) -> None:
        while self.window is None and self.active is None and self.queue and self.next_time is not None:
            descriptor = self.queue.popleft()
            current = self.next_time
            in_frame = descriptor.frame in (current[0], (current[0] + 1) % 4)
            if in_frame and time_distance(self._open_time(descriptor), current) >= 0:
                self.active = descriptor
            else:
                self._report_late(cycle, descriptor)

    def _forward(self, cycle: int, out: TileOut) -> None:
        anchor_cycle, _, anchor_sym, offset, start = self.history[(cycle - LATENCY) % HISTORY]
        if anchor_cycle != cycle - LATENCY or not offset:
            return
        realigned = anchor_sym >> (4 * offset)

        # successor lanes, zero after a run of more than 3 invalid cycles
        for later in range(anchor_cycle + 1, anchor_cycle + GAP_LIMIT + 1):
            _, valid, sym, _, _ = self.history[later % HISTORY]
            if valid:
                realigned |= (sym & ((1 << (4 * offset)) - 1)) << (4 * (WORD_LANES - offset))
                break

        out.fec_valid = True
        out.fec_start = start
        out.fec_sym = realigned
