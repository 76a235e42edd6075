"""Header beat layout."""

from .coding import packet_words
from .scaling import GAIN_MAX, GAIN_MIN


def header_word(block, fmt, version, gain, length, restart):
    if not GAIN_MIN <= gain <= GAIN_MAX:
        raise ValueError(f"gain {gain} outside 13-bit range")
    if not 0 <= length < 1 << 13:
        raise ValueError(f"length {length} outside 13 bits")
    gain_field = gain & 0xFFFF
    word = block & 0xFFFF
    word |= (fmt & 3) << 16
    word |= (version & 3) << 18
    word |= (1 if restart else 0) << 20
    word |= gain_field << 32
    word |= length << 48
    word |= packet_words(length) << 64
    return word


def parse_header(word):
    gain_field = (word >> 32) & 0x1FFF
    gain = gain_field - 0x2000 if gain_field & 0x1000 else gain_field
    length = (word >> 48) & 0x1FFF
    fields = {
        "block": word & 0xFFFF,
        "format": (word >> 16) & 3,
        "version": (word >> 18) & 3,
        "restart": bool((word >> 20) & 1),
        "gain": gain,
        "bits": length,
        "words": (word >> 64) & 0x1F,
    }

    # reserved bits zero, sign copies and word count consistent
    reserved = (((word >> 21) & 0x7FF)
                | ((word >> 61) & 0x7) << 11
                | (word >> 69) << 14)
    copies = (word >> 45) & 0x7
    fields["well_formed"] = (reserved == 0
                             and copies == (0x7 if gain < 0 else 0)
                             and fields["words"] == packet_words(length))
    return fields
