"""Sample scaling and block peak."""

MULTIPLIER = (256, 267, 279, 292, 304, 318, 332, 347,
              362, 378, 395, 412, 431, 450, 470, 490)

FORMAT_INT16 = 0
FORMAT_INT32 = 1
FORMAT_FP32 = 2
FORMAT_RESERVED = 3

FULL_SCALE = (1 << 23) - 1
GAIN_MIN = -4096
GAIN_MAX = 4095


def _check_gain(gain):
    if not GAIN_MIN <= gain <= GAIN_MAX:
        raise ValueError(f"gain {gain} outside 13-bit range")


def integer_value(lane_u32, fmt):
    if fmt == FORMAT_INT16:
        low = lane_u32 & 0xFFFF
        return low - 0x10000 if low & 0x8000 else low
    word = lane_u32 & 0xFFFFFFFF
    return word - (1 << 32) if word & 0x80000000 else word


def scale_terms(lane_u32, fmt, gain):
    """Return (negative, P, k), or (negative, None, None) for a value that
    does not go through the multiplier (zero, denormal, NaN, infinity)."""
    _check_gain(gain)
    whole = gain >> 4
    fraction = gain & 15

    if fmt == FORMAT_FP32:
        word = lane_u32 & 0xFFFFFFFF
        negative = bool(word >> 31)
        exponent = (word >> 23) & 0xFF
        mantissa = word & 0x7FFFFF
        if exponent == 0 or exponent == 0xFF:
            return negative, None, None
        magnitude = (1 << 23) + mantissa
        shift = exponent - 158 + whole
    else:
        value = integer_value(lane_u32, fmt)
        negative = value < 0
        magnitude = -value if negative else value
        shift = whole - 8

    return negative, magnitude * MULTIPLIER[fraction], shift


def scale_sample(lane_u32, fmt, gain):
    negative, product, shift = scale_terms(lane_u32, fmt, gain)

    # specials
    if product is None:
        word = lane_u32 & 0xFFFFFFFF
        infinite = fmt == FORMAT_FP32 and (word >> 23) & 0xFF == 0xFF and not word & 0x7FFFFF
        if not infinite:
            return 0
        return -FULL_SCALE if negative else FULL_SCALE

    # shift, round half away from zero, saturate
    if shift >= 0:
        magnitude = product << shift
    else:
        magnitude = (product + (1 << (-shift - 1))) >> -shift
    magnitude = min(magnitude, FULL_SCALE)
    return -magnitude if negative else magnitude


def scale_block(lanes_u32, fmt, gain):
    _check_gain(gain)
    return [scale_sample(lane, fmt, gain) for lane in lanes_u32]


def sample_peak(lane_u32, fmt):
    """Peak p of one sample, or None when the sample does not count."""
    if fmt == FORMAT_FP32:
        exponent = (lane_u32 >> 23) & 0xFF
        if exponent == 0 or exponent == 0xFF:
            return None
        return exponent - 126
    value = integer_value(lane_u32, fmt)
    if value == 0:
        return None
    return abs(value).bit_length()


def block_peak(lanes_u32, fmt):
    """Return (peak, zero). A zero block reports a peak of 0."""
    peaks = [p for p in (sample_peak(lane, fmt) for lane in lanes_u32) if p is not None]
    if not peaks:
        return 0, True
    return max(peaks), False
