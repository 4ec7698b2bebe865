#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.bdd_model import (DELIMITER_BITS, FRAME_WORDS, LATENCY, RESULT_HIT, RESULT_LATE, RESULT_MISS,  # noqa: E402
                             TopModel, decode_hit, encode_mac_grant, make_symbol, pack_word)

PORTS = 8
LANES = 24
PATTERN_MASK = (1 << DELIMITER_BITS) - 1
PERIOD_NS = 0.9412
PCLK_CYCLES = 10.0 / PERIOD_NS
RESET_NS = 50.0
GEAR_STEP = 6425
GEAR_MODULUS = 265625
MARKER_TO_WORD = 64
RESET_QUIET = 6
GRANT_LEAD = 64
CASE_MAGIC = 0x42444443
CASE_WORDS = 1 << 18
HEADER_WORDS = 64

# apb timing bounds in core cycles: a start waits for the next pclk edge, and an
# access ends within 12 pclk cycles plus one idle cycle of the master
APB_ALIGN = 12
APB_ACCESS = 140

# delimiter patterns with sidelobes of at most 4 against an alternating preamble and a cross-correlation
# of at most 8 between any two of them, preamble included
PATTERNS = [0x563C93, 0x3816F6, 0x7DA0CC, 0x4D6207, 0x56C0C3, 0x02933C]

# record codes, as read by tb/bdd_tb.sv
EQ_WORD, EQ_GEARBOX, EQ_EMPTY = 1, 2, 3
FEC_WORD, FEC_QUIET, FEC_IGNORE = 1, 2, 3
CTRL_MARKER = 1
CTRL_CORE_RESET = 2
CTRL_APB_RESET = 3
CTRL_REPORT_READY = 4
CTRL_GRANT_GAPS = 5
CTRL_GRANT_COUNT = 6
CTRL_END = 7
CTRL_ROUND_ROBIN = 8
CTRL_DROPS_ALLOWED = 9
CTRL_WINDOW_START = 10
CTRL_WINDOW_END = 11
CTRL_GRANT_STALL = 12
CTRL_REPORT_SYNC = 13
CTRL_DELIVERED_MARK = 14
CTRL_DELIVERED_MIN = 15
APB_WRITE, APB_READ, APB_READ_DROPS, APB_WRITE_CORE_RESET, APB_WRITE_APB_RESET = 1, 2, 3, 4, 5
APB_READ_CORE_RESET = 6
ERR_LOW, ERR_HIGH, ERR_ANY = 0, 1, 2
DATA_EXACT, DATA_EITHER, DATA_NONE = 0, 1, 2
START_CYCLE, START_APB_RISE, START_CORE_RISE, START_AFTER = 0, 1, 2, 3
REPORT_EPOCH = 1 << 120
REPORT_SYNC = 1 << 121
GRANT_RESET_EDGE = 1 << 120
OPTION_SYMBOLS = 1
OPTION_LATENCY = 2

# registers
ID_ADDR = 0x000
CONTROL_ADDR = 0x004
STATUS_ADDR = 0x008
HITS, MISSES, LATE, DROPS, SLIPS, GRANTS = range(6)


def profile_addr(profile, register, port=None):
    if port is None:
        return 0x100 + 0x20 * profile + 4 * register
    return 0x200 + 0x80 * port + 0x20 * profile + 4 * register


def stats_addr(port, counter):
    return 0x800 + 0x20 * port + 4 * counter


# profiles that can meet random symbols inside the tolerance keep error limits of 3 or less, because the
# strongest phase of a random word has at most 4 errors in about 2% of words at 24 bits
@dataclass(frozen=True)
class Profile:
    pattern: int
    scale: int = 300
    est_log2: int = 3
    err_limit: int = 2
    tol: int = 2
    preamble: int = 16
    guard: int = 8

    def registers(self):
        return [self.pattern & 0xFFFFFFFF, 0, self.scale | (self.est_log2 << 16),
                self.err_limit | (self.tol << 8), self.preamble | (self.guard << 16)]


BASE = Profile(PATTERNS[0])


