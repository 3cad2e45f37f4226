#!/usr/bin/env python3
import argparse
import random
import sys

from fec import bch, cases, window
from fec.channel import Channel
from fec.staircase import ROWS, encode_stream

DESCRIPTION = """\
Print decode and message loads of the two sustained workloads, per block
interval of 256 cycles, from the windowed decoder model.

virus     random errors at --ber (default 2e-2) in every block
saturate  the saturate case of gen_cases.py: three errors in every row and
          column of every other block

The model issues at most --budget decodes per block interval (default 256,
the tile's rate at CHIEN_P = 64), drawn in random order from the codewords
with a nonzero syndrome in the decodable indices. A decode is one issued
codeword, accepted when its roots are corrected, and every corrected root is
one message. Figures are means over the blocks after the first --warmup.
"""


def measure(blocks, budget, warmup, seed):
    result = window.Window(budget=budget, rng=random.Random(seed))
    for rows in blocks:
        result.push(rows)
    history = result.history
    start = history[warmup - 1] if warmup else dict.fromkeys(history[0], 0)
    end = history[-1]
    count = len(history) - warmup
    per_block = {name: (end[name] - start[name]) / count for name in ("decodes", "accepted", "messages")}
    peak = max(after["messages"] - before["messages"] for before, after in zip(history[warmup:], history[warmup + 1:]))
    return count, per_block, peak


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--blocks", type=int, default=200, help="blocks of the virus load (default 200)")
    parser.add_argument("--ber", type=float, default=2e-2, help="bit error rate of the virus load")
    parser.add_argument("--budget", type=int, default=256, help="decodes per block interval")
    parser.add_argument("--warmup", type=int, default=8, help="blocks left out of the means (default 8)")
    parser.add_argument("--seed", type=int, default=11, help="seed of the data, errors and decode order")
    args = parser.parse_args()

    print("command: python3 model/load_figures.py " + " ".join(sys.argv[1:]))
    print(f"budget {args.budget} decodes per block interval, means over blocks after the first {args.warmup}")
    print(f"errors per codeword under the virus load: {bch.LENGTH * args.ber:.2f}")

    rng = random.Random(args.seed)
    transmitted = encode_stream(rng, args.blocks)
    virus, _ = Channel(args.ber, args.seed).transmit(transmitted)
    saturate, _ = cases.build("saturate")
    loads = (
        (f"virus {args.ber:g}", virus, args.warmup),
        ("saturate", saturate.received[:cases.SATURATE_BLOCKS], 0),
    )

    print(f"{'load':<12} {'blocks':>6} {'decodes':>8} {'accepted':>8} {'share':>8} {'messages':>8} "
          f"{'per cycle':>9} {'peak':>5}")
    for name, blocks, warmup in loads:
        count, per_block, peak = measure(blocks, args.budget, warmup, args.seed)
        share = per_block["accepted"] / per_block["decodes"] if per_block["decodes"] else 0.0
        print(f"{name:<12} {count:>6} {per_block['decodes']:>8.1f} {per_block['accepted']:>8.2f} "
              f"{100 * share:>7.2f}% {per_block['messages']:>8.2f} {per_block['messages'] / ROWS:>9.4f} {peak:>5}")
    print("decodes, accepted and messages are per block interval; peak is the most messages in one interval")
    return 0


if __name__ == "__main__":
    sys.exit(main())
