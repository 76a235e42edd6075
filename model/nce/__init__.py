"""Bit-exact reference model of Scheelite-NCE."""

from .scaling import (FORMAT_FP32, FORMAT_INT16, FORMAT_INT32, FORMAT_RESERVED,
                      FULL_SCALE, MULTIPLIER, block_peak, scale_block, scale_sample,
                      scale_terms)
from .coding import (choose, decode, encode, group_exponents, packet_bits, packet_hash,
                     packet_words, token_plan, undo_version, versions, width)
from .header import header_word, parse_header
from .rate_loop import RateLoop, Settings, block_size, later, log2q
from .framing import frame