def reset_cycles(cycle, delay_ns, length_ns):
    fall = (cycle + 0.5) * PERIOD_NS + delay_ns
    return int(fall // PERIOD_NS), int((fall + length_ns) // PERIOD_NS)


class Case:
    def __init__(self, name, seed, cycles, options=0):
        self.name = name
        self.rng = random.Random(seed)
        self.length = cycles
        self.options = options
        self.noise_seed = self.rng.getrandbits(32) | 1
        self.gear_phase = [self.rng.randrange(GEAR_MODULUS) for _ in range(PORTS)]
        self.gaps = [dict() for _ in range(PORTS)]
        self.symbols = [dict() for _ in range(PORTS)]
        self.flags = [set() for _ in range(PORTS)]
        self.controls = []
        self.grants = []
        self.accesses = []
        self.core_resets = []
        self.sweep_resets = []
        self.plans = [[] for _ in range(PORTS)]
        self.syncs = []
        self.apb_free = 0
        self.end = None
        self.flag_accepts = False
        self.label = ""
        self._tapes = None

    # valid patterns

    def same_gearbox(self):
        self.gear_phase = [self.gear_phase[0]] * PORTS
        self._tapes = None

    def add_gap(self, port, word, cycles):
        self.gaps[port][word] = self.gaps[port].get(word, 0) + cycles
        self._tapes = None

    def _build_tape(self, port):
        valid = bytearray(self.length)
        gear = [-1] * self.length
        word_cycles = []
        acc = self.gear_phase[port]
        gaps = self.gaps[port]
        inserted = False
        cycle = 0
        while cycle < self.length:
            nxt = acc + GEAR_STEP
            if nxt >= GEAR_MODULUS:
                nxt -= GEAR_MODULUS
            if nxt >= GEAR_STEP and not inserted and gaps.get(len(word_cycles)):
                stop = min(self.length, cycle + gaps[len(word_cycles)])
                cycle = stop
                inserted = True
                continue
            gear[cycle] = acc
            acc = nxt
            if nxt >= GEAR_STEP:
                valid[cycle] = 1
                word_cycles.append(cycle)
                inserted = False
            cycle += 1
        return valid, gear, word_cycles

    def tapes(self):
        if self._tapes is None:
            self._tapes = [self._build_tape(port) for port in range(PORTS)]
        return self._tapes

    def word_cycle(self, port, word):
        return self.tapes()[port][2][word]

    def first_word_at(self, port, cycle):
        word_cycles = self.tapes()[port][2]
        low, high = 0, len(word_cycles)
        while low < high:
            middle = (low + high) // 2
            if word_cycles[middle] < cycle:
                low = middle + 1
            else:
                high = middle
        return low

    def origin(self, marker_cycle):
        return [self.first_word_at(port, marker_cycle + MARKER_TO_WORD) for port in range(PORTS)]

    # symbols

    def put(self, port, first_symbol, symbols):
        words = self.symbols[port]
        for offset, symbol in enumerate(symbols):
            index = first_symbol + offset
            word, lane = divmod(index, LANES)
            lanes = words.setdefault(word, [0] * LANES)
            lanes[lane] = symbol

    def preamble_symbols(self, first_symbol, count):
        symbols = []
        for offset in range(count):
            word = offset // LANES
            if word < 2:
                magnitude = self.rng.randint(1, 2)
            elif word < 4:
                magnitude = self.rng.randint(2, 4)
            else:
                magnitude = self.rng.randint(3, 6)
            bit = (first_symbol + offset) % 2 == 0
            if self.rng.random() < 0.03:
                bit, magnitude = not bit, 1
            symbols.append(make_symbol(int(bit), magnitude))
        return symbols

    def delimiter_symbols(self, pattern, strength=(4, 7), flips=0, magnitudes=None):
        given = magnitudes is not None
        if not given:
            magnitudes = [self.rng.randint(*strength) for _ in range(DELIMITER_BITS)]
        bits = [(pattern >> i) & 1 for i in range(DELIMITER_BITS)]
        positions = self.rng.sample(range(DELIMITER_BITS), flips) if isinstance(flips, int) else flips
        for i in positions:
            bits[i] ^= 1
            if not given:
                magnitudes[i] = 1
        return [make_symbol(bit, magnitude) for bit, magnitude in zip(bits, magnitudes)]

    def spread(self, total, count, low=0, high=7):
        # random magnitudes in low..high that add up to total
        if not count * low <= total <= count * high:
            raise SystemExit(f"{self.name}: {total} cannot be split into {count} magnitudes")
        values = [low] * count
        for _ in range(total - count * low):
            index = self.rng.choice([i for i in range(count) if values[i] < high])
            values[index] += 1
        return values

    def exact_magnitudes(self, peak, flips, fixed=None, flipped=(1, 2)):
        # delimiter magnitudes for a given peak, with hard errors at the given positions
        fixed = fixed or {}
        magnitudes = [0] * DELIMITER_BITS
        for i in flips:
            magnitudes[i] = fixed.get(i, self.rng.randint(*flipped))
        rest = peak + sum(magnitudes[i] for i in flips)
        kept = []
        for i in range(DELIMITER_BITS):
            if i in flips:
                continue
            if i in fixed:
                magnitudes[i] = fixed[i]
                rest -= fixed[i]
            else:
                kept.append(i)
        for i, value in zip(kept, self.spread(rest, len(kept))):
            magnitudes[i] = value
        return magnitudes

    def magnitude_sum(self, port, first_word, words):
        return sum(symbol & 7 for word in range(first_word, first_word + words)
                   for symbol in self.symbols[port].get(word, [0] * LANES))

    def threshold(self, port, open_word, profile, scale=None):
        est_log2 = min(profile.est_log2, 4)
        total = self.magnitude_sum(port, open_word, 1 << est_log2)
        return ((total >> est_log2) * (profile.scale if scale is None else scale)) >> 8

    def random_symbols(self, count):
        return [make_symbol(self.rng.getrandbits(1), self.rng.randint(0, 7)) for _ in range(count)]

    def burst(self, port, open_word, end_word, phase, length, pattern, strength=(4, 7), flips=0, flag=True,
              magnitudes=None):
        end = LANES * end_word + phase
        first = LANES * open_word
        delimiter_first = end - DELIMITER_BITS + 1
        self.put(port, first, self.preamble_symbols(first, delimiter_first - first))
        self.put(port, delimiter_first, self.delimiter_symbols(pattern, strength, flips, magnitudes))
        payload_end = LANES * (end_word + length)
        self.put(port, end + 1, self.random_symbols(payload_end - end - 1))
        if flag:
            self.flags[port].add(end_word)

    def second_delimiter(self, port, end_word, phase, pattern, strength=(4, 7), flips=0, magnitudes=None,
                         flag=True):
        end = LANES * end_word + phase
        self.put(port, end - DELIMITER_BITS + 1, self.delimiter_symbols(pattern, strength, flips, magnitudes))
        if flag:
            self.flags[port].add(end_word)

    def noise(self, port, first_word, words):
        self.put(port, LANES * first_word, self.random_symbols(LANES * words))

    # control

    def control(self, cycle, op, arg0=0, arg1=0):
        self.controls.append((cycle, op, arg0, arg1))

    def marker(self, cycle, frame):
        self.control(cycle, CTRL_MARKER, frame)

    def core_reset(self, cycle, delay_ns=0.13, length_ns=RESET_NS):
        self.control(cycle, CTRL_CORE_RESET, int(delay_ns * 1000), int(length_ns * 1000))
        fall, rise = reset_cycles(cycle, delay_ns, length_ns)
        self.core_resets.append((fall, rise))
        return fall, rise

    def apb_reset(self, cycle, delay_ns=0.41, length_ns=RESET_NS):
        self.control(cycle, CTRL_APB_RESET, int(delay_ns * 1000), int(length_ns * 1000))
        return reset_cycles(cycle, delay_ns, length_ns)

    def grant(self, cycle, port, frame, start, length, profile, reset_edge=False):
        self.grants.append((cycle, encode_mac_grant(port, start, length, profile, frame), reset_edge))

    def plan(self, port, result, frame=None, word=None, phase=None, **checks):
        self.plans[port].append((result, frame, word, phase, checks, self.label))

    # apb

    def access(self, op, cycle, addr, data=0, err=None, mode=None, start=START_CYCLE, delay=0, alt=0,
               model=True):
        start_high = max(cycle, self.apb_free) + APB_ALIGN
        end_high = start_high + APB_ACCESS
        if op in (APB_WRITE_CORE_RESET, APB_READ_CORE_RESET, APB_WRITE_APB_RESET):
            step = {APB_WRITE_CORE_RESET: 1, APB_READ_CORE_RESET: 0.5, APB_WRITE_APB_RESET: PCLK_CYCLES}[op]
            end_high += delay * step + 120
        self.apb_free = int(end_high) + 1
        self.accesses.append(dict(op=op, cycle=cycle, low=cycle, high=int(end_high), addr=addr, data=data,
                                  err=err, mode=mode, start=start, delay=delay, alt=alt, model=model))
        return self.apb_free

    def chain(self, op, addr, data=0, gap=0, **kwargs):
        # starts gap idle pclk cycles after the previous access completes. The model sees the accesses of
        # a chain one cycle apart and samples a chained read in that cycle only.
        previous = self.accesses[-1]
        previous["point"] = True
        self.access(op, previous["cycle"], addr, data, start=START_AFTER, delay=gap, **kwargs)
        self.accesses[-1].update(low=previous["low"] + 1, point=True)
        return self.apb_free

    def write(self, cycle, addr, data, **kwargs):
        return self.access(APB_WRITE, cycle, addr, data, **kwargs)

    def read(self, cycle, addr, **kwargs):
        return self.access(APB_READ, cycle, addr, **kwargs)

    def configure(self, cycle, number, profile, port=None):
        for register, value in enumerate(profile.registers()):
            if register == 1:
                continue
            self.write(cycle, profile_addr(number, register, port), value)
        return self.apb_free

    def prologue(self, profiles, start=170):
        self.core_reset(2, 0.13)
        self.apb_reset(2, 0.41)
        for number, profile in profiles.items():
            self.configure(start, number, profile)
        return self.apb_free

    def finish(self, cycle):
        self.end = cycle
        self.control(cycle, CTRL_END)

    # model run

    def simulate(self):
        if self.end is None or self.end > self.length:
            raise SystemExit(f"{self.name}: end {self.end} beyond the tape of {self.length} cycles")
        tapes = self.tapes()
        model = TopModel(DELIMITER_BITS)
        end = self.end

        eq_valid = [tapes[port][0] for port in range(PORTS)]
        eq_sym = [[0] * end for _ in range(PORTS)]
        eq_flag = [set() for _ in range(PORTS)]
        for port in range(PORTS):
            word_cycles = tapes[port][2]
            for word, lanes in self.symbols[port].items():
                if word < len(word_cycles) and word_cycles[word] < end:
                    eq_sym[port][word_cycles[word]] = pack_word(lanes)
            for word in self.flags[port]:
                if word < len(word_cycles) and word_cycles[word] < end:
                    eq_flag[port].add(word_cycles[word])

        markers = {cycle: arg for cycle, op, arg, _ in self.controls if op == CTRL_MARKER}
        ignore = [False] * end
        for cycle in range(min(end, self.core_resets[0][1] + RESET_QUIET + 2)):
            ignore[cycle] = True
        model_resets = {}
        held_until = {}
        for fall, rise in self.core_resets[1:]:
            for cycle in range(fall, min(end, rise + RESET_QUIET + 2)):
                ignore[cycle] = True
            model_resets[fall + RESET_QUIET] = True
            held_until[(fall, rise)] = rise + RESET_QUIET
        for cycle in self.sweep_resets:
            model_resets[cycle] = True

        grants = [g for g in self.stream_grants() if not g[3]]
        grant_index = 0
        accesses = self.accesses
        samples = {}
        for access in accesses:
            if access["op"] == APB_READ:
                first = access["low"] if access.get("point") else max(0, access["low"] - 24)
                samples.setdefault(first, []).append(access)
        pending_reads = []
        writes_at = {}
        for access in accesses:
            if access["model"] and access["op"] == APB_WRITE:
                writes_at.setdefault(access["low"], []).append(access)

        self.fec = [[] for _ in range(PORTS)]
        self.reports = [[] for _ in range(PORTS)]
        self.window_opens = [[] for _ in range(PORTS)]
        self.forward_starts = [[] for _ in range(PORTS)]
        sync_at = {}
        for cycle in self.syncs:
            sync_at[cycle] = True
        for port in range(PORTS):
            self.reports[port].append(REPORT_EPOCH)

        for cycle in range(end):
            if cycle in sync_at:
                for port in range(PORTS):
                    self.reports[port].append(REPORT_SYNC)

            # grants, one transfer a cycle, held in reset windows
            if grant_index < len(grants) and grants[grant_index][0] <= cycle:
                earliest = grants[grant_index][0]
                wait = 0
                for (fall, rise), until in held_until.items():
                    if fall <= earliest < until and cycle < until:
                        wait = 1
                if not wait and model.grant(grants[grant_index][2]):
                    grant_index += 1

            for access in writes_at.get(cycle, []):
                error = model.apb_write(access["addr"], access["data"])
                access.setdefault("expect_err", error)
            for access in samples.get(cycle, []):
                value, error = model.apb_read(access["addr"])
                access["expect_err"] = error
                access["values"] = [value]
                if not access.get("point"):
                    pending_reads.append(access)
            for access in list(pending_reads):
                value, _ = model.apb_read(access["addr"])
                if value != access["values"][-1]:
                    access["values"].append(value)
                if cycle >= access["high"]:
                    pending_reads.remove(access)

            eq = [(bool(eq_valid[port][cycle]), eq_sym[port][cycle]) for port in range(PORTS)]
            before = [tile.window for tile in model.tiles]
            outs = model.step(eq, cycle in markers, markers.get(cycle, 0))
            for port, out in enumerate(outs):
                window = model.tiles[port].window
                if window is not None and window is not before[port]:
                    self.window_opens[port].append((cycle, window.descriptor.profile))
                if ignore[cycle]:
                    self.fec[port].append(None)
                else:
                    self.fec[port].append((out.fec_valid, out.fec_start, out.fec_sym))
                    if out.fec_start:
                        self.forward_starts[port].append(cycle)
                if out.hit_valid:
                    self.reports[port].append(model.mac_report_word(port, out.hit_data))

            if cycle in model_resets:
                model.reset()
                for port in range(PORTS):
                    self.reports[port].append(REPORT_EPOCH)

        if grant_index < len(grants):
            raise SystemExit(f"{self.name}: {len(grants) - grant_index} grants never taken by the model")
        for access in pending_reads:
            if access["high"] < end:
                raise SystemExit(f"{self.name}: read of {access['addr']:#x} not finished")
        # where the plan leaves accepts open, every accepted word is an anchor for the latency check
        if self.flag_accepts:
            for port in range(PORTS):
                eq_flag[port] = {start - LATENCY for start in self.forward_starts[port]}
        self.eq_valid = eq_valid
        self.eq_sym = eq_sym
        self.eq_flag = eq_flag
        self.model = model
        self._check_reads()
        self._check_plans()
        self._check_latency()

    # a profile write may land anywhere in its access, so no window of that profile may open then
    def _check_reads(self):
        for access in self.accesses:
            addr = access["addr"] & 0xFFC
            if access["op"] == APB_WRITE and access["model"] and 0x100 <= addr < 0x600:
                low, high = access["low"], access["high"] + 8
                profile = (addr >> 5) & 3
                ports = range(PORTS) if addr < 0x200 else [(addr - 0x200) >> 7]
                for port in ports:
                    for cycle, number in self.window_opens[port]:
                        if low <= cycle <= high and number == profile:
                            raise SystemExit(f"{self.name}: profile {profile} write at {low} meets a window "
                                             f"opening on port {port} in cycle {cycle}")
            if access["op"] == APB_READ and "values" in access and len(access["values"]) > 2:
                raise SystemExit(f"{self.name}: read of {access['addr']:#x} at {access['low']} sees "
                                 f"{access['values']}")

    def _check_plans(self):
        for port in range(PORTS):
            made = [decode_hit(word >> 8) for word in self.reports[port]
                    if word not in (REPORT_EPOCH, REPORT_SYNC)]
            plans = self.plans[port]
            if len(made) != len(plans):
                raise SystemExit(f"{self.name}: port {port} made {len(made)} reports, planned {len(plans)}: "
                                 f"{made} against {plans}")
            for index, (hit, (result, frame, word, phase, checks, label)) in enumerate(zip(made, plans)):
                wanted = dict(result=result, frame=frame, word=word, phase=phase, **checks)
                for key, value in wanted.items():
                    if value is not None and hit[key] != value:
                        raise SystemExit(f"{self.name}: port {port} report {index} ({label}) has {key} "
                                         f"{hit[key]}, planned {value}: {hit}")

    def _check_latency(self):
        for port in range(PORTS):
            delimiters = sorted(self.eq_flag[port])
            starts = self.forward_starts[port]
            if len(delimiters) != len(starts):
                raise SystemExit(f"{self.name}: port {port} has {len(delimiters)} delimiter words and "
                                 f"{len(starts)} fec_start")
            for delimiter, start in zip(delimiters, starts):
                if start - delimiter != LATENCY:
                    raise SystemExit(f"{self.name}: port {port} fec_start {start - delimiter} cycles after "
                                     f"its delimiter word")

    # case file

    def encode(self):
        streams = []
        for port in range(PORTS):
            streams.append(self._encode_eq(port))
        for port in range(PORTS):
            streams.append(self._encode_fec(port))
        streams.append(self._encode_controls())
        streams.append(self._encode_grants())
        streams.append(self._encode_accesses())
        for port in range(PORTS):
            streams.append(self.reports[port])

        header = [0] * HEADER_WORDS
        header[0] = CASE_MAGIC
        address = HEADER_WORDS
        for index, stream in enumerate(streams):
            header[1 + index] = (address << 32) | len(stream)
            address += len(stream)
        if address > CASE_WORDS:
            raise SystemExit(f"{self.name}: {address} words do not fit the bench memory")
        for port in range(PORTS):
            header[32 + port] = self.gear_phase[port]
        header[40] = (self.options << 32) | self.end
        header[41] = self.noise_seed
        lines = [f"// generated by tests/gen_cases.py, run {self.name}"]
        lines += [f"{word:032x}" for word in header]
        for stream in streams:
            lines += [f"{word:032x}" for word in stream]
        return "\n".join(lines) + "\n"

    def _encode_eq(self, port):
        valid, gear, _ = self.tapes()[port]
        records = []
        cycle = 0
        end = self.end
        sym = self.eq_sym[port]
        flags = self.eq_flag[port]
        while cycle < end:
            if gear[cycle] >= 0 and sym[cycle] == 0 and cycle not in flags:
                first = cycle
                acc = gear[cycle]
                while cycle < end and gear[cycle] == acc and sym[cycle] == 0 and cycle not in flags:
                    acc = (acc + GEAR_STEP) % GEAR_MODULUS
                    cycle += 1
                if cycle - first >= 2:
                    records.append((EQ_GEARBOX << 124) | (gear[first] << 32) | (cycle - first))
                    continue
                cycle = first
            if gear[cycle] < 0 and sym[cycle] == 0:
                first = cycle
                while cycle < end and gear[cycle] < 0 and sym[cycle] == 0:
                    cycle += 1
                records.append((EQ_EMPTY << 124) | (cycle - first))
                continue
            flag = 1 if cycle in flags else 0
            records.append((EQ_WORD << 124) | (flag << 100) | (valid[cycle] << 96) | sym[cycle])
            cycle += 1
        return records

    def _encode_fec(self, port):
        records = []
        outputs = self.fec[port]
        cycle = 0
        while cycle < len(outputs):
            out = outputs[cycle]
            first = cycle
            if out is None:
                while cycle < len(outputs) and outputs[cycle] is None:
                    cycle += 1
                records.append((FEC_IGNORE << 124) | (cycle - first))
                continue
            if not any(out):
                while cycle < len(outputs) and outputs[cycle] is not None and not any(outputs[cycle]):
                    cycle += 1
                records.append((FEC_QUIET << 124) | (cycle - first))
                continue
            records.append((FEC_WORD << 124) | (int(out[0]) << 97) | (int(out[1]) << 96) | out[2])
            cycle += 1
        return records

    def _encode_controls(self):
        records = []
        for cycle, op, arg0, arg1 in sorted(self.controls, key=lambda c: (c[0], c[1] == CTRL_END)):
            records.append((op << 120) | (cycle << 88) | (arg1 << 32) | arg0)
        return records

    def stream_grants(self):
        return sorted((cycle, index, data, edge) for index, (cycle, data, edge) in enumerate(self.grants))

    def _encode_grants(self):
        records = []
        for cycle, _, data, edge in self.stream_grants():
            records.append((GRANT_RESET_EDGE if edge else 0) | (cycle << 88) | data)
        return records

    def _encode_accesses(self):
        records = []
        previous = 0
        for access in self.accesses:
            if access["cycle"] < previous:
                raise SystemExit(f"{self.name}: apb access at {access['cycle']} listed after one at {previous}")
            previous = access["cycle"]
            op = access["op"]
            err = access["err"]
            mode = access["mode"]
            data = access["data"]
            alt = access["alt"]
            if err is None:
                err = ERR_HIGH if access.get("expect_err") else ERR_LOW
            if op == APB_READ and mode is None:
                values = access.get("values", [0])
                data = values[0]
                if len(values) > 1:
                    mode, alt = DATA_EITHER, values[1]
                else:
                    mode = DATA_EXACT
            if mode is None:
                mode = DATA_NONE
            records.append((op << 124) | (err << 120) | (mode << 116) | (access["start"] << 112) |
                           (access["cycle"] << 88) | ((int(access["delay"]) & 0xFF) << 80) |
                           ((access["addr"] & 0xFFF) << 64) | ((data & 0xFFFFFFFF) << 32) | (alt & 0xFFFFFFFF))
        return records


# helpers shared by the scenarios

class Port:
    def __init__(self, case, port, origin, frame=0):
        self.case = case
        self.port = port
        self.origin = origin
        self.frame = frame
        self.last_grant = 0

    def grant(self, cycle, frame, start, length, number):
        # a port's descriptors stay in the order its windows were planned
        self.last_grant = max(cycle, self.last_grant)
        self.case.grant(self.last_grant, self.port, frame, start, length, number)

    def absolute(self, frame, word):
        return self.origin + (frame - self.frame) * FRAME_WORDS + word

    def cycle(self, frame, word):
        return self.case.word_cycle(self.port, self.absolute(frame, word))

    def hit(self, grant_cycle, frame, start, length, number, profile, arrival=0, phase=None, pattern=None,
            strength=(4, 7), flips=0, plan=True, magnitudes=None, **checks):
        case = self.case
        if phase is None:
            phase = case.rng.randrange(LANES)
        delimiter = self.absolute(frame, start) + arrival
        open_word = self.absolute(frame, start) - profile.preamble
        case.burst(self.port, open_word, delimiter, phase, length, profile.pattern if pattern is None else pattern,
                   strength, flips, magnitudes=magnitudes)
        self.grant(grant_cycle, frame, start, length, number)
        if plan:
            case.plan(self.port, RESULT_HIT, frame, start + arrival, phase, **checks)
        return phase

    def lead(self, frame, start, profile, floor=300, lead=400):
        # grants go out a few windows ahead of their own
        return max(floor, self.open_cycle(frame, start, profile) - lead)

    def boundary(self, grant_cycle, frame, start, number, profile, above, arrival=0, flips=(), length=4):
        # delimiter whose peak is exactly T (soft fails) or T + 1 (soft passes)
        case = self.case
        open_word = self.absolute(frame, start) - profile.preamble
        words = 1 << min(profile.est_log2, 4)
        estimate = LANES * (open_word + words)
        # keep most of the delimiter out of the estimate words, whose sum sets T
        phase = case.rng.randrange(LANES)
        while LANES * (self.absolute(frame, start) + arrival) + phase - DELIMITER_BITS + 1 < estimate - 12:
            phase = case.rng.randrange(LANES)
        end = LANES * (self.absolute(frame, start) + arrival) + phase
        first = end - DELIMITER_BITS + 1
        inside = [i for i in range(DELIMITER_BITS) if first + i < estimate]
        fixed = {i: case.rng.randint(2, 6) for i in inside}
        kept = DELIMITER_BITS - len(inside) - len(flips)
        free = LANES * words - len(inside)
        extra = case.rng.randrange(words)

        # word means whose threshold every bit of scale moves, and that the delimiter can reach. T stays
        # above the peaks of the random payload that follows the delimiter inside the tolerance.
        means = []
        for mean in range(1, 7 * LANES + 1):
            threshold = (mean * profile.scale) >> 8
            moved = all((mean * (profile.scale ^ (1 << bit))) >> 8 != threshold for bit in range(9))
            rest = threshold + 1 + 2 * len(flips) - sum(fixed.values())
            total = mean * words + extra - sum(fixed.values())
            if moved and threshold >= 90 and kept <= rest <= 7 * kept - 2 and free <= total <= 7 * free:
                means.append(mean)
        if not means:
            raise SystemExit(f"{case.name}: port {self.port} finds no estimate for a threshold boundary")
        mean = case.rng.choice(means)
        magnitudes = iter(case.spread(mean * words + extra - sum(fixed.values()), free, 1, 7))
        symbols = case.preamble_symbols(LANES * open_word, estimate - LANES * open_word)
        for offset, symbol in enumerate(symbols):
            i = LANES * open_word + offset - first
            symbols[offset] = fixed[i] if i in fixed else (symbol & 8) | next(magnitudes)
        case.put(self.port, LANES * open_word, symbols)
        threshold = case.threshold(self.port, open_word, profile)
        peak = threshold + int(above)
        magnitudes = case.exact_magnitudes(peak, list(flips), fixed=fixed)
        case.put(self.port, estimate, case.preamble_symbols(estimate, first - estimate))
        case.put(self.port, first, case.delimiter_symbols(profile.pattern, flips=list(flips), magnitudes=magnitudes))
        last = LANES * (self.absolute(frame, start) + arrival + length)
        case.put(self.port, end + 1, case.random_symbols(last - end - 1))
        case.flags[self.port].add(self.absolute(frame, start) + arrival)
        self.grant(grant_cycle, frame, start, length, number)
        return phase, peak

    def miss(self, grant_cycle, frame, start, length, number, profile, fill=None, plan=True):
        case = self.case
        open_word = self.absolute(frame, start) - profile.preamble
        words = profile.preamble + profile.guard + 1
        if fill == "preamble":
            case.put(self.port, LANES * open_word, case.preamble_symbols(LANES * open_word, LANES * words))
        elif fill == "noise":
            case.noise(self.port, open_word, words)
        self.grant(grant_cycle, frame, start, length, number)
        case.plan(self.port, RESULT_MISS if plan else None, frame)

    def open_cycle(self, frame, start, profile):
        return self.cycle(frame, start - profile.preamble)


def read_stats(case, cycle, ports, counters):
    # each read may start as soon as the one before could have
    for port in ports:
        for counter in counters:
            case.read(cycle, stats_addr(port, counter))
            cycle = max(cycle, case.apb_free - APB_ACCESS)
    return case.apb_free


# scenarios

def case_peak():
    burst_profile = Profile(PATTERNS[0], scale=188, est_log2=4, err_limit=2, tol=4, preamble=255, guard=255)
    filler = Profile(PATTERNS[1], scale=511, est_log2=4, err_limit=0, tol=0, preamble=255, guard=255)
    case = Case("peak", 1, 9000, OPTION_SYMBOLS | OPTION_LATENCY)
    ready = case.prologue({0: burst_profile, 1: filler})
    marker = ready - MARKER_TO_WORD + 40
    case.marker(marker, 0)
    origins = case.origin(marker)
    period = 1022
    first = 259
    bursts = 3
    grant_cycle = 200
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]
    for burst in range(bursts):
        for port in ports:
            start = first + period * burst
            arrival = case.rng.choice((-1, 0, 0, 1))
            port.hit(grant_cycle, 0, start, 767 - arrival, 0, burst_profile, arrival)
            grant_cycle += 1
            case.grant(grant_cycle, port.port, 0, start + 511, 1, 1)
            case.plan(port.port, RESULT_MISS, 0)
            grant_cycle += 1
    # the last payload runs up to the next, unused preamble
    for port in ports:
        case.noise(port.port, port.absolute(0, first + period * bursts - 255), 4)

    # next frame's table, written at a steady rate during the bursts
    cycle = ports[0].cycle(0, first)
    for burst in range(bursts):
        for port in ports:
            start = first + period * burst
            case.grant(cycle, port.port, 1, start, 767, 0)
            case.grant(cycle + 1, port.port, 1, start + 511, 1, 1)
        cycle += 900

    opens = [port.open_cycle(0, first, burst_profile) for port in ports]
    closes = [port.cycle(0, first + period * (bursts - 1) + 511 + 255) for port in ports]
    case.control(max(opens), CTRL_WINDOW_START)
    case.control(min(closes), CTRL_WINDOW_END)
    done = max(closes) + 40
    done = read_stats(case, done, range(PORTS), [HITS])
    done = read_stats(case, done, [0, 7], [MISSES, GRANTS])
    case.finish(done + 20)
    return case


