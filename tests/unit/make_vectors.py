#!/usr/bin/env python3
"""Write the stimulus and expected results for the sizer, coder and packer bench."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import nce  # noqa: E402

FULL = (1 << 23) - 1
GROUPS = 64


def clamp(value):
    return max(-FULL, min(FULL, value))


def random_walk_exponents(rng, step_choices):
    exponent = rng.randint(0, 24)
    exps = []
    for _ in range(GROUPS):
        exponent = max(0, min(24, exponent + rng.choice(step_choices)))
        exps.append(exponent)
    return exps


def samples_with_exponents(rng, exps):
    """Four samples per group, one of them exactly as wide as the exponent."""
    q = []
    for exponent in exps:
        group = [0] * 4
        if exponent:
            for j in range(4):
                group[j] = rng.randint(-(1 << (exponent - 1)), (1 << (exponent - 1)) - 1)
            group[rng.randrange(4)] = -(1 << (exponent - 1))
        q += group
    return q


def make_block(rng, kind):
    n = 256
    if kind == "random":
        return [rng.randint(-FULL, FULL) for _ in range(n)]
    if kind == "zeros":
        return [0] * n
    if kind == "full_positive":
        return [FULL] * n
    if kind == "full_negative":
        return [-FULL] * n
    if kind == "full_alternating":
        return [FULL if i % 2 else -FULL for i in range(n)]
    if kind == "full_pairs":
        # extremes of every version: q, q(i-1) and q(i-2) at opposite ends
        return [FULL if (i // 2) % 2 else -FULL for i in range(n)]
    if kind == "most_negative":
        return [-(1 << 23) if i % 3 else FULL for i in range(n)]
    if kind == "ramp":
        start = rng.randint(-FULL // 2, FULL // 2)
        slope = rng.randint(-20000, 20000)
        return [clamp(start + slope * i) for i in range(n)]
    if kind == "noisy_ramp":
        start = rng.randint(-FULL // 2, FULL // 2)
        slope = rng.randint(-3000, 3000)
        noise = 1 << rng.randint(0, 8)
        return [clamp(start + slope * i + rng.randint(-noise, noise)) for i in range(n)]
    if kind == "parabola":
        a = rng.randint(-60, 60)
        b = rng.randint(-2000, 2000)
        return [clamp(a * (i - 128) * (i - 128) + b * i) for i in range(n)]
    if kind == "sine":
        amplitude = rng.choice([10, 1000, 100000, FULL])
        period = rng.uniform(3.0, 200.0)
        return [clamp(round(amplitude * math.sin(2 * math.pi * i / period))) for i in range(n)]
    if kind == "alternating":
        amplitude = rng.randint(1, FULL)
        noise = rng.choice([0, 3, 100])
        return [clamp((amplitude if i % 2 else -amplitude) + rng.randint(-noise, noise))
                for i in range(n)]
    if kind == "walk":
        q = []
        value = rng.randint(-1000, 1000)
        for _ in range(n):
            value = clamp(value + rng.randint(-500, 500))
            q.append(value)
        return q
    if kind == "exponent_steps":
        return samples_with_exponents(rng, random_walk_exponents(rng, [-1, 0, 1]))
    if kind == "exponent_jumps":
        return samples_with_exponents(rng, random_walk_exponents(rng, [-3, -2, -1, 0, 1, 2, 3]))
    if kind == "small":
        return [rng.randint(-2, 1) for _ in range(n)]
    if kind == "exact_end":
        # raw packet of whole words whose last chunk is empty, so the last
        # word is complete before the block's last group
        for _ in range(100000):
            exps = random_walk_exponents(rng, [-2, -1, 0, 0, 0, 1, 2])[:54] + [0] * 10
            plan = nce.token_plan(exps)
            bits = sum(size for _, size in plan) + 4 * sum(exps)
            if plan[-1][1] == 0 and bits % 256 == 0:
                return samples_with_exponents(rng, exps)
        raise SystemExit("no block of whole words with an empty last chunk found")
    if kind == "spike":
        q = [0] * n
        q[rng.randrange(n)] = rng.choice([FULL, -FULL, 1, -1])
        return q
    raise ValueError(kind)


KINDS = ["random", "zeros", "full_positive", "full_negative", "full_alternating", "full_pairs",
         "most_negative", "ramp", "noisy_ramp", "parabola", "sine", "alternating", "walk",
         "exponent_steps", "exponent_jumps", "small", "spike", "exact_end"]


def chunks_for(values):
    """Per group (length, data) as the coder emits them."""
    exps = nce.group_exponents(values)
    plan = nce.token_plan(exps)
    chunks = []
    for g in range(GROUPS):
        token, bits = plan[g]
        data = token if bits else 0
        position = bits
        mask = (1 << exps[g]) - 1
        for value in values[4 * g:4 * g + 4]:
            data |= (value & mask) << position
            position += exps[g]
        chunks.append((position, data))
    return chunks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    stimulus = []
    delays = []
    results = []
    chunk_lines = []
    word_lines = []
    chosen = [0, 0, 0, 0]

    for block in range(args.blocks):
        kind = KINDS[block % len(KINDS)] if block < 2 * len(KINDS) else rng.choice(KINDS)
        q = make_block(rng, kind)

        # version mask: all, single, random or none
        mask_kind = rng.random()
        if kind == "exact_end":
            vmask = 1
        elif mask_kind < 0.4:
            vmask = 15
        elif mask_kind < 0.7:
            vmask = 1 << rng.randrange(4)
        elif mask_kind < 0.95:
            vmask = rng.randrange(16)
        else:
            vmask = 0

        version, lengths = nce.choose(q, vmask)
        values = nce.versions(q)[version]
        words, length = nce.encode(values)
        if length != lengths[version]:
            raise SystemExit("model lengths disagree")
        chosen[version] += 1

        chunks = chunks_for(values)
        stream = 0
        position = 0
        for size, data in chunks:
            stream |= data << position
            position += size
        if position != length or stream != sum(w << (256 * n) for n, w in enumerate(words)):
            raise SystemExit("chunks disagree with encode()")

        # peak input per group: about one block in six has no group that counts
        zero_block = rng.random() < 0.16
        peaks = []
        for g in range(GROUPS):
            nonzero = 0 if zero_block else int(rng.random() < 0.6)
            peak = rng.randint(-125, 128) if rng.random() < 0.8 else rng.choice([-125, 128, -1, 0, 1])
            peaks.append((nonzero, peak))
        counted = [p for nz, p in peaks if nz]
        block_peak = max(counted) if counted else 0

        # gaps: none, at row boundaries, or anywhere
        gap_kind = rng.random()
        for g in range(GROUPS):
            if g == 0:
                gap = 0 if rng.random() < 0.6 else rng.randint(1, 40)
            elif gap_kind < 0.4:
                gap = 0
            elif gap_kind < 0.8:
                gap = rng.choice([0, 0, 1, 2, 3, 5]) if g % 4 == 0 else 0
            else:
                gap = rng.choice([0, 0, 0, 1, 2, 7])
            nonzero, peak = peaks[g]
            data = 0
            for j in range(4):
                data |= (q[4 * g + j] & 0xFFFFFF) << (24 * j)
            line = (data
                    | (peak & 0x1FF) << 96
                    | nonzero << 105
                    | vmask << 106
                    | int(g == GROUPS - 1) << 110
                    | int(g == 0) << 111
                    | gap << 112)
            stimulus.append(f"{line:030x}")

        delays.append(0 if rng.random() < 0.7 else rng.randint(1, 90))
        results.append(version | length << 2 | (block_peak & 0x1FF) << 15 | int(not counted) << 24)
        for size, data in chunks:
            chunk_lines.append(f"{data | size << 112:030x}")
        for n, word in enumerate(words):
            word_lines.append(f"{word | int(n == len(words) - 1) << 256:065x}")

    (out / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (out / "delays.hex").write_text("\n".join(f"{d:02x}" for d in delays) + "\n")
    (out / "results.hex").write_text("\n".join(f"{r:08x}" for r in results) + "\n")
    (out / "chunks.hex").write_text("\n".join(chunk_lines) + "\n")
    (out / "words.hex").write_text("\n".join(word_lines) + "\n")
    (out / "counts.hex").write_text(f"{args.blocks:08x}\n{len(word_lines):08x}\n")
    print(f"{args.blocks} blocks, {len(word_lines)} words, versions chosen {chosen}")


if __name__ == "__main__":
    main()
