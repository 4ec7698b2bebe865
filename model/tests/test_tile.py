import random

import numpy as np
import pytest

from model.bdd_model import FRAME_WORDS, correlate, encode_grant
from model.bdd_model.tile import Window, parse_profile

from stream import L, Stream, configured_tile, forwarded, hit, late, profile_writes, reports, run_tile

# With the marker in cycle 0 and every cycle valid, word w of the frame is on eq_sym in cycle 62 + w and is
# stream word 62 + w. The default window (S = 20, P = 8, G = 4) opens on word 12 and closes after word 24.
START = 62
MARKER = {"frame_start": True, "frame_number": 1}


def events_with(grants: dict[int, int]) -> dict:
    events = {cycle: {"grant": grant} for cycle, grant in grants.items()}
    events.setdefault(0, {}).update(MARKER)
    return events


# detection and realignment

@pytest.mark.parametrize("phase", [0, 11, 23])
def test_delimiter_phase(phase):
    stream = Stream()
    delimiter_word = START + 20
    end = 24 * delimiter_word + phase
    stream.delimiter(end)
    stream.payload(end + 1, 24 * 10)
    tile = configured_tile()
    outputs, _ = run_tile(tile, stream, 120, events_with({0: encode_grant(20, 4, 0, 1)}))

    assert reports(outputs) == [hit(1, 20, phase, 224, 0, True, True, True)]

    # R_j is 11 cycles after A_j, offset k + 1
    expected = [(delimiter_word + 11 + j, j == 0, stream.realigned(delimiter_word + j, phase + 1))
                for j in range(4)]
    assert forwarded(outputs) == expected
    assert all(out.fec_sym == 0 and not out.fec_start for out in outputs if not out.fec_valid)


@pytest.mark.parametrize("phase", [5, 23])
def test_gap_after_delimiter_word(phase):
    # three invalid cycles: A_1 is 4 cycles after D, its lanes are used and R_1 follows A_1 by 11
    stream = Stream()
    delimiter_word = START + 20
    end = 24 * delimiter_word + phase
    stream.delimiter(end)
    stream.payload(end + 1, 24 * 10)
    tile = configured_tile()
    invalid = [83, 84, 85]
    outputs, word_cycles = run_tile(tile, stream, 120, events_with({0: encode_grant(20, 4, 0, 1)}), invalid)

    assert word_cycles[delimiter_word] == 82
    assert word_cycles[delimiter_word + 1] == 86
    assert reports(outputs) == [hit(1, 20, phase, 224, 0, True, True, True)]
    assert forwarded(outputs) == [
        (93, True, stream.realigned(delimiter_word, phase + 1)),
        (97, False, stream.realigned(delimiter_word + 1, phase + 1)),
        (98, False, stream.realigned(delimiter_word + 2, phase + 1)),
        (99, False, stream.realigned(delimiter_word + 3, phase + 1)),
    ]


def test_long_gap_zeroes_successor_lanes():
    # four invalid cycles: A_1 is 5 cycles after D, so the last 6 lanes of R_0 are zero
    stream = Stream()
    delimiter_word = START + 20
    end = 24 * delimiter_word + 5
    stream.delimiter(end)
    stream.payload(end + 1, 24 * 10)
    tile = configured_tile()
    outputs, word_cycles = run_tile(tile, stream, 120, events_with({0: encode_grant(20, 2, 0, 1)}),
                                    [83, 84, 85, 86])

    assert word_cycles[delimiter_word + 1] == 87
    assert forwarded(outputs) == [
        (93, True, stream.realigned(delimiter_word, 6, successor=False)),
        (98, False, stream.realigned(delimiter_word + 1, 6)),
    ]


