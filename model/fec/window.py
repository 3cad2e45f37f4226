import random

from . import bch
from .staircase import ROWS, index_syndromes

CAPACITY = 8
PASSES = 20
SLIDE_CHANCE = 0.05

STATISTICS = (
    "blocks_in", "decodes", "accepted", "failures", "messages", "local_flips",
    "remote_flips", "dropped", "forced_slides", "clean_slides", "flushed", "pass_limit",
)


class Window:
    def __init__(self, capacity=CAPACITY, rng=None, passes=PASSES, budget=None, verify=False):
        self.capacity = capacity
        self.rng = rng
        self.passes = passes
        self.budget = budget
        self.verify = verify
        self.blocks = []
        self.first = 0
        self.syndromes = {}
        self.nonzero = {}
        self.output = []
        self.stats = dict.fromkeys(STATISTICS, 0)
        self.history = []

    def block(self, index):
        return self.blocks[index - self.first]

    # index k also needs B_(k+1), and with the window full the index above the
    # oldest block is withdrawn ahead of the forced slide
    def decodable(self, index):
        if index not in self.syndromes:
            return False
        if index + 1 >= self.first + len(self.blocks):
            return False
        return not (len(self.blocks) == self.capacity and index == self.first + 1)

    def push(self, rows):
        if len(self.blocks) == self.capacity:
            self._leave("forced_slides")
        index = self.first + len(self.blocks)
        self.blocks.append(list(rows))
        if len(self.blocks) > 1:
            syndromes = index_syndromes(self.blocks[-2], self.blocks[-1])
            self.syndromes[index] = syndromes
            self.nonzero[index] = sum(1 for value in syndromes if value)

        self._decode()
        self._clean_slides()

        self.stats["blocks_in"] += 1
        self.history.append(dict(self.stats))
        if self.verify:
            self.check()

    def flush(self):
        while self.blocks:
            self._leave("flushed")
        return self.output

    def check(self):
        for index, stored in self.syndromes.items():
            if stored != index_syndromes(self.block(index - 1), self.block(index)):
                raise AssertionError(f"stored syndromes of index {index} differ from the data")
            if self.nonzero[index] != sum(1 for value in stored if value):
                raise AssertionError(f"nonzero count of index {index} is stale")

    def _leave(self, kind):
        self.output.append(self.blocks.pop(0))
        self.first += 1
        self.syndromes.pop(self.first, None)
        self.nonzero.pop(self.first, None)
        self.stats[kind] += 1

    def _clean_slides(self):
        while len(self.blocks) > 1 and self.nonzero[self.first + 1] == 0:
            self._leave("clean_slides")

    def _decode(self):
        remaining = self.budget
        for _ in range(self.passes):
            candidates = [
                (index, r)
                for index in sorted(self.syndromes) if self.decodable(index)
                for r, value in enumerate(self.syndromes[index]) if value
            ]
            if self.rng:
                self.rng.shuffle(candidates)
            changed = False
            for index, r in candidates:
                if remaining == 0:
                    return
                if not self.decodable(index) or not self.syndromes[index][r]:
                    continue
                if remaining is not None:
                    remaining -= 1
                changed |= self._decode_one(index, r)

                # the tile may slide a clean block between any two decodes
                if self.rng and self.rng.random() < SLIDE_CHANCE:
                    self._clean_slides()
            if not changed:
                return
        self.stats["pass_limit"] += 1

    def _decode_one(self, index, r):
        roots = bch.decode(self.syndromes[index][r])
        self.stats["decodes"] += 1
        if roots is None:
            self.stats["failures"] += 1
            return False

        self.stats["accepted"] += 1
        self.stats["messages"] += len(roots)
        for position in roots:
            self._correct(index, r, position)
        if self.syndromes[index][r]:
            raise AssertionError(f"codeword ({index}, {r}) not zero after an accepted decode")
        return True

    def _correct(self, index, r, position):
        self._update(index, r, bch.CONTRIB[position])
        if position >= ROWS:
            c = position - ROWS
            self.block(index)[r] ^= 1 << c
            self._update(index + 1, c, bch.CONTRIB[r])
            self.stats["local_flips"] += 1
        else:
            self.block(index - 1)[position] ^= 1 << r
            self._update(index - 1, position, bch.CONTRIB[ROWS + r])
            self.stats["remote_flips"] += 1

    def _update(self, index, r, value):
        stored = self.syndromes.get(index)
        if stored is None:
            self.stats["dropped"] += 1
            return
        before = stored[r]
        stored[r] = before ^ value
        self.nonzero[index] += bool(stored[r]) - bool(before)


def run(blocks, **options):
    window = Window(**options)
    for rows in blocks:
        window.push(rows)
    window.flush()
    return window


def order_check(blocks, orders, seed, **options):
    reference = run(blocks, **options)
    differing = 0
    for n in range(orders):
        other = run(blocks, rng=random.Random(seed * 1000 + n), **options)
        differing += other.output != reference.output
    return reference, differing == 0
