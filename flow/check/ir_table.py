#!/usr/bin/env python3
"""Flat static IR drop of the tile from the sign-off runs of both levels.

usage: flow/check/ir_table.py [--scale 1.25] [--limit 3.0] PART_RUN TOP_RUN TOP_DEF PART_LEF OUT
"""
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
TILE_UM = 20.0
MAP_UM = 1.0


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


def read_voltages(run, rail):
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing {path}")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                points.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                               float(row["Voltage"])))
            except (KeyError, ValueError):
                fail(f"unparsed line in {path}: {row}")
    if not points:
        fail(f"no terminals in {path}")
    return points


def supply_volts(run):
    log = Path(run) / "ir" / "VDD.log"
    if not log.is_file():
        fail(f"missing {log}")
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
    if not match:
        fail(f"no supply voltage in {log}")
    return float(match.group(1))


def drops(points, rail, supply):
    # ground bounce counts as drop on VSS
    return [(name, x, y, supply - volts if rail == "VDD" else volts) for name, x, y, volts in points]


def partition_placements(def_path, master="fec_part"):
    placements = {}
    pattern = re.compile(r"-\s+(\S+)\s+" + master + r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = pattern.search(line)
            if found:
                placements[found.group(1)] = (int(found.group(2)), int(found.group(3)), found.group(4))
    if units is None or not placements:
        fail(f"no {master} placements or units in {def_path}")
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}


def lef_size(lef_path, macro="fec_part"):
    text = Path(lef_path).read_text()
    found = re.search(r"MACRO\s+" + macro + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not found:
        fail(f"no SIZE for {macro} in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def to_top(x, y, origin, size):
    ox, oy, orient = origin
    width, height = size
    if orient == "N":
        return ox + x, oy + y
    if orient == "FS":
        return ox + x, oy + height - y
    if orient == "FN":
        return ox + width - x, oy + y
    if orient == "S":
        return ox + width - x, oy + height - y
    fail(f"orientation {orient} is not handled")


def grid_max(points, width, height, step):
    columns = int(np.ceil(width / step)) + 1
    rows = int(np.ceil(height / step)) + 1
    grid = np.full((rows, columns), np.nan)
    for x, y, drop in points:
        column = min(max(int(x // step), 0), columns - 1)
        row = min(max(int(y // step), 0), rows - 1)
        if np.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    return grid


def worst_tiles(grid, count=5):
    found = []
    for (row, column), drop in np.ndenumerate(grid):
        if not np.isnan(drop):
            found.append((drop, column * TILE_UM, row * TILE_UM))
    found.sort(reverse=True)
    return found[:count]


def write_png(path, grid, full_scale):
    # blue for no drop to red at full scale, grey where there is no terminal
    rows, columns = grid.shape
    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    level = np.clip(np.nan_to_num(grid, nan=0.0) / full_scale, 0.0, 1.0)
    image[..., 0] = (255 * level).astype(np.uint8)
    image[..., 1] = (255 * (1 - np.abs(2 * level - 1))).astype(np.uint8)
    image[..., 2] = (255 * (1 - level)).astype(np.uint8)
    image[np.isnan(grid)] = (96, 96, 96)
    image = image[::-1]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("part_run")
    parser.add_argument("top_run")
    parser.add_argument("top_def")
    parser.add_argument("part_lef")
    parser.add_argument("out")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    supply = supply_volts(args.top_run)
    if abs(supply_volts(args.part_run) - supply) > 1e-6:
        fail("the two runs solved at different supplies")
    placements = partition_placements(args.top_def)
    size = lef_size(args.part_lef)
    die_width = max(x for x, _, _ in placements.values()) + size[0]
    die_height = max(y for _, y, _ in placements.values()) + size[1]

    lines = [f"Static drop at {args.scale} times the virus-load power, supply {supply:.3f} V, "
             f"limit {args.limit:.1f}% per rail. Regions are {TILE_UM:.0f} um squares, lower-left corner given.", ""]
    worst_flat = {}
    for rail in RAILS:
        part = drops(read_voltages(args.part_run, rail), rail, supply)
        top = drops(read_voltages(args.top_run, rail), rail, supply)

        # the top's drop at each partition's supply pins, plus the partition's own grid under it
        at_pins = {}
        own = []
        for name, x, y, drop in top:
            if name in placements:
                at_pins[name] = max(at_pins.get(name, 0.0), drop)
            else:
                own.append((x, y, drop))
        missing = sorted(set(placements) - set(at_pins))
        if missing:
            fail(f"{rail}: no top-level terminal of {', '.join(missing)}")
        flat = list(own)
        for name, origin in placements.items():
            for _, x, y, drop in part:
                flat.append((*to_top(x, y, origin, size), at_pins[name] + drop))

        scaled = [(x, y, drop * args.scale) for x, y, drop in flat]
        worst = max(drop for _, _, drop in scaled)
        worst_flat[rail] = worst
        part_worst = max(drop for _, _, _, drop in part) * args.scale
        top_worst = max(list(at_pins.values()) + [drop for _, _, drop in own]) * args.scale
        lines.append(f"{rail}: flat worst {1000 * worst:.2f} mV ({100 * worst / supply:.2f}%), "
                     f"of which the top grid up to {1000 * top_worst:.2f} mV and a partition's own grid up to "
                     f"{1000 * part_worst:.2f} mV")
        lines.append("")
        lines.append("  rank  x (um)  y (um)  drop (mV)  drop (%)")
        tiles = worst_tiles(grid_max(scaled, die_width, die_height, TILE_UM))
        for rank, (drop, x, y) in enumerate(tiles, 1):
            lines.append(f"  {rank:4d}  {x:6.0f}  {y:6.0f}  {1000 * drop:9.2f}  {100 * drop / supply:8.2f}")
        lines.append("")
        write_png(out / f"ir_map_{rail}.png", grid_max(scaled, die_width, die_height, MAP_UM),
                  args.limit / 100 * supply)

    (out / "ir_table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    misses = [rail for rail, worst in worst_flat.items() if 100 * worst / supply > args.limit]
    if misses:
        print(f"IR FAIL: {', '.join(misses)} over {args.limit:.1f}% flat")
        sys.exit(1)
    print(f"IR PASS: every rail within {args.limit:.1f}% flat")


if __name__ == "__main__":
    main()