def test_replacement_accept():
    # words 24 (peak 96), 28 (224) and 32 (224) pass soft and hard; only word 28 replaces
    stream = Stream()
    first = START + 24
    second = START + 28
    third = START + 32
    stream.delimiter(24 * first + 10, magnitude=3)
    stream.delimiter(24 * second + 4)
    stream.delimiter(24 * third + 4)
    tile = configured_tile(guard=20)
    outputs, _ = run_tile(tile, stream, 130, events_with({0: encode_grant(20, 6, 0, 1)}))

    assert reports(outputs) == [hit(1, 28, 4, 224, 0, True, True, False)]

    expected = [(first + 11 + j, j == 0, stream.realigned(first + j, 11)) for j in range(4)]
    expected += [(second + 11 + j, j == 0, stream.realigned(second + j, 5)) for j in range(6)]
    assert forwarded(outputs) == expected


def test_delimiter_in_last_window_word():
    stream = Stream()
    stream.delimiter(24 * (START + 24) + 9)
    tile = configured_tile()
    outputs, _ = run_tile(tile, stream, 120, events_with({0: encode_grant(20, 1, 0, 1)}))
    assert reports(outputs) == [hit(1, 24, 9, 224, 0, True, True, False)]
    assert forwarded(outputs) == [(START + 24 + 11, True, stream.realigned(START + 24, 10))]


def test_delimiter_after_window_is_a_miss():
    stream = Stream()
    stream.delimiter(24 * (START + 25) + 9)
    tile = configured_tile()
    outputs, _ = run_tile(tile, stream, 120, events_with({0: encode_grant(20, 1, 0, 1)}))
    assert [report["result"] for report in reports(outputs)] == [0]
    assert forwarded(outputs) == []


def test_words_zero_and_one_never_checked():
    # P = 4, E = 1: word 1 of the window would pass soft and hard, word 2 does
    for window_word, expected_result in ((1, 0), (2, 1)):
        stream = Stream()
        stream.delimiter(24 * (START + 16 + window_word) + 23)
        tile = configured_tile(preamble=4, guard=2, est_log2=0)
        outputs, _ = run_tile(tile, stream, 100, events_with({0: encode_grant(20, 1, 0, 1)}))
        results = reports(outputs)
        assert [report["result"] for report in results] == [expected_result]
        if expected_result:
            assert results[0] == hit(1, 18, 23, 224, 0, True, True, False)


# checks and reports

def test_soft_threshold_from_estimate():
    # preamble magnitude 2: M = 4 x 24 x 2 = 192, T = floor(48 x 384 / 256) = 72
    for magnitude, soft in ((2, False), (3, True)):
        stream = Stream()
        stream.alternating(24 * (START + 12), 24 * 8 - L, 2)
        stream.delimiter(24 * (START + 20) + 23, magnitude=magnitude)
        tile = configured_tile(scale=384)
        outputs, _ = run_tile(tile, stream, 100, events_with({0: encode_grant(20, 1, 0, 1)}))
        assert reports(outputs) == [hit(1, 20, 23, 32 * magnitude, 0, soft, True, True)]


def test_estimate_length_clamped():
    # est_log2 = 6 acts as 4: E = 16, M = 16 x 24, T = 24, so word 18 passes soft and hard
    stream = Stream()
    stream.alternating(24 * (START + 10), 24 * 16, 1)
    stream.delimiter(24 * (START + 28) + 12)
    tile = configured_tile(est_log2=6, preamble=20, guard=4)
    outputs, _ = run_tile(tile, stream, 120, events_with({0: encode_grant(30, 1, 0, 1)}))
    assert reports(outputs) == [hit(1, 28, 12, 224, 0, True, True, False)]


def test_miss_reports_strongest_checked_word():
    # two equal weak delimiters (magnitude 1, one bit wrong): peak 30, h 1, only soft passes
    stream = Stream()
    stream.delimiter(24 * (START + 26) + 6, magnitude=1, flipped=(17,))
    stream.delimiter(24 * (START + 29) + 6, magnitude=1, flipped=(17,))
    tile = configured_tile(guard=12)
    outputs, _ = run_tile(tile, stream, 120, events_with({0: encode_grant(20, 1, 0, 1)}))
    miss = hit(1, 26, 6, 30, 1, True, False, False)
    miss["result"] = 0
    assert reports(outputs) == [miss]
    assert forwarded(outputs) == []


