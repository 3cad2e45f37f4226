import random
from dataclasses import dataclass, field

from . import bch
from .channel import Channel, apply_errors
from .staircase import COLUMNS, ROWS, encode_stream
from .window import CAPACITY

TRAILING = 9
SATURATE_BLOCKS = 10


@dataclass
class Case:
    name: str
    purpose: str
    transmitted: list
    received: list
    words: list = None
    out_blocks: int = 0
    expect_transmitted: bool = True
    framing_errors: int = 0
    rows_dropped: int = 0
    errors: list = field(default_factory=list)

    def __post_init__(self):
        if self.words is None:
            self.words = frame(self.received)

        # blocks that leave by forced slides alone
        if not self.out_blocks:
            self.out_blocks = len(self.received) - CAPACITY


def frame(blocks):
    return [(1, int(r == 0), row) for rows in blocks for r, row in enumerate(rows)]


def with_errors(rng, body, errors):
    transmitted = encode_stream(rng, body + TRAILING)
    return dict(transmitted=transmitted, received=apply_errors(transmitted, errors), errors=errors)


def row_pattern(columns):
    return bch.syndrome_of([ROWS + c for c in columns])


def clean(rng):
    transmitted = encode_stream(rng, 12)
    words = frame(transmitted)

    # idle words: three ahead of block 6, one inside block 8
    words.insert(8 * ROWS + 101, (0, 0, 0))
    for _ in range(3):
        words.insert(6 * ROWS, (0, 0, 0))
    return Case(
        "clean",
        "Error-free traffic. Every block except the last leaves by a clean slide. "
        "Idle words (bit 257 clear) sit ahead of block 6 and between rows 100 and 101 of block 8.",
        transmitted, transmitted, words=words, out_blocks=11,
    )


def sparse(rng):
    body = 5
    transmitted = encode_stream(rng, body + TRAILING)
    received, errors = Channel(1e-3, rng.getrandbits(32)).transmit(transmitted[:body])
    return Case(
        "sparse",
        f"Random errors at a bit error rate of 1e-3 in blocks 0 to {body - 1} ({len(errors)} errors).",
        transmitted, received + transmitted[body:], errors=errors,
    )


def dr1_two_three(rng):
    errors = [(3, 40, 3), (3, 40, 200), (3, 83, 17), (3, 83, 128), (3, 83, 250)]
    return Case(
        "dr1_two_three",
        "Clean traffic except codeword (3, 40) with two errors (columns 3 and 200 of block 3) "
        "and codeword (3, 83) with three (columns 17, 128 and 250), in partitions 0 and 3.",
        **with_errors(rng, 4, errors),
    )


def dr4_burst(rng):
    rows = [0, 8, 16, 24, 32, 40]
    while True:
        columns = [c for q in range(8) for c in rng.sample(range(q, 128, 8), 3)]
        rng.shuffle(columns)
        groups = [sorted(columns[4 * n:4 * n + 4]) for n in range(len(rows))]
        if all(bch.decode(row_pattern(group)) is None for group in groups):
            break
    errors = [(3, r, c) for r, group in zip(rows, groups) for c in group]
    return Case(
        "dr4_burst",
        "Block 3 holds 24 errors in rows 0, 8, 16, 24, 32 and 40 (partition 0) at 24 distinct columns below 128, "
        "four per row. Every row pattern is a decoder failure, so 24 column codewords of index 4 correct "
        "one error each, and all 24 flips land in the low data SRAM of partition 0.",
        **with_errors(rng, 4, errors),
    )


def dr3_flood(rng):
    errors = []
    for part in range(8):
        block = 3 + 2 * part
        half = range(0, 128) if part % 2 == 0 else range(128, 256)
        rows = list(range(part, ROWS, 8))
        while True:
            columns = list(half)
            rng.shuffle(columns)
            groups = [sorted(columns[4 * n:4 * n + 4]) for n in range(len(rows))]
            if all(bch.decode(row_pattern(group)) is None for group in groups):
                break
        errors += [(block, r, c) for r, group in zip(rows, groups) for c in group]
    return Case(
        "dr3_flood",
        "Blocks 3, 5 and so on to 17 each flood one partition, 0 to 7 in turn: four errors in each of its 32 rows, "
        "one in each column of its low half (even partitions) or high half (odd). Every row pattern is a decoder "
        "failure, so 128 column codewords, decoded in all eight partitions at once, send 128 flips into one data "
        "SRAM of that partition, faster than its flips drain.",
        **with_errors(rng, 18, errors),
    )