def case_idle():
    case = Case("idle", 2, 6000)
    ready = case.prologue({0: BASE})
    marker = ready + 40
    case.marker(marker, 0)
    case.control(marker + 200, CTRL_WINDOW_START)
    case.control(marker + 3200, CTRL_WINDOW_END)
    case.finish(marker + 3210)
    return case


def case_partial():
    profile = Profile(PATTERNS[2], scale=188, est_log2=4, err_limit=2, tol=3, preamble=64, guard=64)
    case = Case("partial", 3, 9000, OPTION_LATENCY)
    ready = case.prologue({0: profile})
    marker = ready - MARKER_TO_WORD + 40
    case.marker(marker, 0)
    origins = case.origin(marker)
    period = 516
    first = 68
    bursts = 6
    ports = [Port(case, port, origins[port]) for port in range(4)]
    grant_cycle = 200
    for burst in range(bursts):
        for port in ports:
            arrival = case.rng.choice((-1, 0, 0, 1))
            port.hit(grant_cycle, 0, first + period * burst, period - 64 - arrival, 0, profile, arrival)
            grant_cycle += 1
    for port in ports:
        case.noise(port.port, port.absolute(0, first + period * bursts - 64), 4)
    opens = [port.open_cycle(0, first, profile) for port in ports]
    closes = [port.cycle(0, first + period * (bursts - 1) + 64) for port in ports]
    case.control(min(opens), CTRL_WINDOW_START)
    case.control(max(closes) + 400, CTRL_WINDOW_END)
    done = max(closes) + 420
    done = read_stats(case, done, range(4), [HITS])
    case.finish(done + 20)
    return case


WINDOW_PROFILES = {
    0: BASE,
    1: Profile(PATTERNS[1], scale=251, est_log2=3, err_limit=1, tol=1, preamble=12, guard=13),
    2: Profile(PATTERNS[2], scale=219, est_log2=4, err_limit=3, tol=4, preamble=24, guard=6),
    3: Profile(PATTERNS[3], scale=423, est_log2=2, err_limit=0, tol=3, preamble=9, guard=10),
}