def test_miss_without_checked_word():
    # P = 1 and G = 0 give words 0 and 1 only
    tile = configured_tile(preamble=1, guard=0, est_log2=0)
    outputs, _ = run_tile(tile, Stream(), 100, events_with({0: encode_grant(20, 1, 0, 1)}))
    assert [out.hit_data for out in outputs if out.hit_valid] == [0]


@pytest.mark.parametrize("length", [24, 32, 40])
def test_tile_correlator_matches_formula(length):
    # random soft symbols: the strongest checked word equals a search over every word and phase
    rng = random.Random(7)
    for _ in range(20):
        words = [rng.getrandbits(96) for _ in range(12)]
        symbols = [(word >> (4 * lane)) & 15 for word in words for lane in range(24)]
        pattern = rng.getrandbits(length)
        registers = [pattern & 0xFFFFFFFF, pattern >> 32, 0x1FF | (4 << 16), 0, 100]
        window = Window(None, parse_profile(registers, length), length)
        for number, word in enumerate(words):
            window.take_word((0, number), np.frombuffer(word.to_bytes(12, "little"), np.uint8))
        best = None
        for number in range(2, 12):
            for phase in range(24):
                peak, errors = correlate(symbols, pattern, length, number, phase)
                if best is None or peak > best[0]:
                    best = (peak, number, phase, errors)
        strongest = window.strongest
        assert (strongest[0], strongest[1][1], strongest[2], strongest[3]) == best


# grants and windows

def test_late_grants_keep_queue_order():
    stream = Stream()
    stream.delimiter(24 * (START + 40) + 2)
    tile = configured_tile()
    grants = {
        80: encode_grant(20, 1, 0, 1),
        81: encode_grant(500, 1, 0, 3),
        82: encode_grant(40, 1, 0, 1),
    }
    outputs, _ = run_tile(tile, stream, 140, events_with(grants))
    assert reports(outputs) == [late(1, 20), late(3, 500), hit(1, 40, 2, 224, 0, True, True, True)]


@pytest.mark.parametrize("grant_cycle, opens", [(START + 11, True), (START + 12, False)])
def test_grant_against_next_word(grant_cycle, opens):
    # the open word (12) is on eq_sym in cycle 74, so a grant pushed in cycle 73 is in time
    stream = Stream()
    stream.delimiter(24 * (START + 20) + 2)
    tile = configured_tile()
    outputs, _ = run_tile(tile, stream, 120, events_with({grant_cycle: encode_grant(20, 1, 0, 1)}))
    expected = hit(1, 20, 2, 224, 0, True, True, True) if opens else late(1, 20)
    assert reports(outputs) == [expected]


def test_back_to_back_windows():
    # the second window opens on word 25, right after the first closes on word 24
    stream = Stream()
    stream.delimiter(24 * (START + 20) + 3)
    stream.delimiter(24 * (START + 33) + 17)
    tile = configured_tile()
    grants = {0: encode_grant(20, 1, 0, 1), 1: encode_grant(33, 1, 0, 1)}
    outputs, _ = run_tile(tile, stream, 130, events_with(grants))
    assert reports(outputs) == [hit(1, 20, 3, 224, 0, True, True, True), hit(1, 33, 17, 224, 0, True, True, True)]


def test_no_window_before_first_marker():
    # the grant waits for the marker in cycle 40, which makes the word in cycle 102 word 0
    stream = Stream()
    stream.delimiter(24 * (102 + 20) + 3)
    tile = configured_tile()
    events = {5: {"grant": encode_grant(20, 1, 0, 1)}, 40: MARKER}
    outputs, _ = run_tile(tile, stream, 160, events)
    assert reports(outputs) == [hit(1, 20, 3, 224, 0, True, True, True)]


