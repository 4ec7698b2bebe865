from .formats import (FRAME_WORDS, RESULT_HIT, RESULT_LATE, RESULT_MISS, correlate, decode_grant, decode_hit,
                      encode_grant, encode_hit, encode_mac_grant, hard_decision, mac_grant_to_tile,
                      mac_report_word, make_symbol, pack_word, symbol_value, unpack_word)
from .tile import DELIMITER_BITS, LATENCY, MARKER_LEAD, Profile, TileModel, TileOut, parse_profile
from .top import TopModel

__all__ = [
    "DELIMITER_BITS", "FRAME_WORDS", "LATENCY", "MARKER_LEAD", "RESULT_HIT", "RESULT_LATE", "RESULT_MISS",
    "Profile", "TileModel", "TileOut", "TopModel",
    "correlate", "decode_grant", "decode_hit", "encode_grant", "encode_hit", "encode_mac_grant",
    "hard_decision", "mac_grant_to_tile", "mac_report_word", "make_symbol", "pack_word", "parse_profile",
    "symbol_value", "unpack_word",
]