def case_windows():
    case = Case("windows", 4, 40000, OPTION_LATENCY)
    case.flag_accepts = True
    profiles = WINDOW_PROFILES
    ready = case.prologue(profiles)
    marker = ready - MARKER_TO_WORD + 40
    case.marker(marker, 0)
    origins = case.origin(marker)
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]
    rng = case.rng

    # each item takes the word its first window opens on and returns the first word free after it

    def last_word(port, w, n, profile):
        t = w + profile.preamble
        port.hit(port.lead(0, t, profile), 0, t, 30, n, profile, arrival=profile.guard, soft=True, hard=True,
                 position=False)
        return t + profile.guard + 30

    def back_to_back(port, w, n, profile):
        t = w + profile.preamble
        port.hit(port.lead(0, t, profile), 0, t, profile.guard + 1, n, profile)
        second = t + profile.guard + 1 + profile.preamble
        port.hit(port.lead(0, second, profile), 0, second, 25, n, profile)
        return second + max(profile.guard, 25) + 1

    def preamble_after_burst(port, w, n, profile):
        t = w + profile.preamble
        port.hit(port.lead(0, t, profile), 0, t, 30, n, profile)
        second = t + 30 + profile.preamble
        port.hit(port.lead(0, second, profile), 0, second, 25, n, profile)
        return second + max(profile.guard, 25) + 1

    def no_delimiter(port, w, n, profile):
        t = w + profile.preamble
        port.miss(port.lead(0, t, profile), 0, t, 20, n, profile, fill="preamble")
        return t + profile.guard + 1

    def silent_window(port, w, n, profile):
        t = w + profile.preamble
        port.miss(port.lead(0, t, profile), 0, t, 20, n, profile)
        return t + profile.guard + 1

    def noise_window(port, w, n, profile):
        t = w + profile.preamble
        port.miss(port.lead(0, t, profile), 0, t, 20, n, profile, fill="noise", plan=False)
        return t + profile.guard + 1

    def in_tolerance(port, w, n, profile):
        t = w + profile.preamble
        arrival = rng.choice((-profile.tol, profile.tol))
        port.hit(port.lead(0, t, profile), 0, t, 30, n, profile, arrival=arrival, position=True)
        return t + max(profile.guard, 30 + arrival) + 1

    def beyond_tolerance(port, w, n, profile):
        t = w + profile.preamble
        arrival = rng.choice((-profile.tol - 1, profile.tol + 1))
        port.hit(port.lead(0, t, profile), 0, t, 30, n, profile, arrival=arrival, strength=(5, 7), soft=True,
                 hard=True, position=False)
        return t + max(profile.guard, 30 + arrival) + 1

    def two_accepts(port, w, n, profile):
        t = w + profile.preamble
        first = rng.randint(-profile.tol, profile.tol - 1)
        second = rng.randint(first + 1, profile.tol)
        first_phase = rng.randrange(LANES)
        if second == first + 1 and rng.random() < 0.5:
            first_phase = rng.randrange(LANES - 8)
            phase = rng.randint(first_phase + 8, LANES - 1)
        else:
            phase = rng.randrange(LANES)
        length = rng.choice((2, 6, 30))
        port.hit(port.lead(0, t, profile), 0, t, length, n, profile, arrival=first, phase=first_phase,
                 strength=(3, 5), plan=False)
        case.second_delimiter(port.port, port.absolute(0, t + second), phase, profile.pattern, (6, 7))
        case.plan(port.port, RESULT_HIT, 0, t + second, phase)
        return t + max(profile.guard, length + second) + 1

    def equal_peaks(port, w, n, profile):
        # the second accept is as strong as the first, so the first one stands
        t = w + profile.preamble
        first = -profile.tol
        first_phase = rng.randrange(LANES - 8)
        second = rng.randint(first + 1, profile.tol)
        phase = rng.randint(first_phase + 8, LANES - 1) if second == first + 1 else rng.randrange(LANES)
        port.hit(port.lead(0, t, profile), 0, t, 30, n, profile, arrival=first, phase=first_phase,
                 magnitudes=[5] * DELIMITER_BITS, plan=False)
        case.second_delimiter(port.port, port.absolute(0, t + second), phase, profile.pattern,
                              magnitudes=[5] * DELIMITER_BITS, flag=False)
        case.plan(port.port, RESULT_HIT, 0, t + first, first_phase, peak=5 * DELIMITER_BITS)
        return t + max(profile.guard, 30) + 1

    def hard_errors(port, w, n, profile):
        t = w + profile.preamble
        port.hit(port.lead(0, t, profile), 0, t, 30, n, profile, flips=profile.err_limit + 1, strength=(5, 7),
                 soft=True, hard=False, position=True, errors=profile.err_limit + 1)
        return t + max(profile.guard, 30) + 1

    def threshold_edge(port, w, n, profile):
        t = w + profile.preamble
        above = rng.random() < 0.5
        phase, peak = port.boundary(port.lead(0, t, profile), 0, t, n, profile, above)
        case.plan(port.port, RESULT_HIT, 0, t, phase, peak=peak, soft=above, hard=True, position=True)
        return t + profile.guard + 1

    def late_grant(port, w, n, profile):
        t = w + profile.preamble
        port.grant(port.open_cycle(0, t, profile) + 20, 0, t, 20, n)
        case.plan(port.port, RESULT_LATE, 0, t, 0)
        return w + 120

    def wrong_frame(port, w, n, profile):
        t = w + profile.preamble
        port.grant(port.lead(0, t, profile), 2, t, 20, n)
        case.plan(port.port, RESULT_LATE, 2, t, 0)
        return t + profile.guard + 1

    items = [last_word, back_to_back, preamble_after_burst, no_delimiter, silent_window, in_tolerance,
             beyond_tolerance, two_accepts, two_accepts, equal_peaks, hard_errors, threshold_edge, threshold_edge,
             noise_window, noise_window, late_grant, wrong_frame]

    # back-to-back windows of two profiles, each decided at a word where only the other one's limit or
    # threshold would change the outcome

    def limit_pair(port, w, a, b):
        first, second = profiles[a], profiles[b]
        t = w + first.preamble
        errors = first.err_limit if first.err_limit > second.err_limit else first.err_limit + 1
        accepted = errors <= first.err_limit
        phase = port.hit(port.lead(0, t, first), 0, t, 1, a, first, arrival=first.guard, flips=errors,
                         strength=(5, 7), plan=False)
        case.plan(port.port, RESULT_HIT if accepted else RESULT_MISS, 0, t + first.guard, phase, errors=errors,
                  hard=accepted, position=False)
        u = t + first.guard + 1 + second.preamble
        early = (1 << min(second.est_log2, 4)) - second.preamble
        errors = second.err_limit if second.err_limit > first.err_limit else second.err_limit + 1
        accepted = errors <= second.err_limit
        phase = port.hit(port.lead(0, u, second), 0, u, 1, b, second, arrival=early, flips=errors,
                         strength=(5, 7), plan=False)
        case.plan(port.port, RESULT_HIT if accepted else RESULT_MISS, 0, u + early, phase, errors=errors,
                  hard=accepted, position=False)
        return u + second.guard + 1

    def threshold_pair(port, w, a, b):
        first, second = profiles[a], profiles[b]
        t = w + first.preamble
        above = rng.random() < 0.5
        phase, peak = port.boundary(port.lead(0, t, first), 0, t, a, first, above, arrival=first.guard, length=1)
        case.plan(port.port, RESULT_HIT if above else RESULT_MISS, 0, t + first.guard, phase, peak=peak,
                  soft=above, position=False)
        u = t + first.guard + 1 + second.preamble
        early = (1 << min(second.est_log2, 4)) - second.preamble
        above = rng.random() < 0.5
        phase, peak = port.boundary(port.lead(0, u, second), 0, u, b, second, above, arrival=early, length=1)
        case.plan(port.port, RESULT_HIT if above else RESULT_MISS, 0, u + early, phase, peak=peak, soft=above,
                  position=False)
        return u + second.guard + 1

    pairs = [(pair, a, b) for pair in (limit_pair, threshold_pair) for a in profiles for b in profiles if a != b]

    last = 0
    for port in ports:
        work = [(item, n) for item in items for n in profiles] + pairs
        rng.shuffle(work)
        w = 40
        for entry in work:
            case.label = f"{entry[0].__name__} {entry[1:]}"
            if len(entry) == 2:
                item, n = entry
                w = item(port, w + rng.randint(1, 6), n, profiles[n])
            else:
                pair, a, b = entry
                w = pair(port, w + rng.randint(1, 6), a, b)
        last = max(last, port.cycle(0, w + 40))

    # windows of the minimum length (E + 3 words) back to back with profiles of different scale: each
    # threshold is probed on the side where the next window's scale would give the other soft result
    minimal = {0: Profile(PATTERNS[0], scale=330, est_log2=0, err_limit=0, tol=0, preamble=3, guard=0),
               1: Profile(PATTERNS[1], scale=171, est_log2=0, err_limit=0, tol=0, preamble=3, guard=0),
               2: Profile(PATTERNS[2], scale=253, est_log2=1, err_limit=0, tol=0, preamble=4, guard=0),
               3: Profile(PATTERNS[3], scale=407, est_log2=2, err_limit=0, tol=0, preamble=6, guard=0)}
    cycle = last + 40
    for number, values in minimal.items():
        cycle = case.configure(cycle, number, values)
    for port in ports:
        case.label = "minimum windows"
        w = 0
        while port.open_cycle(0, w + 3, minimal[0]) < cycle + 100:
            w += 10
        for _ in range(8):
            numbers = [rng.randrange(4)]
            while len(numbers) < rng.randint(2, 4):
                numbers.append(rng.choice([n for n in minimal if n != numbers[-1]]))
            for index, number in enumerate(numbers):
                values = minimal[number]
                if index + 1 < len(numbers):
                    above = minimal[numbers[index + 1]].scale > values.scale
                else:
                    above = rng.random() < 0.5
                t = w + values.preamble
                phase, peak = port.boundary(port.lead(0, t, values), 0, t, number, values, above, length=1)
                case.plan(port.port, RESULT_HIT, 0, t, phase, peak=peak, soft=above, hard=True, position=True)
                w = t + values.guard + 1
            w += rng.randint(16, 24)
        last = max(last, port.cycle(0, w + 40))
    done = read_stats(case, last + 40, range(PORTS), [HITS, MISSES, LATE])
    case.finish(done + 20)
    return case


# two rounds of profile values, the second the complement of the first field by field
FIELD_ROUNDS = [
    {0: Profile(PATTERNS[0], scale=171, est_log2=1, err_limit=5, tol=2, preamble=41, guard=22),
     1: Profile(PATTERNS[1], scale=300, est_log2=2, err_limit=3, tol=5, preamble=37, guard=73),
     2: Profile(PATTERNS[2], scale=213, est_log2=0, err_limit=9, tol=1, preamble=26, guard=45),
     3: Profile(PATTERNS[3], scale=366, est_log2=3, err_limit=0, tol=6, preamble=84, guard=11)},
    {0: Profile(PATTERNS[0] ^ PATTERN_MASK, scale=340, est_log2=6, err_limit=10, tol=13, preamble=214, guard=233),
     1: Profile(PATTERNS[1] ^ PATTERN_MASK, scale=211, est_log2=5, err_limit=28, tol=10, preamble=218, guard=182),
     2: Profile(PATTERNS[2] ^ PATTERN_MASK, scale=298, est_log2=7, err_limit=6, tol=14, preamble=229, guard=210),
     3: Profile(PATTERNS[3] ^ PATTERN_MASK, scale=145, est_log2=4, err_limit=47, tol=9, preamble=171, guard=244)},
]
PROFILE_REGISTERS = [0, 2, 3, 4]


def noisy_registers(profile, rng):
    # random data in every bit that no field uses
    values = profile.registers()
    values[0] |= rng.getrandbits(32) & ~PATTERN_MASK & 0xFFFFFFFF
    values[1] = rng.getrandbits(32)
    values[2] |= rng.getrandbits(32) & 0xFFF8FE00
    values[3] |= rng.getrandbits(32) & 0xFFFFF0C0
    values[4] |= rng.getrandbits(32) & 0xFF00FF00
    return values


def port_variant(profile, number, port, register, flip):
    if register == 0:
        return replace(profile, pattern=PATTERNS[(number + port + 1) % len(PATTERNS)] ^ flip)
    if register == 2:
        return replace(profile, scale=profile.scale + 3 + 2 * port)
    if register == 3:
        return replace(profile, tol=profile.tol - 1 if profile.tol else 1,
                       err_limit=profile.err_limit + 1 if profile.err_limit < 10 else profile.err_limit - 1)
    return replace(profile, preamble=profile.preamble - 1 - port % 3, guard=profile.guard + 1 + port)


