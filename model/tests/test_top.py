import pytest

from model.bdd_model import DELIMITER_BITS, TileModel, TopModel, decode_hit, encode_hit, encode_mac_grant

from stream import L, Stream, hit, late, profile_writes

IDLE = [(False, 0)] * 8


def write_profile(top: TopModel, base: int, **fields) -> None:
    for address, data in profile_writes(**fields):
        assert top.apb_write(base + 4 * address, data) is False


def test_default_delimiter_length():
    assert DELIMITER_BITS == 24
    assert TopModel().delimiter_bits == 24
    assert all(tile.delimiter_bits == 24 for tile in TopModel().tiles)
    assert TileModel().delimiter_bits == 24


def test_fixed_registers():
    top = TopModel()
    assert top.apb_read(0x000) == (0x42444401, False)
    assert top.apb_read(0x004) == (0xFF, False)
    assert top.apb_read(0x008) == (0xFF, False)
    assert top.apb_read(0x007) == (0xFF, False)


@pytest.mark.parametrize("address", [0x00C, 0x0FC, 0x114, 0x180, 0x1FC, 0x218, 0x600, 0x7FC, 0x818, 0x81C, 0x900,
                                     0xFFC])
def test_unlisted_addresses(address):
    top = TopModel()
    assert top.apb_write(address, 1) is True
    assert top.apb_read(address) == (0, True)


def test_access_errors():
    top = TopModel()
    assert top.apb_write(0x000, 0) is True
    assert top.apb_write(0x008, 0) is True
    assert top.apb_read(0x100) == (0, True)
    assert top.apb_read(0x200 + 0x80 * 7 + 0x20 * 3 + 16) == (0, True)
    assert top.apb_read(0x000) == (0x42444401, False)


def test_control_and_disabled_port():
    top = TopModel()
    assert top.apb_write(0x004, 0xFFFFFFFB) is False
    assert top.apb_read(0x004) == (0xFB, False)
    assert top.grant(encode_mac_grant(2, 100, 10, 0, 1)) is True
    assert top.grant(encode_mac_grant(3, 100, 10, 0, 1)) is True
    assert top.tiles[2].queued == 0
    assert top.tiles[3].queued == 1
    assert top.apb_read(0x800 + 0x20 * 2 + 4 * 5) == (0, False)
    assert top.apb_read(0x800 + 0x20 * 3 + 4 * 5) == (1, False)


def test_profile_broadcast_and_port_write():
    top = TopModel()
    top.apb_write(0x100 + 0x20 * 1 + 4 * 4, 12 | (6 << 16))
    top.apb_write(0x200 + 0x80 * 5 + 0x20 * 1 + 4 * 4, 30 | (9 << 16))
    for _ in range(5):
        top.step(IDLE, False, 0)
    assert [tile.profile(1).preamble for tile in top.tiles] == [12, 12, 12, 12, 12, 30, 12, 12]
    assert top.tiles[5].profile(1).guard == 9


def test_ring_holds_grants_beyond_tile_queue():
    top = TopModel()
    for number in range(6):
        assert top.grant(encode_mac_grant(4, 1000 + 100 * number, 10, 0, 0))
    assert top.tiles[4].queued == 4
    assert len(top.rings[4]) == 2
    assert top.apb_read(0x008) == (0xEF, False)
    assert top.apb_read(0x800 + 0x20 * 4 + 4 * 5) == (6, False)

    # the marker lets the tile activate its head, which frees one entry
    top.step(IDLE, True, 0)
    for _ in range(3):
        top.step(IDLE, False, 0)
    assert top.tiles[4].queued == 4
    assert len(top.rings[4]) == 1


def test_ring_full_stalls():
    top = TopModel()
    grant = encode_mac_grant(1, 5000, 10, 0, 0)
    for _ in range(4 + 256):
        assert top.grant(grant) is True
    assert top.grant(grant) is False
    assert top.apb_read(0x008) == (0xFD | (0x02 << 8), False)
    assert top.apb_read(0x800 + 0x20 * 1 + 4 * 5) == (260, False)


def run_port(top: TopModel, port: int, stream: Stream, cycles: int, markers: dict[int, int]):
    outputs = []
    for cycle in range(cycles):
        eq = list(IDLE)
        eq[port] = (True, stream.word(cycle))
        outputs.append(top.step(eq, cycle in markers, markers.get(cycle, 0)))
    return outputs


def test_marker_reaches_tiles_two_cycles_later():
    # marker in cycle 0: word 0 is the valid word in cycle 64, so word 20 is in cycle 84
    top = TopModel(L)
    write_profile(top, 0x100)
    top.grant(encode_mac_grant(6, 20, 3, 0, 2))
    stream = Stream()
    stream.delimiter(24 * 84 + 13)
    outputs = run_port(top, 6, stream, 120, {0: 2})
    assert [decode_hit(data) for data in top.reports(6)] == [hit(2, 20, 13, 224, 0, True, True, True)]
    assert [cycle for cycle, out in enumerate(outputs) if out[6].fec_start] == [95]
    assert top.apb_read(0x800 + 0x20 * 6) == (1, False)


def test_statistics_count_and_clear():
    top = TopModel()
    write_profile(top, 0x100)
    top.grant(encode_mac_grant(0, 20, 1, 0, 1))
    top.grant(encode_mac_grant(0, 3, 1, 0, 0))
    top.grant(encode_mac_grant(0, 40, 1, 0, 1))
    outputs = run_port(top, 0, Stream(), 120, {0: 1})
    assert [decode_hit(data)["result"] for data in top.reports(0)] == [0, 2, 0]
    assert decode_hit(top.reports(0)[1]) == late(0, 3)
    counters = [top.apb_read(0x800 + 4 * counter)[0] for counter in range(6)]
    assert counters == [0, 2, 1, 0, 0, 3]
    assert top.apb_write(0x800 + 4 * 1, 0x12345678) is False
    assert top.apb_read(0x804) == (0, False)
    assert top.apb_read(0x808) == (1, False)


def test_slips_count_frame_errors():
    top = TopModel()
    markers = {0: 0, 2000: 1}
    outputs = run_port(top, 3, Stream(), 2100, markers)
    assert sum(out[3].frame_error for out in outputs) == 1
    assert top.apb_read(0x800 + 0x20 * 3 + 4 * 4) == (1, False)
    assert top.apb_read(0x800 + 0x20 * 2 + 4 * 4) == (0, False)


def test_report_word_layout():
    data = encode_hit(1, 2, 777, 9, -3, 2, True, False, True)
    assert TopModel.mac_report_word(5, data) == 5 | (data << 8)


def test_reset_clears_everything():
    top = TopModel()
    top.apb_write(0x004, 0x0F)
    for _ in range(6):
        top.grant(encode_mac_grant(1, 5000, 10, 0, 0))
    top.reset()
    assert top.apb_read(0x004) == (0xFF, False)
    assert top.apb_read(0x008) == (0xFF, False)
    assert top.apb_read(0x800 + 0x20 + 4 * 5) == (0, False)
    assert top.tiles[1].queued == 0
    assert top.reports(1) == []
