"""Ingress framing."""

BEATS_PER_BLOCK = 16
LANES_PER_BEAT = 16


def _lanes(data512):
    return [(data512 >> (32 * j)) & 0xFFFFFFFF for j in range(LANES_PER_BEAT)]


def frame(beats):
    """Close blocks from (data512, tuser, tlast) beats. Returns a list of
    (lanes_u32, fmt, framing_error). A block still open after the last beat
    is not returned."""
    blocks = []
    rows = []
    fmt = 0
    discarding = False
    for data, tuser, tlast in beats:
        if discarding:
            discarding = not tlast
            continue

        if not rows:
            fmt = tuser & 3
        rows.append(_lanes(data))

        if tlast or len(rows) == BEATS_PER_BLOCK:
            error = len(rows) < BEATS_PER_BLOCK or not tlast
            discarding = not tlast
            rows += [[0] * LANES_PER_BEAT] * (BEATS_PER_BLOCK - len(rows))
            blocks.append(([lane for row in rows for lane in row], fmt, error))
            rows = []
    return blocks