def field_chain(case, port, w, number, profile):
    # back-to-back windows, each placed where one field decides the report
    rng = case.rng
    P, G, tol = profile.preamble, profile.guard, profile.tol
    early = max(1 << min(profile.est_log2, 4), 2)

    # strong delimiter on the first word the soft check sees, then a weaker one on time
    case.label = f"profile {number} early"
    t = w + P
    phase = port.hit(port.lead(0, t, profile), 0, t, 1, number, profile, arrival=early - P, strength=(7, 7),
                     plan=False)
    case.second_delimiter(port.port, port.absolute(0, t), rng.randrange(LANES), profile.pattern, (3, 4), flag=False)
    case.plan(port.port, RESULT_HIT, 0, t + early - P, phase, soft=True, position=False)

    # delimiter in the last word
    case.label = f"profile {number} last word"
    t += G + 1 + P
    phase = port.hit(port.lead(0, t, profile), 0, t, 1, number, profile, arrival=G, strength=(6, 7), plan=False)
    case.plan(port.port, RESULT_HIT, 0, t + G, phase, position=G <= tol)

    # peak on the threshold
    case.label = f"profile {number} threshold"
    t += G + 1 + P
    above = rng.random() < 0.5
    phase, peak = port.boundary(port.lead(0, t, profile), 0, t, number, profile, above, length=1)
    case.plan(port.port, RESULT_HIT, 0, t, phase, peak=peak, soft=above, position=True)

    # position at the tolerance and one word past it
    case.label = f"profile {number} tolerance"
    t += G + 1 + P
    inside = rng.random() < 0.5
    arrival = rng.choice((-1, 1)) * (tol + (0 if inside else 1))
    phase = port.hit(port.lead(0, t, profile), 0, t, 1, number, profile, arrival=arrival, strength=(6, 7),
                     plan=False)
    case.plan(port.port, RESULT_HIT, 0, t + arrival, phase, position=inside)

    # hard errors at the limit and one over it
    case.label = f"profile {number} limit"
    if profile.err_limit <= 10:
        t += G + 1 + P
        errors = profile.err_limit + rng.randint(0, 1)
        phase = port.hit(port.lead(0, t, profile), 0, t, 1, number, profile, flips=errors, strength=(7, 7),
                         plan=False)
        # one error over the limit only shows while the soft check still passes. Where the preamble holds T
        # above the peak, weak estimate words bring it down.
        open_word = port.absolute(0, t) - P
        peak = 7 * (DELIMITER_BITS - errors) - errors
        if errors > profile.err_limit and peak <= case.threshold(port.port, open_word, profile) + 4:
            estimate = LANES * open_word
            words = 1 << min(profile.est_log2, 4)
            case.put(port.port, estimate, [(symbol & 8) | rng.randint(1, 2) for symbol in
                                           case.preamble_symbols(estimate, LANES * words)])
        if peak <= case.threshold(port.port, open_word, profile) + 4:
            errors = profile.err_limit
            case.second_delimiter(port.port, port.absolute(0, t), phase, profile.pattern, (7, 7), flips=errors)
        case.plan(port.port, RESULT_HIT, 0, t, phase, errors=errors, hard=errors <= profile.err_limit)

    # delimiter one word after the last, which is the next window's first word
    case.label = f"profile {number} after"
    t += G + 1 + P
    port.hit(port.lead(0, t, profile), 0, t, 1, number, profile, arrival=G + 1, phase=LANES - 1, strength=(5, 7),
             plan=False)
    case.plan(port.port, None, 0)
    return t + G + 1


def case_config():
    case = Case("config", 5, 80000, OPTION_LATENCY)
    old = Profile(PATTERNS[0])
    long_window = Profile(PATTERNS[2], scale=300, preamble=160, guard=100, est_log2=4, tol=3)
    ready = case.prologue({0: old})
    marker = ready - MARKER_TO_WORD + 40
    case.marker(marker, 0)
    origins = case.origin(marker)
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]

    # profile 1 written with no window open, then used on every port
    fresh = Profile(PATTERNS[1])
    ready = case.configure(ready + 200, 1, fresh)
    case.configure(ready, 2, long_window)
    t = 0
    while min(port.open_cycle(0, t, fresh) for port in ports) < case.apb_free + 80:
        t += 50
    for port in ports:
        port.hit(300, 0, t, 40, 1, fresh)

    # a write during an open window applies to the next window only
    t_open = t + 80
    t_long = t_open + long_window.preamble
    port0 = ports[0]
    for port in ports[:2]:
        port.hit(320, 0, t_long, 40, 2, long_window)
    open_cycle = max(port.open_cycle(0, t_long, long_window) for port in ports[:2])
    new_pattern = Profile(PATTERNS[3], preamble=160, guard=100, est_log2=4, tol=3)
    case.write(open_cycle + 10, profile_addr(2, 0), new_pattern.pattern)
    t_next = t_long + long_window.guard + 1 + long_window.preamble + 60
    for port in ports[:2]:
        port.hit(330, 0, t_next, 40, 2, new_pattern)
    t_after = t_next + long_window.guard + 1 + long_window.preamble + 60
    port0.miss(340, 0, t_after, 40, 2, long_window)
    case.burst(0, port0.absolute(0, t_after - 160), port0.absolute(0, t_after), 5, 40, long_window.pattern,
               flag=False)
    ports[1].hit(340, 0, t_after, 40, 2, new_pattern)

    # broadcast and per-port writes of profile 3
    broadcast = Profile(PATTERNS[4])
    single = Profile(PATTERNS[5], preamble=24, guard=12)
    ready = case.configure(case.apb_free, 3, broadcast)
    ready = case.write(ready, profile_addr(3, 0, 5), single.pattern)
    ready = case.write(ready, profile_addr(3, 4, 7), single.preamble | (single.guard << 16))
    t3 = t_after + long_window.guard + 80
    while min(port.open_cycle(0, t3, single) for port in ports[2:]) < ready + 100:
        t3 += 50
    ports[2].hit(350, 0, t3, 30, 3, broadcast)
    ports[3].hit(350, 0, t3, 30, 3, broadcast)
    ports[4].miss(350, 0, t3, 30, 3, broadcast)
    case.burst(4, ports[4].absolute(0, t3 - 16), ports[4].absolute(0, t3), 9, 30, single.pattern, flag=False)
    ports[5].hit(350, 0, t3, 30, 3, replace(broadcast, pattern=single.pattern))
    ports[6].miss(350, 0, t3, 30, 3, broadcast)
    case.burst(6, ports[6].absolute(0, t3 - 16), ports[6].absolute(0, t3), 17, 30, single.pattern, flag=False)
    ports[7].hit(350, 0, t3, 30, 3, replace(broadcast, preamble=single.preamble, guard=single.guard))

    # every field of every profile in both states on every port, through broadcast and per-port writes
    case.flag_accepts = True
    rng = case.rng
    w = [t3 + 60] * PORTS
    for round_index, values in enumerate(FIELD_ROUNDS):
        cycle = max(port.cycle(0, w[port.port]) for port in ports)
        order = [4, 0, 2, 3, 1] if round_index == 0 else [1, 3, 2, 0, 4, 2]
        for number, profile in values.items():
            registers = noisy_registers(profile, rng)
            for register in order:
                cycle = case.write(cycle, profile_addr(number, register), registers[register])
        effective = {}
        for port in ports:
            for number, profile in values.items():
                register = PROFILE_REGISTERS[(port.port + number + round_index) % 4]
                flip = PATTERN_MASK if round_index else 0
                variant = port_variant(profile, number, port.port, register, flip)
                cycle = case.write(cycle, profile_addr(number, register, port.port),
                                   noisy_registers(variant, rng)[register])
                effective[port.port, number] = variant
            cycle = case.write(cycle, profile_addr(rng.randrange(4), 1, port.port), rng.getrandbits(32))
        for port in ports:
            start = w[port.port]
            while port.cycle(0, start) < cycle + 100:
                start += 20
            for index in range(4):
                number = (port.port + index) % 4
                start = field_chain(case, port, start, number, effective[port.port, number])
            w[port.port] = start + 20

    # a write that lands while the open window is still taking its estimate words, which a run of 100
    # invalid cycles stretches over the whole access: that window keeps the old value, the next one
    # uses the new
    before = Profile(PATTERNS[2], scale=300, est_log2=4, err_limit=1, tol=2, preamble=30, guard=20)
    changes = [(2, replace(before, scale=150)), (3, replace(before, err_limit=3)), (4, replace(before, guard=45)),
               (2, replace(before, scale=447)), (3, replace(before, err_limit=0)), (4, replace(before, guard=8))]
    cycle = case.configure(max(port.cycle(0, w[port.port]) for port in ports), 1, before)
    for register, after in changes:
        write = cycle + 400
        for port in ports:
            start = w[port.port]
            while port.open_cycle(0, start + before.preamble, before) < write - 10:
                start += 1
            case.add_gap(port.port, port.absolute(0, start + 8), 100)
            w[port.port] = start
        high = case.write(write, profile_addr(1, register), after.registers()[register])
        for port in ports:
            for values in (before, after):
                t = w[port.port] + before.preamble
                case.label = f"write of register {register} {'after' if values is after else 'during'}"
                # the window under the write is probed between the old and the new value
                if register == 2:
                    above = after.scale > before.scale if values is before else rng.random() < 0.5
                    phase, peak = port.boundary(port.lead(0, t, before), 0, t, 1, values, above, length=1)
                    case.plan(port.port, RESULT_HIT, 0, t, phase, peak=peak, soft=above)
                elif register == 3:
                    if values is before:
                        errors = rng.randint(min(before.err_limit, after.err_limit) + 1,
                                             max(before.err_limit, after.err_limit))
                    else:
                        errors = rng.choice((values.err_limit, values.err_limit + 1))
                    phase = port.hit(port.lead(0, t, before), 0, t, 1, 1, values, flips=errors, strength=(7, 7),
                                     plan=False)
                    case.plan(port.port, RESULT_HIT, 0, t, phase, errors=errors, hard=errors <= values.err_limit)
                else:
                    if values is before:
                        arrival = rng.randint(min(before.guard, after.guard) + 1, max(before.guard, after.guard))
                    else:
                        arrival = rng.randint(values.guard - 4, values.guard)
                    phase = port.hit(port.lead(0, t, before), 0, t, 1, 1, values, arrival=arrival, strength=(6, 7),
                                     plan=False)
                    inside = arrival <= values.guard
                    case.plan(port.port, RESULT_HIT if inside else RESULT_MISS, 0, t + arrival if inside else None,
                              phase if inside else None)
                w[port.port] = t + max(values.guard, 30) + 1
                while values is before and port.open_cycle(0, w[port.port] + before.preamble, before) < high + 40:
                    w[port.port] += 1
        cycle = case.write(max(port.cycle(0, w[port.port]) for port in ports), profile_addr(1, register),
                           before.registers()[register])

    # WINDOW writes while the window ahead is open, each moving the next window's open word from inside
    # that window to past its last word. In the second round a late descriptor waits between the two.
    ahead = Profile(PATTERNS[4], preamble=40, guard=180)
    behind = Profile(PATTERNS[5], preamble=157, guard=10)
    cycle = case.configure(case.apb_free, 0, ahead)
    cycle = case.configure(cycle, 3, behind)
    moves = [(replace(behind, preamble=58, guard=163), False), (replace(behind, preamble=24, guard=40), True)]
    for moved, with_late in moves:
        starts = {}
        for port in ports:
            start = w[port.port] + ahead.preamble
            while port.open_cycle(0, start, ahead) < cycle + 300:
                start += 1
            starts[port.port] = start
        write = max(port.open_cycle(0, starts[port.port], ahead) for port in ports) + 20
        for port in ports:
            case.label = f"window write to P = {moved.preamble}"
            start = starts[port.port]
            last_word = start + ahead.guard
            grant = port.open_cycle(0, start, ahead) - 200
            port.hit(grant, 0, start, 20, 0, ahead)
            gap = case.rng.randint(0, 3)
            if with_late:
                late = last_word - case.rng.randint(0, 3)
                port.grant(grant, 0, late, 10, 0)
                case.plan(port.port, RESULT_LATE, 0, late, 0)
                gap += 8
            following = last_word + 1 + gap + moved.preamble
            if following - behind.preamble > last_word:
                raise SystemExit(f"{case.name}: port {port.port} opens on time without the WINDOW write")
            port.hit(grant, 0, following, 10, 3, moved)
            w[port.port] = following + moved.guard + 20
        high = case.write(write, profile_addr(3, 4), moved.registers()[4])
        if min(port.cycle(0, starts[port.port] + ahead.guard) for port in ports) < high + 8:
            raise SystemExit(f"{case.name}: the window ahead closes before the write at {write} ends")
        behind = moved
        cycle = max(port.cycle(0, w[port.port]) for port in ports)
    case.label = ""
    last = max(port.cycle(0, w[port.port] + 40) for port in ports)
    done = read_stats(case, last, range(PORTS), [HITS, MISSES])
    case.finish(done + 20)
    return case