@pytest.mark.parametrize("open_word", [0, 1, 2, 3])
def test_window_on_first_words_after_marker(open_word):
    # the grant waits from cycle 5 for the marker in cycle 40, whose word 0 is in cycle 102
    stream = Stream()
    stream.delimiter(24 * (102 + open_word + 8) + 6)
    tile = configured_tile()
    events = {5: {"grant": encode_grant(open_word + 8, 1, 0, 1)}, 40: MARKER}
    outputs, _ = run_tile(tile, stream, 140, events)
    assert reports(outputs) == [hit(1, open_word + 8, 6, 224, 0, True, True, True)]


@pytest.mark.parametrize("with_late", [False, True])
def test_window_write_behind_open_window(with_late):
    # the window of S = 20 is open on words 12 to 24 when the write moves the next open word from
    # inside it to word 28, or to word 33 behind a late descriptor
    start = 45 if with_late else 40
    stream = Stream()
    stream.delimiter(24 * (START + 20) + 3)
    stream.delimiter(24 * (START + start) + 11)
    tile = configured_tile()
    for address, data in profile_writes(profile=2, preamble=30, guard=4):
        tile.cfg_write(address, data)
    grants = {0: encode_grant(20, 1, 0, 1)}
    if with_late:
        grants[1] = encode_grant(22, 1, 0, 1)
    grants[2] = encode_grant(start, 1, 2, 1)
    events = events_with(grants)
    events[START + 16] = {"cfg": (2 << 3 | 4, 12 | 4 << 16)}
    outputs, _ = run_tile(tile, stream, START + start + 20, events)
    expected = [hit(1, 20, 3, 224, 0, True, True, True)]
    if with_late:
        expected.append(late(1, 22))
    expected.append(hit(1, start, 11, 224, 0, True, True, True))
    assert reports(outputs) == expected


def test_fifth_grant_without_credit_is_lost():
    tile = configured_tile()
    for number in range(5):
        tile.step(False, 0, grant=encode_grant(100 + 20 * number, 1, 0, 1))
    assert tile.queued == 4
    assert tile.lost_grants == 1


def test_frame_wrap_window():
    # S = 3 < P = 8: the window opens on word 129,595 of frame 3 and the hit is word 3 of frame 0
    delimiter_cycle = START + FRAME_WORDS + 3
    stream = Stream()
    stream.delimiter(24 * delimiter_cycle + 7)
    stream.payload(24 * delimiter_cycle + 8, 48)
    tile = configured_tile()
    events = {0: {"frame_start": True, "frame_number": 3, "grant": encode_grant(3, 2, 0, 0)}}
    outputs, _ = run_tile(tile, stream, delimiter_cycle + 20, events)
    assert reports(outputs) == [hit(0, 3, 7, 224, 0, True, True, True)]
    assert forwarded(outputs) == [(delimiter_cycle + 11, True, stream.realigned(delimiter_cycle, 8)),
                                  (delimiter_cycle + 12, False, stream.realigned(delimiter_cycle + 1, 8))]


# frame markers

@pytest.mark.parametrize("marker_cycle, number, error", [
    (FRAME_WORDS - 1, 1, False),
    (FRAME_WORDS, 1, False),
    (FRAME_WORDS + 1, 1, False),
    (FRAME_WORDS + 2, 1, True),
    (FRAME_WORDS - 2, 1, True),
    (FRAME_WORDS, 2, True),
])
def test_later_marker(marker_cycle, number, error):
    # the marked word is in cycle marker_cycle + 62 and has count marker_cycle of frame 0
    marked_cycle = marker_cycle + START
    delimiter_cycle = START + FRAME_WORDS + 60
    if error:
        frame, word = number, delimiter_cycle - marked_cycle
    else:
        frame, word = 1, 60
    stream = Stream()
    stream.delimiter(24 * delimiter_cycle + 14)
    tile = configured_tile()
    events = {
        0: {"frame_start": True, "frame_number": 0},
        marker_cycle: {"frame_start": True, "frame_number": number},
        marked_cycle + 5: {"grant": encode_grant(word, 1, 0, frame)},
    }
    outputs, _ = run_tile(tile, stream, delimiter_cycle + 20, events)
    errors = [cycle for cycle, out in enumerate(outputs) if out.frame_error]
    assert errors == ([marked_cycle + 1] if error else [])
    assert reports(outputs) == [hit(frame, word, 14, 224, 0, True, True, True)]


