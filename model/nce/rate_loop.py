"""Rate loop and its logarithm."""

from dataclasses import dataclass

from .scaling import FORMAT_FP32

LOG_FRACTION = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)


def log2q(x):
    if x < 0:
        raise ValueError("LOG of a negative number")
    if x == 0:
        return 0
    h = x.bit_length() - 1
    if h >= 4:
        r = (x >> (h - 4)) & 15
    else:
        r = (x << (4 - h)) & 15
    return 16 * h + LOG_FRACTION[r]


@dataclass
class Settings:
    enable: int = 1
    error_clear: int = 0
    version_mask: int = 0xF
    loop_shift: int = 1
    target_bits: int = 3724
    gain_init: int = 0
    gain_min: int = -4096
    gain_max: int = 4095
    first_block: int = 0


def _settings(source):
    if source is None:
        return Settings()
    if isinstance(source, Settings):
        return source
    if isinstance(source, dict):
        return Settings(**source)
    return Settings(**{name: getattr(source, name) for name in Settings.__dataclass_fields__
                       if hasattr(source, name)})


def later(block, reference):
    return 1 <= (block - reference) % 0x10000 <= 32767


# A zero block's result moves the order reference only to this many blocks
# behind itself
ZERO_KEY_BACK = 16


def order_key(m, zero):
    return (m - (ZERO_KEY_BACK if zero else 0)) & 0xFFFF


def block_size(length):
    return 256 * (1 + -(-length // 256))


class RateLoop:
    def __init__(self, settings=None):
        self.settings = _settings(settings)
        self.reset()

    def reset(self):
        self.taken = False
        self.seen = False
        self.reference = 0
        self.state = 0
        self.peak = 0

    def apply(self, settings):
        """New settings apply to blocks dealt afterwards and keep the state."""
        self.settings = _settings(settings)

    def take(self, m, gain_m, L, peak, zero):
        """Offer one sizing result. Returns True when it was taken. A result
        whose order key (its block, less ZERO_KEY_BACK for a zero block) is
        later than the order reference, or the first one, makes its key the
        reference; only a non-zero one is taken."""
        key = order_key(m, zero)
        if self.seen and not later(key, self.reference):
            return False
        self.seen = True
        self.reference = key
        if zero:
            return False
        settings = self.settings
        step = (log2q(settings.target_bits) - log2q(block_size(L))) >> settings.loop_shift
        self.state = min(max(gain_m + step, settings.gain_min), settings.gain_max)
        self.peak = peak
        self.taken = True
        return True

    def take_cycle(self, results):
        """Offer the results that arrive in one cycle, each a tuple
        (m, gain_m, L, peak, zero), in slice order. Only one is considered:
        the latest non-zero block's, or the latest block's when all are zero
        blocks. Each result replaces the one held so far when it is non-zero
        and that one is not, or when both are alike and it is later."""
        if not results:
            return False
        held = results[0]
        for result in results[1:]:
            if bool(result[4]) != bool(held[4]):
                if held[4]:
                    held = result
            elif later(result[0] & 0xFFFF, held[0] & 0xFFFF):
                held = result
        return self.take(*held)

    def gain_for(self, fmt):
        settings = self.settings
        if self.taken:
            gain = min(self.state, 16 * (22 - self.peak))
        else:
            gain = settings.gain_init
        if fmt != FORMAT_FP32:
            gain = min(gain, 0)
        return min(max(gain, settings.gain_min), settings.gain_max)