def case_gaps():
    case = Case("gaps", 6, 16000, OPTION_LATENCY)
    case.flag_accepts = True
    profile = BASE
    sweep = {n: Profile(PATTERNS[n + 2], scale=280, err_limit=8, tol=0) for n in (1, 2, 3)}
    ready = case.prologue({0: profile, **sweep})
    marker = ready - MARKER_TO_WORD + 40
    case.marker(marker, 0)
    origins = case.origin(marker)
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]
    phases = [(0, 23), (23, 0), (11, 1), (0, 12), (23, 5), (7, 23), (17, 0), (1, 22)]
    after = [(1, 2), (2, 3), (3, 1), (1, 0), (2, 0), (3, 2), (0, 4), (4, 1)]
    last = 0
    for port, pair, gaps in zip(ports, phases, after):
        t = 60
        for phase, gap in zip(pair, gaps):
            delimiter = port.absolute(0, t)
            if gap:
                case.add_gap(port.port, delimiter + 1, gap)
            for _ in range(4):
                case.add_gap(port.port, delimiter + case.rng.randint(2, 40), case.rng.randint(1, 3))
            t += 80

    # every phase on every port, with the hard errors of each phase spread over all its terms
    windows = [[] for _ in range(PORTS)]
    for port in ports:
        t = 240
        for index in range(LANES):
            phase = (5 * index + 7 * port.port) % LANES
            terms = list(range(DELIMITER_BITS))
            case.rng.shuffle(terms)
            while terms:
                count = min(len(terms), case.rng.randint(1, 8))
                number = case.rng.randint(1, 3)
                windows[port.port].append((t, phase, sorted(terms[:count]), number))
                terms = terms[count:]
                if case.rng.random() < 0.5:
                    word = port.absolute(0, t) + case.rng.randint(-profile.preamble, 4)
                    case.add_gap(port.port, word, case.rng.randint(1, 3))
                t += profile.preamble + profile.guard + 2
    for port, pair in zip(ports, phases):
        t = 60
        for phase in pair:
            port.hit(300, 0, t, 45, 0, profile, phase=phase)
            t += 80
        for t, phase, terms, number in windows[port.port]:
            window = sweep[number]
            port.hit(port.lead(0, t, window), 0, t, 1, number, window, phase=phase, flips=terms, strength=(4, 7),
                     errors=len(terms), hard=True, position=True)
        last = max(last, port.cycle(0, t + 40))

    # phases one and two apart in a tie or within 3 of it. With a pattern of period 1 or 2 the phase one
    # period earlier sees the same delimiter less its last terms, whose magnitudes set the difference.
    periodic = {1: Profile(PATTERN_MASK, scale=511, est_log2=1, err_limit=0, tol=0, preamble=4, guard=1),
                2: Profile(0x55555555 & PATTERN_MASK, scale=511, est_log2=1, err_limit=2, tol=0, preamble=4, guard=1)}
    cycle = last
    for number, values in periodic.items():
        cycle = case.configure(cycle, number, values)
    rng = case.rng
    for port in ports:
        t = 0
        while port.open_cycle(0, t, periodic[1]) < cycle + 100:
            t += 10
        cases = [(1, phase, difference) for phase in range(1, LANES) for difference in range(3)]
        cases += [(2, phase, difference) for phase in range(2, LANES) for difference in range(4)]
        rng.shuffle(cases)
        for number, phase, difference in cases:
            values = periodic[number]
            t += values.preamble
            if number == 1:
                tail = [rng.choice((0, 3)), difference]
                if difference:
                    winner = phase
                else:
                    winner = phase - 2 if tail[0] == 0 and phase >= 2 else phase - 1
            else:
                last_term = rng.randint(0, difference)
                tail = [difference - last_term, last_term]
                winner = phase if difference else phase - 2
            magnitudes = [7, 7] + [rng.randint(3, 7) for _ in range(DELIMITER_BITS - 4)] + tail
            port.hit(port.lead(0, t, values), 0, t, 1, number, values, phase=phase, magnitudes=magnitudes,
                     plan=False)
            # strong estimate words put T above every peak, and the rest of the window is silent
            estimate = LANES * (port.absolute(0, t) - values.preamble)
            case.put(port.port, estimate, [(symbol & 8) | 7 for symbol in case.preamble_symbols(estimate, 2 * LANES)])
            first = LANES * port.absolute(0, t) + phase - DELIMITER_BITS + 1
            case.put(port.port, estimate + 2 * LANES, [0] * (first - estimate - 2 * LANES))
            case.put(port.port, first + DELIMITER_BITS, [0] * (LANES - 1 - phase))
            case.plan(port.port, RESULT_HIT, 0, t, winner, peak=sum(magnitudes))
            t += values.guard + 3
        last = max(last, port.cycle(0, t + 40))
    done = read_stats(case, last + 40, range(PORTS), [HITS])
    case.finish(done + 20)
    return case


def case_timing():
    case = Case("timing", 7, 16000, OPTION_LATENCY)
    profile = Profile(PATTERNS[0], tol=3)
    ready = case.prologue({0: profile})
    marker = ready - MARKER_TO_WORD + 40
    case.marker(marker, 0)
    origins = case.origin(marker)
    for port in range(PORTS):
        for word in range(origins[port], origins[port] + 6000):
            if case.rng.random() < 0.18:
                case.add_gap(port, word, case.rng.randint(1, 3))
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]
    case.control(200, CTRL_GRANT_GAPS, 1)

    def traffic(ports, frame, t, count, grant_cycle):
        for index in range(count):
            w = t + index * (profile.preamble + 40)
            for port in ports:
                if case.rng.random() < 0.8:
                    arrival = case.rng.randint(-profile.tol, profile.tol)
                    port.hit(grant_cycle, frame, w, case.rng.randint(12, 30), 0, profile, arrival)
                else:
                    port.miss(grant_cycle, frame, w, 20, 0, profile, fill="preamble")
        return t + count * (profile.preamble + 40)

    t_end = traffic(ports, 0, 40, 8, 300)
    second = max(port.cycle(0, t_end + 20) for port in ports)
    second = max(second, marker + 1000)

    # a marker several words off the count re-origins every port at word 0 of frame 1
    case.marker(second, 1)
    origins = case.origin(second)
    moved = [Port(case, port, origins[port], frame=1) for port in range(PORTS)]
    grant_cycle = second + 10
    t_end = traffic(moved, 1, 60, 6, grant_cycle)
    last = max(port.cycle(1, t_end + 20) for port in moved)

    # markers far off the count, each one or two words before a waiting descriptor's open word. With the
    # next frame number the descriptor is late, with the same one it opens on its word of the new count,
    # and a burst on the old open word must not be forwarded.
    cycle = max(last, second + 1000)
    frame = 1
    for later, shift in ((True, 0), (False, 0), (True, 1), (False, 1)):
        number = (frame + 1) % 4 if later else frame
        marked = [case.first_word_at(port.port, cycle + MARKER_TO_WORD) for port in moved]
        renamed = [Port(case, port.port, marked[port.port], frame=number) for port in moved]
        grant = cycle - 400
        close = cycle
        for port, new_port in zip(moved, renamed):
            case.label = f"re-origin to frame {number}"
            open_word = marked[port.port] - port.origin + 1 + (port.port + shift) % 2
            start = open_word + profile.preamble
            case.burst(port.port, port.absolute(frame, open_word), port.absolute(frame, start),
                       case.rng.randrange(LANES), 10, profile.pattern, flag=False)
            if later:
                port.grant(grant, frame, start, 10, 0)
                case.plan(port.port, RESULT_LATE, frame, start, 0)
            else:
                new_port.hit(grant, frame, start, 10, 0, profile)
                close = max(close, new_port.cycle(frame, start + profile.guard))
        case.marker(cycle, number)
        frame = number
        moved = renamed
        cycle = max(cycle + 1000, close + 500)

    # markers with the same frame number move the count far back inside a long window, after its delimiter,
    # and the next descriptor opens on its word of the new count. In the first round its start lies at or
    # before the window's last word in the old count, so it is granted only after the jump, because before
    # it the descriptor would be decided late while the window is open. In the second it waits behind the
    # window with its start past that word.
    wide = replace(profile, guard=64)
    cycle = case.configure(cycle, 1, wide) + 100
    marked_index = 20
    for queued in (False, True):
        case.label = "re-origin in an open window"
        marker = max(cycle + 200, max(port.cycle(frame, 1020) for port in moved) - MARKER_TO_WORD)
        marked = [case.first_word_at(port.port, marker + MARKER_TO_WORD) for port in moved]
        renamed = [Port(case, port.port, marked[port.port], frame=frame) for port in moved]
        grant = marker - 400
        close = marker
        for port, new_port in zip(moved, renamed):
            old_word = marked[port.port] - port.origin
            start = old_word - marked_index + wide.preamble
            last_word = start + wide.guard
            port.hit(grant, frame, start, 10, 1, wide, arrival=case.rng.randint(-wide.tol, 0))
            if queued:
                next_start = last_word + 40
                new_port.hit(grant, frame, next_start, 10, 0, profile)
            else:
                next_start = 100
                jump = case.word_cycle(port.port, marked[port.port])
                new_port.hit(jump + 1, frame, next_start, 10, 0, profile)
            close = max(close, new_port.cycle(frame, next_start + profile.guard))
        case.marker(marker, frame)
        moved = renamed
        cycle = max(marker + 1000, close + 300)
    case.label = ""
    last = cycle
    done = read_stats(case, last + 40, range(PORTS), [SLIPS])
    done = read_stats(case, done, [0, 5], [HITS, MISSES])
    case.finish(done + 20)
    return case


def case_frames():
    case = Case("frames", 12, 276000, OPTION_LATENCY)
    profile = BASE
    wide = replace(BASE, guard=64)
    ready = case.prologue({0: profile, 1: wide})
    # one gearbox phase for every port, so that a later marker marks the same word on all of them
    case.same_gearbox()
    first = ready + 40
    case.marker(first, 0)
    origins = case.origin(first)
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]

    # later markers on word 129,599 and on word 1, both within the tolerance and spaced by a frame
    markers = [first, ports[0].cycle(1, -1) - MARKER_TO_WORD, ports[0].cycle(2, 1) - MARKER_TO_WORD]
    case.marker(markers[1], 1)
    case.marker(markers[2], 2)

    # windows on words 0 to 3 of the first frame, granted before the first marker
    case.label = "first frame"
    for port in ports:
        port.hit(250, 0, port.port % 4 + profile.preamble, 5, 0, profile)
    case.label = ""

    # window opening in the previous frame (S < P), and a grant at word 0
    ports[0].hit(300, 1, 10, 30, 0, profile)
    ports[1].hit(300, 1, 0, 30, 0, profile)
    # sparse port: the frame 1 grant must wait for frame 1
    ports[2].hit(300, 0, 2000, 30, 0, profile)
    # window and burst across the frame boundary
    ports[3].hit(300, 0, FRAME_WORDS - 5, 40, 0, profile)
    # a grant two frames ahead is late
    case.grant(300, 4, 2, 100, 20, 0)
    case.plan(4, RESULT_LATE, 2, 100, 0)
    # a window on every port after each later marker shows the word count unchanged
    for port in ports:
        port.hit(300, 1, 300 + 20 * port.port, 30, 0, profile)
    ports[2].hit(300, 1, 5000, 30, 0, profile)
    write = markers[1] + 5000

    # three windows back to back at the end of frame 1
    # The middle one closes 12 words before the boundary, which the first one's guard would cross, and
    # the frame 2 window behind it opens in frame 1 with its delimiter one word after its last word.
    edge_start = FRAME_WORDS - 20
    next_start = edge_start + profile.guard + 1 + profile.preamble - FRAME_WORDS
    for port in ports:
        port.hit(write, 1, edge_start - profile.preamble - 1 - wide.guard, 4, 1, wide)
        port.hit(write, 1, edge_start, 4, 0, profile)
        next_open = port.absolute(2, next_start) - profile.preamble
        past_last = port.absolute(2, next_start + profile.guard + 1)
        case.burst(port.port, next_open, past_last, case.rng.randrange(LANES), 4, profile.pattern, flag=False)
        port.grant(write, 2, next_start, 30, 0)
        case.plan(port.port, RESULT_MISS)

    # grants of frame 2, written during frame 1
    for port in ports[:4]:
        port.hit(write, 2, 200 + 40 * port.port, 30, 0, profile)
    for port in ports[5:]:
        port.hit(write, 2, 300 + 40 * port.port, 30, 0, profile)
    ports[4].hit(write, 2, 40, 30, 0, profile)

    last = max(port.cycle(2, 700) for port in ports)
    done = read_stats(case, last, range(PORTS), [SLIPS])
    done = read_stats(case, done, [0, 2, 4], [HITS, LATE])
    case.finish(done + 20)
    return case