@pytest.mark.parametrize("number, ahead", [(2, 1), (2, 2), (1, 1), (1, 2)])
def test_reorigin_before_waiting_window(number, ahead):
    # the marker in cycle 1100 marks word 1100 of frame 1, one or two words before the open word
    marked = START + 1100
    open_word = 1100 + ahead
    stream = Stream()
    stream.delimiter(24 * (START + open_word + 8) + 4)
    stream.delimiter(24 * (marked + open_word + 8) + 9)
    tile = configured_tile()
    events = events_with({5: encode_grant(open_word + 8, 1, 0, 1)})
    events[1100] = {"frame_start": True, "frame_number": number}
    outputs, _ = run_tile(tile, stream, marked + open_word + 30, events)
    assert [cycle for cycle, out in enumerate(outputs) if out.frame_error] == [marked + 1]
    if number == 1:
        assert reports(outputs) == [hit(1, open_word + 8, 9, 224, 0, True, True, True)]
        assert [cycle for cycle, start, _ in forwarded(outputs) if start] == [marked + open_word + 8 + 11]
    else:
        assert reports(outputs) == [late(1, open_word + 8)]
        assert forwarded(outputs) == []


def test_first_marker_lead():
    # valid words in cycles 61 and 63 only around the lead: word 0 is the one in cycle 63
    stream = Stream()
    invalid = [62] + list(range(64, 70))
    stream.delimiter(24 * (62 + 20) + 1)
    tile = configured_tile()
    outputs, word_cycles = run_tile(tile, stream, 140, events_with({0: encode_grant(20, 1, 0, 1)}), invalid)
    assert word_cycles[62] == 63
    assert reports(outputs) == [hit(1, 20, 1, 224, 0, True, True, True)]


# profile writes

def one_error_stream() -> Stream:
    # T = 24 from the preamble; the delimiter on word 23 has one wrong bit and misses the position
    stream = Stream()
    stream.alternating(24 * (START + 12), 24 * 4, 1)
    stream.delimiter(24 * (START + 23) + 8, flipped=(3,))
    return stream


@pytest.mark.parametrize("write_cycle, result", [(START + 8, 1), (START + 9, 0), (START + 14, 0)])
def test_profile_write_takes_effect_at_open(write_cycle, result):
    # the window opens in cycle 74: a write 4 or more cycles earlier is used, a later one is not
    tile = configured_tile()
    events = events_with({0: encode_grant(20, 1, 0, 1)})
    events[write_cycle] = {"cfg": (3, 1)}
    outputs, _ = run_tile(tile, one_error_stream(), 100, events)
    results = reports(outputs)
    assert [report["result"] for report in results] == [result]
    if result:
        assert results[0] == hit(1, 23, 8, 210, 1, True, True, False)


def test_profile_write_during_window_keeps_old_limits():
    tile = configured_tile(err_limit=1)
    events = events_with({0: encode_grant(20, 1, 0, 1)})
    events[START + 15] = {"cfg": (3, 0)}
    outputs, _ = run_tile(tile, one_error_stream(), 100, events)
    assert reports(outputs) == [hit(1, 23, 8, 210, 1, True, True, False)]


def test_profile_written_for_another_profile():
    tile = configured_tile()
    for address, data in profile_writes(profile=2, err_limit=1):
        tile.cfg_write(address, data)
    outputs, _ = run_tile(tile, one_error_stream(), 100, events_with({0: encode_grant(20, 1, 2, 1)}))
    assert reports(outputs) == [hit(1, 23, 8, 210, 1, True, True, False)]


def test_profile_registers_five_to_seven_ignore_writes():
    tile = configured_tile()
    for _ in range(5):
        tile.step(False, 0)
    before = tile.profile(0)
    for register in (5, 6, 7):
        tile.step(False, 0, cfg=(register, 0xFFFFFFFF))
    for _ in range(5):
        tile.step(False, 0)
    assert tile.profile(0) == before
