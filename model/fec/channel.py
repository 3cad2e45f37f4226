import math
import random

from .staircase import COLUMNS, ROWS


class Channel:
    def __init__(self, ber, seed):
        self.ber = ber
        self.rng = random.Random(seed)

    def block_errors(self):
        if self.ber <= 0:
            return []
        errors = []
        scale = math.log1p(-self.ber)
        position = 0
        while True:
            position += int(math.log1p(-self.rng.random()) / scale)
            if position >= ROWS * COLUMNS:
                return errors
            errors.append(divmod(position, COLUMNS))
            position += 1

    def transmit(self, blocks):
        errors = []
        for i in range(len(blocks)):
            errors += [(i, r, c) for r, c in self.block_errors()]
        return apply_errors(blocks, errors), errors


def apply_errors(blocks, errors):
    received = [list(rows) for rows in blocks]
    for i, r, c in errors:
        received[i][r] ^= 1 << c
    return received