def case_ring():
    case = Case("ring", 8, 16000, OPTION_LATENCY)
    profile = BASE
    short = Profile(PATTERNS[1], est_log2=1, tol=0, preamble=4, guard=3)
    ready = case.prologue({0: profile, 2: short})
    marker = ready + 200
    origins = case.origin(marker)
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]

    # ports 0 and 1 write ahead of port 6, whose 300 grants then fill its ring
    grant_cycle = 200
    ports[0].hit(grant_cycle, 0, 400, 30, 0, profile)
    ports[1].hit(grant_cycle + 1, 0, 420, 30, 0, profile)
    grant_cycle += 2
    base = 200
    for index in range(300):
        case.grant(grant_cycle + index, 6, 0, base + 8 * index, 4, 2)
        case.plan(6, RESULT_MISS, 0)
    # sparse port, written behind the stall: the frame 1 grant must not open on the frame 0 burst
    ports[2].hit(grant_cycle + 300, 0, 900, 30, 0, profile)
    case.grant(grant_cycle + 301, 2, 1, 1500, 30, 0)
    case.burst(2, ports[2].absolute(0, 1500 - profile.preamble), ports[2].absolute(0, 1500), 7, 30,
               profile.pattern, flag=False)

    # ring, tile queue and input buffer take 261 of port 6, then the stream stalls until the marker gives the tile a word time
    stalled = grant_cycle + 260 + 40
    case.control(stalled, CTRL_GRANT_COUNT, 263, 263)
    case.control(stalled, CTRL_GRANT_STALL, marker - stalled - 4)
    case.read(max(stalled, ready), STATUS_ADDR)
    case.marker(marker, 0)

    # core reset mid-frame with grants still queued on port 7, then a new table
    t_reset = base + 8 * 300 + 200
    for index in range(6):
        case.grant(grant_cycle + 302 + index, 7, 0, t_reset + 400 + 60 * index, 30, 0)
    reset_cycle = ports[0].cycle(0, t_reset)
    fall, rise = case.core_reset(reset_cycle, 0.29)
    ready = case.configure(rise + 120, 0, profile)
    marker2 = ready + 100
    case.marker(marker2, 1)
    origins = case.origin(marker2)
    fresh = [Port(case, port, origins[port], frame=1) for port in range(PORTS)]
    fresh[7].hit(rise + 200, 1, 300, 30, 0, profile)
    fresh[7].hit(rise + 201, 1, 400, 30, 0, profile)
    fresh[0].hit(rise + 202, 1, 350, 30, 0, profile)
    last = max(port.cycle(1, 480) for port in fresh)

    # each ring is written while its tile takes late descriptors from it, so that reads meet writes
    case.control(last, CTRL_GRANT_GAPS, 1)
    cycle = last + 10
    for port in fresh:
        for index in range(24):
            start = 20 + 8 * index
            port.grant(cycle + index, 1, start, 4, 0)
            case.plan(port.port, RESULT_LATE, 1, start, 0)
        cycle += 60
    t = 0
    while min(port.open_cycle(1, t, profile) for port in fresh) < cycle + 300:
        t += 20
    for port in fresh:
        for index in range(3):
            port.hit(port.last_grant + 1, 1, t + 40 * index, 20, 0, profile)
    last = max(port.cycle(1, t + 140) for port in fresh)

    # short windows back to back while the next frame's grants for the same port arrive in every cycle
    # the stream allows: each freed queue entry must still be refilled from the ring in time
    case.control(last, CTRL_GRANT_GAPS, 0)
    quick = Profile(PATTERNS[1], scale=511, est_log2=0, err_limit=0, tol=0, preamble=3, guard=4)
    cycle = case.configure(last, 2, quick)
    period = quick.preamble + quick.guard + 1
    for port in fresh:
        t = 0
        while port.open_cycle(1, t, quick) < cycle + 150:
            t += 10
        for index in range(12):
            port.grant(cycle, 1, t + period * index, 1, 2)
            case.plan(port.port, RESULT_MISS, 1)
        first = port.open_cycle(1, t, quick)
        for index in range(80):
            port.grant(first - 4 + index, 2, 1000 + 40 * index, 20, 0)
        cycle = port.cycle(1, t + period * 12) + 40
    done = read_stats(case, cycle + 100, range(PORTS), [GRANTS, HITS, MISSES, LATE])
    case.finish(done + 20)
    return case


def case_resets():
    case = Case("resets", 9, 140000)
    profile = BASE
    ready = case.prologue({0: profile})
    marker = ready - MARKER_TO_WORD + 40
    case.same_gearbox()
    case.marker(marker, 0)
    origins = case.origin(marker)
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]

    # traffic, with presetn alone in the middle of an apb access
    for port in ports:
        for index in range(4):
            port.hit(300, 0, 40 + 70 * index, 40, 0, profile)
    mid = ports[0].cycle(0, 150)
    case.access(APB_WRITE_APB_RESET, mid, CONTROL_ADDR, 0xFF, err=ERR_ANY, delay=2, model=False)
    case.access(APB_READ, mid, ID_ADDR, err=ERR_LOW, mode=DATA_EXACT, start=START_APB_RISE, data=0x42444401,
                model=False)

    # core reset alone while bursts are forwarded and every port reports
    for port in ports:
        port.hit(300, 0, 400, 60, 0, profile, plan=False)
    t_fall = ports[0].cycle(0, 400 + profile.guard) + 16
    fall, rise = reset_cycles(t_fall, 0.37, RESET_NS)
    for port in ports:
        case.plan(port.port, RESULT_HIT, 0)
    case.core_reset(t_fall, 0.37)
    for index in range(4):
        case.grant(fall + index, index, 0, 5000, 10, 0, reset_edge=True)
    case.grant(rise, 3, 0, 900, 20, 0)
    case.access(APB_READ, fall, ID_ADDR, err=ERR_ANY, mode=DATA_EXACT, start=START_CORE_RISE, data=0x42444401,
                model=False)
    ready = case.configure(rise + 150, 0, profile)
    marker2 = ready + 40
    case.marker(marker2, 0)
    origins = case.origin(marker2)
    fresh = [Port(case, port, origins[port]) for port in range(PORTS)]
    case.burst(3, fresh[3].absolute(0, 900 - 16), fresh[3].absolute(0, 900), 4, 20, profile.pattern)
    case.plan(3, RESULT_HIT, 0, 900, 4)
    for port in fresh:
        port.hit(marker2 + 100, 0, 1000, 30, 0, profile)
    done = max(port.cycle(0, 1100) for port in fresh)
    done = read_stats(case, done, range(PORTS), [HITS])

    # a core reset in each cycle of an apb write, then a read of CONTROL
    cycle = done + 50
    for delay in range(0, 72):
        case.access(APB_WRITE_CORE_RESET, cycle, CONTROL_ADDR, 0xA5, err=ERR_ANY, delay=delay, model=False)
        case.sweep_resets.append(case.apb_free)
        cycle = case.read(case.apb_free + 60, CONTROL_ADDR, err=ERR_LOW, mode=DATA_EXACT, data=0xFF,
                          model=False)

    # a core reset at each clk edge of an ID read, from its setup phase to past its completion. The read
    # ends in apb_slverr or returns ID, and the CONTROL read after it must not take the cut read's response.
    for delay in range(0, 128):
        case.access(APB_READ_CORE_RESET, cycle, ID_ADDR, 0x42444401, err=ERR_ANY, mode=DATA_EXACT, delay=delay,
                    model=False)
        case.sweep_resets.append(case.apb_free)
        cycle = case.read(case.apb_free, CONTROL_ADDR, err=ERR_LOW, mode=DATA_EXACT, data=0xFF, model=False)

    # presetn in each cycle of an apb write, then an access as presetn rises
    for delay in range(0, 10):
        case.access(APB_WRITE_APB_RESET, cycle, CONTROL_ADDR, 0x5A, err=ERR_ANY, delay=delay, model=False)
        case.access(APB_READ, cycle, CONTROL_ADDR, err=ERR_LOW, mode=DATA_EITHER, data=0xFF, alt=0x5A,
                    start=START_APB_RISE, model=False)
        cycle = case.write(case.apb_free, CONTROL_ADDR, 0xFF)

    # a core reset 1 to 16 cycles after a window's last word meets the report as it is made, with every
    # offset on every port
    case.flag_accepts = True
    for epoch in range(16):
        ready = case.configure(cycle, 0, profile)
        marker = ready + 20
        case.marker(marker, 0)
        origins = case.origin(marker)
        reset_cycle = marker + MARKER_TO_WORD + 160
        fall = reset_cycles(reset_cycle, 0.13, RESET_NS)[0]
        for port in [Port(case, port, origins[port]) for port in range(PORTS)]:
            close = reset_cycle - 16 + (epoch + 5 * port.port) % 16
            last = case.first_word_at(port.port, close) - port.origin
            start = last - profile.guard
            phase = port.hit(marker + 10, 0, start, 4, 0, profile, plan=False)
            if port.cycle(0, last) + 1 <= fall + RESET_QUIET:
                case.plan(port.port, RESULT_HIT, 0, start, phase)
        fall, rise = case.core_reset(reset_cycle, 0.13)
        cycle = rise + 150

    # profiles written before a core reset and only in part after it, so the rest must be zero again
    before = {0: Profile(PATTERNS[4], scale=260, err_limit=3, tol=2, preamble=18, guard=9),
              1: Profile(PATTERNS[5], scale=310, est_log2=2, err_limit=2, tol=1, preamble=14, guard=12),
              2: Profile(PATTERNS[1], scale=280, err_limit=4, tol=3, preamble=20, guard=10),
              3: Profile(PATTERNS[2], scale=290, err_limit=3, tol=2, preamble=16, guard=11)}
    for number, values in before.items():
        cycle = case.configure(cycle, number, values)
    fall, rise = case.core_reset(cycle + 40, 0.29)
    cycle = rise + 150
    kept = {0: 0, 1: 2, 2: 3, 3: 3}
    after = {number: replace(values, **{0: dict(pattern=0), 2: dict(scale=0, est_log2=0),
                                          3: dict(err_limit=0, tol=0)}[kept[number]])
             for number, values in before.items()}
    for number, values in before.items():
        for register, value in enumerate(values.registers()):
            if register not in (1, kept[number]):
                cycle = case.write(cycle, profile_addr(number, register), value)
    marker = cycle + 20
    case.marker(marker, 0)
    origins = case.origin(marker)
    fresh = [Port(case, port, origins[port]) for port in range(PORTS)]
    last = 0
    for port in fresh:
        w = 40
        for index in range(4):
            number = (port.port + index) % 4
            values = after[number]
            t = w + values.preamble
            grant = marker + 10
            if number == 0:
                # with pattern 0 every delimiter bit is a hard 0
                port.hit(grant, 0, t, 4, number, values, plan=False)
                case.plan(port.port, RESULT_HIT, 0, t, None, errors=0)
            elif number == 1:
                # with threshold 0 any positive peak in the tolerance passes the soft check
                port.hit(grant, 0, t, 4, number, values, flips=values.err_limit + 1, strength=(1, 2), plan=False)
                case.plan(port.port, RESULT_HIT, 0, None, None, soft=True)
            elif number == 2:
                # with limit and tolerance 0 a late delimiter with one error passes the soft check alone
                phase = port.hit(grant, 0, t, 4, number, values, arrival=1, flips=1, strength=(6, 7), plan=False)
                case.plan(port.port, RESULT_MISS, 0, t + 1, phase, errors=1, hard=False, position=False)
            else:
                phase = port.hit(grant, 0, t, 4, number, values, flips=1, strength=(6, 7), plan=False)
                case.plan(port.port, RESULT_HIT, 0, t, phase, errors=1, hard=False, position=True)
            w = t + values.guard + 8
        last = max(last, port.cycle(0, w + 20))
    cycle = read_stats(case, last, range(PORTS), [HITS, MISSES])
    case.finish(cycle + 20)
    return case


