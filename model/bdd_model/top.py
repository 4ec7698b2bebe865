from collections import deque

from .formats import RESULT_HIT, RESULT_LATE, RESULT_MISS, mac_grant_to_tile, mac_report_word
from .tile import DELIMITER_BITS, QUEUE_DEPTH, TileModel, TileOut

PORTS = 8
RING_ENTRIES = 256
MARKER_DELAY = 2

ID_VALUE = 0x42444401
CONTROL_RESET = 0xFF

STAT_HITS = 0
STAT_MISSES = 1
STAT_LATE = 2
STAT_DROPS = 3
STAT_SLIPS = 4
STAT_GRANTS = 5
STAT_COUNTERS = 6

_RESULT_COUNTER = {RESULT_MISS: STAT_MISSES, RESULT_HIT: STAT_HITS, RESULT_LATE: STAT_LATE}


class TopModel:
    def __init__(self, delimiter_bits: int = DELIMITER_BITS):
        self.delimiter_bits = delimiter_bits
        self.reset()

    def reset(self) -> None:
        self.cycle = 0
        self.tiles = [TileModel(self.delimiter_bits) for _ in range(PORTS)]
        self.control = CONTROL_RESET
        self.rings: list[deque[int]] = [deque() for _ in range(PORTS)]
        self.stats = [[0] * STAT_COUNTERS for _ in range(PORTS)]
        self.report_log: list[list[int]] = [[] for _ in range(PORTS)]
        self.marker_line: deque[tuple[bool, int]] = deque([(False, 0)] * MARKER_DELAY)

    def step(self, eq: list[tuple[bool, int]], mac_frame_start: bool, mac_frame_number: int) -> list[TileOut]:
        frame_start, frame_number = self.marker_line.popleft()
        self.marker_line.append((bool(mac_frame_start), mac_frame_number & 3))

        outputs = []
        for port, tile in enumerate(self.tiles):
            valid, sym = eq[port]
            out = tile.step(valid, sym, frame_start, frame_number)
            if out.hit_valid:
                self.report_log[port].append(out.hit_data)
                self._count(port, _RESULT_COUNTER[out.hit_data & 3])
            if out.frame_error:
                self._count(port, STAT_SLIPS)
            outputs.append(out)
            self._deliver(port)

        self.cycle += 1
        return outputs

    # grant stream

    def grant(self, data64: int) -> bool:
        port, descriptor = mac_grant_to_tile(data64)
        if not (self.control >> port) & 1:
            return True
        ring = self.rings[port]
        if len(ring) >= RING_ENTRIES:
            return False
        ring.append(descriptor)
        self._count(port, STAT_GRANTS)
        self._deliver(port)
        return True

    def _deliver(self, port: int) -> None:
        ring = self.rings[port]
        tile = self.tiles[port]
        while ring and tile.queued < QUEUE_DEPTH:
            tile.push_grant(ring.popleft())

    def ring_full(self, port: int) -> bool:
        return len(self.rings[port]) >= RING_ENTRIES

    # reports

    def reports(self, port: int) -> list[int]:
        return list(self.report_log[port])

    @staticmethod
    def mac_report_word(port: int, hit_data: int) -> int:
        return mac_report_word(port, hit_data)

    def _count(self, port: int, counter: int) -> None:
        self.stats[port][counter] = (self.stats[port][counter] + 1) & 0xFFFFFFFF

    # registers

    def _status(self) -> int:
        empty = 0
        full = 0
        for port, ring in enumerate(self.rings):
            if not ring:
                empty |= 1 << port
            if len(ring) >= RING_ENTRIES:
                full |= 1 << port
        return empty | (full << 8)

    @staticmethod
    def _decode(addr: int) -> tuple:
        addr &= 0xFFC
        if addr == 0x000:
            return ("id",)
        if addr == 0x004:
            return ("control",)
        if addr == 0x008:
            return ("status",)
        if 0x100 <= addr < 0x180 and (addr >> 2) & 7 < 5:
            return ("profile", None, (addr >> 5) & 3, (addr >> 2) & 7)
        if 0x200 <= addr < 0x600 and (addr >> 2) & 7 < 5:
            return ("profile", (addr - 0x200) >> 7, (addr >> 5) & 3, (addr >> 2) & 7)
        if 0x800 <= addr < 0x900 and (addr >> 2) & 7 < STAT_COUNTERS:
            return ("stats", (addr >> 5) & 7, (addr >> 2) & 7)
        return ("none",)

    def apb_write(self, addr: int, data: int) -> bool:
        target = self._decode(addr)
        data &= 0xFFFFFFFF
        if target[0] == "control":
            self.control = data & 0xFF
            return False
        if target[0] == "profile":
            _, port, profile, register = target
            ports = range(PORTS) if port is None else [port]
            for n in ports:
                self.tiles[n].cfg_write((profile << 3) | register, data)
            return False
        if target[0] == "stats":
            _, port, counter = target
            self.stats[port][counter] = 0
            return False
        return True

    def apb_read(self, addr: int) -> tuple[int, bool]:
        target = self._decode(addr)
        if target[0] == "id":
            return ID_VALUE, False
        if target[0] == "control":
            return self.control, False
        if target[0] == "status":
            return self._status(), False
        if target[0] == "stats":
            _, port, counter = target
            return self.stats[port][counter], False
        return 0, True
