"""Versions, exponents, tokens and the packet bit stream."""

BLOCK_SAMPLES = 256
GROUPS = 64
GROUP_SIZE = 4
WORD_BITS = 256
ESCAPE_BITS = 8
PAIR_BITS = 4
MAX_EXPONENT = 26


def versions(q):
    if len(q) != BLOCK_SAMPLES:
        raise ValueError("a block has 256 samples")
    padded = [0, 0] + list(q)
    raw = list(q)
    first = [padded[i + 2] - padded[i + 1] for i in range(BLOCK_SAMPLES)]
    second = [padded[i + 2] - 2 * padded[i + 1] + padded[i] for i in range(BLOCK_SAMPLES)]
    stride = [padded[i + 2] - padded[i] for i in range(BLOCK_SAMPLES)]
    return [raw, first, second, stride]


def undo_version(values, version):
    q = []
    for i, value in enumerate(values):
        previous = q[i - 1] if i >= 1 else 0
        before = q[i - 2] if i >= 2 else 0
        if version == 0:
            q.append(value)
        elif version == 1:
            q.append(value + previous)
        elif version == 2:
            q.append(value + 2 * previous - before)
        elif version == 3:
            q.append(value + before)
        else:
            raise ValueError(f"no version {version}")
    return q


def width(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def group_exponents(values):
    if len(values) != BLOCK_SAMPLES:
        raise ValueError("a block has 256 samples")
    return [max(width(v) for v in values[GROUP_SIZE * g:GROUP_SIZE * g + GROUP_SIZE])
            for g in range(GROUPS)]


def escape_token(exponent):
    # high nibble 14 + E[4] is sent first, so it sits in the low bits
    return (14 + (exponent >> 4)) | ((exponent & 15) << 4)


def pair_token(first_step, second_step):
    return 3 * (first_step + 1) + (second_step + 1)


def token_plan(exps):
    """Per group: (token value, token bits), or (None, 0) for the second
    group of a pair token. Token values are in stream order, LSB first."""
    if len(exps) != GROUPS:
        raise ValueError("a block has 64 groups")
    for exponent in exps:
        if not 0 <= exponent <= MAX_EXPONENT:
            raise ValueError(f"exponent {exponent} out of range")

    plan = [(None, 0)] * GROUPS
    plan[0] = (escape_token(exps[0]), ESCAPE_BITS)
    k = 1
    while k < GROUPS:
        step = exps[k] - exps[k - 1]

        # last group alone
        if k == GROUPS - 1:
            if -1 <= step <= 1:
                plan[k] = (pair_token(step, 0), PAIR_BITS)
            else:
                plan[k] = (escape_token(exps[k]), ESCAPE_BITS)
            break

        next_step = exps[k + 1] - exps[k]
        if -1 <= step <= 1 and -1 <= next_step <= 1:
            plan[k] = (pair_token(step, next_step), PAIR_BITS)
            k += 2
        else:
            plan[k] = (escape_token(exps[k]), ESCAPE_BITS)
            k += 1
    return plan


def packet_bits(values):
    exps = group_exponents(values)
    token_bits = sum(bits for _, bits in token_plan(exps))
    return token_bits + GROUP_SIZE * sum(exps)


def choose(q, vmask):
    lengths = [packet_bits(values) for values in versions(q)]
    enabled = [v for v in range(4) if (vmask >> v) & 1] or [0]
    best = min(enabled, key=lambda v: (lengths[v], v))
    return best, lengths


def packet_words(length):
    return -(-length // WORD_BITS)


def _split_words(stream, length):
    mask = (1 << WORD_BITS) - 1
    return [(stream >> (WORD_BITS * n)) & mask for n in range(packet_words(length))]


def encode(values):
    exps = group_exponents(values)
    plan = token_plan(exps)
    stream = 0
    position = 0
    for g in range(GROUPS):
        token, bits = plan[g]
        if bits:
            stream |= token << position
            position += bits
        exponent = exps[g]
        mask = (1 << exponent) - 1
        for value in values[GROUP_SIZE * g:GROUP_SIZE * g + GROUP_SIZE]:
            stream |= (value & mask) << position
            position += exponent
    return _split_words(stream, position), position


class _Reader:
    def __init__(self, words):
        self.stream = 0
        for n, word in enumerate(words):
            if word >> WORD_BITS:
                raise ValueError(f"word {n} wider than 256 bits")
            self.stream |= word << (WORD_BITS * n)
        self.limit = WORD_BITS * len(words)
        self.position = 0

    def take(self, bits):
        if self.position + bits > self.limit:
            raise ValueError("packet ends early")
        value = (self.stream >> self.position) & ((1 << bits) - 1)
        self.position += bits
        return value


def decode(words, length=None):
    """Recover one version's 256 values. With a length given, the packet
    must use exactly that many bits, in exactly ceil(length / 256) words,
    with zero padding."""
    reader = _Reader(words)
    values = []
    exps = []
    pending = None
    for g in range(GROUPS):

        # exponent of this group
        if pending is not None:
            exponent = pending
            pending = None
        else:
            nibble = reader.take(4)
            if nibble in (14, 15):
                exponent = ((nibble - 14) << 4) | reader.take(4)
            elif nibble <= 8:
                if g == 0:
                    raise ValueError("group 0 needs an escape")
                exponent = exps[-1] + nibble // 3 - 1
                pending = exponent + nibble % 3 - 1
            else:
                raise ValueError(f"nibble {nibble} is never sent")
            if not 0 <= exponent <= MAX_EXPONENT:
                raise ValueError(f"exponent {exponent} out of range")
            if pending is not None and g == GROUPS - 1:
                pending = None
            if pending is not None and not 0 <= pending <= MAX_EXPONENT:
                raise ValueError(f"exponent {pending} out of range")
        exps.append(exponent)

        # mantissas
        for _ in range(GROUP_SIZE):
            raw = reader.take(exponent)
            if exponent and raw >> (exponent - 1):
                raw -= 1 << exponent
            values.append(raw)

    if length is not None:
        if reader.position != length:
            raise ValueError(f"packet uses {reader.position} bits, header says {length}")
        if len(words) != packet_words(length):
            raise ValueError(f"{len(words)} words for {length} bits")
        if reader.stream >> length:
            raise ValueError("padding is not zero")
    return values


def packet_hash(words):
    mask = (1 << 64) - 1
    h = 0xCBF29CE484222325
    for word in words:
        for i in range(4):
            chunk = (word >> (64 * i)) & mask
            h = ((h ^ chunk) * 0x100000001B3) & mask
    return h