def case_apb():
    case = Case("apb", 10, 40000)
    profile = BASE
    ready = case.prologue({0: profile})
    cycle = ready
    cycle = case.read(cycle, ID_ADDR)
    cycle = case.read(cycle, CONTROL_ADDR)
    cycle = case.read(cycle, STATUS_ADDR)
    cycle = case.read(cycle, ID_ADDR | 3)
    cycle = case.write(cycle, CONTROL_ADDR | 2, 0x5A)
    cycle = case.read(cycle, CONTROL_ADDR)
    cycle = case.write(cycle, CONTROL_ADDR, 0xFF)
    cycle = case.write(cycle, ID_ADDR, 0x1234)
    cycle = case.write(cycle, STATUS_ADDR, 0)
    cycle = case.read(cycle, profile_addr(0, 0))
    cycle = case.read(cycle, profile_addr(1, 2, 6))
    cycle = case.write(cycle, profile_addr(0, 1), 0xFF)
    for addr in (0x00C, 0x0FC, 0x114, 0x180, 0x1FC, 0x21C, 0x600, 0x7FC, 0x818, 0x8FC, 0x900, 0xFFC):
        cycle = case.read(cycle, addr)
        cycle = case.write(cycle, addr, 0)

    # port 2 disabled: its grants are taken and discarded
    cycle = case.write(cycle, CONTROL_ADDR, 0xFB)
    marker = cycle + 40
    case.marker(marker, 0)
    origins = case.origin(marker)
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]
    grant_cycle = cycle
    case.grant(grant_cycle, 2, 0, 200, 20, 0)
    case.grant(grant_cycle + 1, 2, 0, 300, 20, 0)
    ports[1].hit(grant_cycle + 2, 0, 200, 20, 0, profile)
    ports[1].hit(grant_cycle + 3, 0, 300, 20, 0, profile)
    ports[1].miss(grant_cycle + 4, 0, 400, 20, 0, profile, fill="noise")
    case.grant(grant_cycle + 5, 1, 0, 10, 20, 0)
    case.plan(1, RESULT_LATE, 0, 10, 0)
    cycle = max(ports[1].cycle(0, 460), cycle + 200)
    cycle = read_stats(case, cycle, [1, 2], [HITS, MISSES, LATE, GRANTS])
    cycle = case.write(cycle, CONTROL_ADDR, 0xFF)

    # write-to-clear, then counting on from zero
    cycle = case.write(cycle, stats_addr(1, HITS), 0)
    cycle = case.write(cycle, stats_addr(1, GRANTS), 0xFFFFFFFF)
    cycle = read_stats(case, cycle, [1], [HITS, MISSES, GRANTS])
    t = 0
    while ports[1].open_cycle(0, t, profile) < cycle + 100:
        t += 50
    ports[1].hit(cycle, 0, t, 20, 0, profile)
    ports[2].hit(cycle + 1, 0, t, 20, 0, profile)
    cycle = max(ports[1].cycle(0, t + 60), ports[2].cycle(0, t + 60))
    cycle = read_stats(case, cycle, [1, 2], [HITS, GRANTS])
    cycle = case.read(cycle, STATUS_ADDR)

    # accesses back to back and one to three idle cycles apart, mixing the core round trip with errors
    rng = case.rng
    for index, gap in enumerate((0, 0, 1, 0, 2, 3, 0, 1)):
        port = index % PORTS
        value = rng.getrandbits(8)
        case.chain(APB_WRITE, CONTROL_ADDR, value, gap)
        case.chain(APB_READ, CONTROL_ADDR, gap=gap)
        case.chain(APB_READ, ID_ADDR, gap=gap)
        case.chain(APB_READ, rng.choice((0x00C, 0x180, 0x900)), gap=gap)
        case.chain(APB_READ, CONTROL_ADDR, gap=gap)
        case.chain(APB_WRITE, ID_ADDR, value, gap)
        case.chain(APB_READ, STATUS_ADDR, gap=gap)
        case.chain(APB_READ, stats_addr(port, GRANTS), gap=gap)
        case.chain(APB_WRITE, stats_addr(port, GRANTS), 0, gap)
        case.chain(APB_READ, stats_addr(port, GRANTS), gap=gap)
        case.chain(APB_WRITE, profile_addr(index % 4, 4, port), rng.getrandbits(32), gap)
        case.chain(APB_READ, profile_addr(index % 4, 4, port), gap=gap)
        case.chain(APB_WRITE, CONTROL_ADDR, value ^ 0xFF, gap)
        cycle = case.chain(APB_READ, CONTROL_ADDR, gap=gap)
    cycle = case.write(cycle, CONTROL_ADDR, 0xFF)
    cycle = case.read(cycle, CONTROL_ADDR)
    case.finish(cycle + 20)
    return case


SHORT_PROFILES = {
    1: Profile(PATTERNS[3], scale=511, est_log2=0, err_limit=2, tol=0, preamble=3, guard=0),
    2: Profile(PATTERNS[4], scale=511, est_log2=0, err_limit=6, tol=0, preamble=3, guard=1),
    3: Profile(PATTERNS[5], scale=480, est_log2=1, err_limit=4, tol=0, preamble=4, guard=0),
}


def case_reports():
    case = Case("reports", 11, 16000)
    profile = BASE
    ready = case.prologue({0: profile, **SHORT_PROFILES})
    case.same_gearbox()
    marker = ready - MARKER_TO_WORD + 40
    case.marker(marker, 0)
    origins = case.origin(marker)
    ports = [Port(case, port, origins[port]) for port in range(PORTS)]
    spacing = profile.preamble + profile.guard + 30

    def round_of_reports(t, members, grant_cycle):
        for port in ports:
            if port.port in members:
                port.hit(grant_cycle, 0, t, 10, 0, profile)
        return ports[0].cycle(0, t + profile.guard)

    # round robin among simultaneous reports
    t = 40
    groups = [range(8), [1, 3, 4, 6], range(8), [0, 5, 7], [2, 6]]
    for members in groups:
        close = round_of_reports(t, members, 300)
        mask = sum(1 << port for port in members)
        case.control(close - 6, CTRL_ROUND_ROBIN, mask)
        t += spacing

    # ready held low: the fifo fills and the rest are dropped
    hold = ports[0].cycle(0, t - profile.preamble - 4)
    case.control(hold, CTRL_REPORT_READY, 0)
    case.control(hold, CTRL_DROPS_ALLOWED, 1)
    case.control(hold, CTRL_DELIVERED_MARK)
    for _ in range(3):
        round_of_reports(t, range(8), 300)
        t += spacing
    release = ports[0].cycle(0, t) + 40
    case.control(release, CTRL_REPORT_READY, 1)
    case.control(release + 60, CTRL_DELIVERED_MIN, 8)
    case.syncs.append(release + 60)
    case.control(release + 60, CTRL_REPORT_SYNC)
    case.control(release + 61, CTRL_DROPS_ALLOWED, 0)
    cycle = release + 70
    for port in range(PORTS):
        cycle = case.access(APB_READ_DROPS, cycle, stats_addr(port, DROPS), 0, err=ERR_LOW, mode=DATA_EXACT,
                            model=False)
    cycle = read_stats(case, cycle, [0, 7], [HITS])

    # a ready that comes and goes, with no drops
    case.control(cycle, CTRL_REPORT_READY, 2 | (128 << 8))
    t = 0
    while ports[0].open_cycle(0, t, profile) < cycle + 100:
        t += 10
    for _ in range(4):
        round_of_reports(t, range(0, 8, 2), cycle - 500)
        round_of_reports(t + 12, range(1, 8, 2), cycle - 500)
        t += spacing + 12

    # late descriptors queued behind an open window, so that their reports are made before the
    # window's own report and must wait for it
    rng = case.rng
    P, G = profile.preamble, profile.guard
    case.control(ports[0].cycle(0, t + 20), CTRL_REPORT_READY, 1)
    last = 0
    for port in ports:
        u = t + 40
        for group in range(6):
            lates = 1 + (port.port + group) % 3
            grant = port.open_cycle(0, u, profile) - 200
            port.hit(grant, 0, u, 10, 0, profile)
            for index in range(lates):
                kind = rng.randrange(3)
                frame = (0, 2, 3)[kind]
                start = u - 1 - index if kind == 0 else rng.randrange(FRAME_WORDS)
                port.grant(grant, frame, start, 10, 0)
                case.plan(port.port, RESULT_LATE, frame, start, 0)
            # each late descriptor ahead of it may hold the next window back by 8 cycles
            u += G + 1 + 8 * lates + rng.randint(0, 4) + P
            port.hit(grant, 0, u, 10, 0, profile)
            u += G + rng.randint(1, 30) + P


        # windows of four and five words back to back: their reports are made less than 8 cycles apart,
        # and each outcome rests on the window's own error limit
        case.flag_accepts = True
        u += 20
        for group in range(10):
            numbers = [rng.choice(list(SHORT_PROFILES)) for _ in range(rng.randint(2, 4))]
            limits = [SHORT_PROFILES[number].err_limit for number in numbers]
            for index, number in enumerate(numbers):
                values = SHORT_PROFILES[number]
                others = [limit for limit in limits[max(0, index - 1):index + 2] if limit != values.err_limit]
                if others:
                    other = rng.choice(others)
                    errors = rng.randint(min(other, values.err_limit) + 1, max(other, values.err_limit))
                else:
                    errors = rng.randint(0, 7)
                start = u + values.preamble
                grant = port.open_cycle(0, start, values) - 200
                phase = port.hit(grant, 0, start, 1, number, values, flips=errors, strength=(6, 7), plan=False)
                # strong estimate words put T above any peak, so the hard check alone decides
                estimate = LANES * (port.absolute(0, start) - values.preamble)
                words = 1 << values.est_log2
                case.put(port.port, estimate, [(symbol & 8) | 7 for symbol in
                                               case.preamble_symbols(estimate, LANES * words)])
                hard = errors <= values.err_limit
                case.plan(port.port, RESULT_HIT if hard else RESULT_MISS, 0, start, phase, errors=errors,
                          hard=hard, soft=False, position=True)
                u = start + values.guard + 1
            if rng.random() < 0.5:
                case.add_gap(port.port, port.absolute(0, u - rng.randint(1, 8)), rng.randint(1, 3))
            u += rng.randint(16, 24)

        # a late descriptor between two windows does not move the second one, which opens on the word
        # right after the first one's last word
        u += P
        grant = port.open_cycle(0, u, profile) - 200
        port.hit(grant, 0, u, 1, 0, profile)
        port.grant(grant, 0, u - 1, 1, 0)
        case.plan(port.port, RESULT_LATE, 0, u - 1, 0)
        u += G + 1 + P
        port.hit(grant, 0, u, 1, 0, profile)
        u += G + 20
        last = max(last, port.cycle(0, u + 20))
    last += 60
    case.finish(last)
    return case


CASES = {
    "peak": case_peak,
    "idle": case_idle,
    "partial": case_partial,
    "windows": case_windows,
    "config": case_config,
    "gaps": case_gaps,
    "timing": case_timing,
    "ring": case_ring,
    "resets": case_resets,
    "apb": case_apb,
    "reports": case_reports,
    "frames": case_frames,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    names = args.names or list(CASES)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        case = CASES[name]()
        case.simulate()
        text = case.encode()
        (out / f"{name}.hex").write_text(text)
        reports = sum(len([r for r in case.reports[p] if r not in (REPORT_EPOCH, REPORT_SYNC)])
                      for p in range(PORTS))
        print(f"{name}: {case.end} cycles, {len(case.grants)} grants, {reports} reports, "
              f"{len(case.accesses)} apb accesses, {len(text) // 1024} KiB")


if __name__ == "__main__":
    main()