def dr6_edges(rng):
    errors = []
    for i in (2, 3, 4):
        for r in list(range(16)) + list(range(240, 256)):
            errors += [(i, r, c) for c in rng.sample(range(COLUMNS), rng.choice((1, 2)))]
    return Case(
        "dr6_edges",
        f"Back-to-back blocks 2, 3 and 4 with one or two errors in each of rows 0 to 15 and 240 to 255 "
        f"({len(errors)} errors). The raw syndromes of every index are in dr6_edges.syn.hex.",
        **with_errors(rng, 5, errors),
    )


def miscorrect(rng):
    while True:
        wrong = sorted(rng.sample(range(COLUMNS), 4))
        roots = bch.decode(row_pattern(wrong))
        if roots and all(p >= ROWS for p in roots):
            break
    used = set(wrong) | {p - ROWS for p in roots}
    while True:
        stuck = sorted(rng.sample(sorted(set(range(COLUMNS)) - used), 4))
        if bch.decode(row_pattern(stuck)) is None:
            break
    errors = [(3, 88, c) for c in wrong] + [(3, 161, c) for c in stuck]
    flips = ", ".join(str(p - ROWS) for p in roots)
    return Case(
        "miscorrect",
        f"Codeword (3, 88) holds four errors (columns {', '.join(map(str, wrong))} of block 3) that the "
        f"decoder miscorrects by flipping columns {flips}. Codeword (3, 161) holds four errors "
        f"(columns {', '.join(map(str, stuck))}) that give a decoder failure. The column codewords of index 4 "
        "repair both rows in every decode order.",
        **with_errors(rng, 4, errors),
    )


def saturate(rng):
    body = SATURATE_BLOCKS
    errors = []
    for i in range(0, body, 2):
        row_order = rng.sample(range(ROWS), ROWS)
        column_order = rng.sample(range(COLUMNS), COLUMNS)
        shifts = rng.sample(range(COLUMNS), 3)
        errors += [(i, row_order[x], column_order[(x + s) % COLUMNS]) for x in range(ROWS) for s in shifts]
    return Case(
        "saturate",
        "Blocks 0, 2, 4, 6 and 8 each hold exactly three errors in every row and in every column "
        "(768 per block), the others none. Every codeword holds at most three errors.",
        **with_errors(rng, body, errors),
    )


def stall_pattern(rng):
    while True:
        rows = sorted(rng.sample(range(ROWS), 4))
        columns = sorted(rng.sample(range(COLUMNS), 4))
        if bch.decode(row_pattern(columns)) is None and bch.decode(bch.syndrome_of(rows)) is None:
            return rows, columns


def framing(rng):
    stalls = []
    while len(stalls) < 4:
        rows, columns = stall_pattern(rng)
        if stalls and set(rows) & set(stalls[-1][1]):
            continue
        stalls.append((rows, columns))
    errors = [(i, r, c) for i, (rows, columns) in enumerate(stalls) for r in rows for c in columns]
    fields = with_errors(rng, 11, errors)

    words = [(1, 0, rng.getrandbits(COLUMNS)) for _ in range(3)] + frame(fields["received"])

    # framing errors: block 8 row 10, block 9 row 1 in place of row 0, block 10 rows 200 and 201
    def mark(i, r, sob):
        valid, _, row = words[3 + i * ROWS + r]
        words[3 + i * ROWS + r] = (valid, sob, row)

    mark(8, 10, 1)
    mark(9, 0, 0)
    mark(9, 1, 1)
    mark(10, 200, 1)
    mark(10, 201, 1)
    return Case(
        "framing",
        "Three rows ahead of the first in_sob are dropped. Blocks 0 to 3 each hold a 4 x 4 pattern of errors "
        "on which every codeword fails, so no block leaves early and the window is full while blocks 7 to 10 "
        "arrive. Then in_sob is set on row 10 of block 8, on row 1 and not row 0 of block 9, and on rows 200 "
        "and 201 of block 10. The expected output is the model output, which keeps the 64 pattern errors.",
        words=words, expect_transmitted=False, framing_errors=4, rows_dropped=3, **fields,
    )


BUILDERS = {
    "clean": (clean, 101),
    "sparse": (sparse, 202),
    "dr1_two_three": (dr1_two_three, 303),
    "dr4_burst": (dr4_burst, 404),
    "dr3_flood": (dr3_flood, 505),
    "dr6_edges": (dr6_edges, 606),
    "miscorrect": (miscorrect, 707),
    "saturate": (saturate, 808),
    "framing": (framing, 909),
}


def build(name, attempt=0):
    builder, seed = BUILDERS[name]
    return builder(random.Random(seed + attempt)), seed + attempt
