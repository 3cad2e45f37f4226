#!/usr/bin/env python3
"""Static IR maps and worst-region tables of the top, the partition and the flat tile.

usage: flow/check/ir_maps.py [--scale 1.25] [--limit 3.0] [--tables-only] [--workload NAME]
           [--before TOP_RUN TOP_NAME PART_RUN PART_NAME] TOP_RUN TOP_NAME PART_RUN PART_NAME OUT

A run is a sign-off output folder (ir/, layout/final.def, power/instances.tsv); a name is
the run's number (run2). Maps go through flow/common/picture.py under klayout.
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "check"))
sys.path.insert(0, str(ROOT / "flow" / "common"))
import ir_table  # noqa: E402
import picture  # noqa: E402

RAILS = ir_table.RAILS
TILE_UM = ir_table.TILE_UM
COUNT = 5
MACRO_UM2 = 50.0
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")
GLOSS = {"u_chien": "root search", "u_keyeq": "key equation", "u_col_syn": "column syndromes",
         "u_row_syn": "row syndromes", "u_data_lo": "data SRAM", "u_data_hi": "data SRAM",
         "u_syn": "syndrome register file", "u_corr": "correction", "u_issue": "issue",
         "u_xi_in": "crossbar input"}
MEMORY_MASTERS = ("fakeram", "fakeregfile")
BUFFER_GROUPS = {"hold": "hold buffers", "input": "port buffers", "output": "port buffers",
                 "place": "repair buffers", "wire": "repair buffers", "max_length": "repair buffers",
                 "rebuffer": "repair buffers", "load_slew": "repair buffers", "split": "repair buffers",
                 "clone": "repair buffers"}


def fail(message):
    print(f"IR MAPS FAIL: {message}")
    sys.exit(1)


def read_points(run, rail, supply):
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"missing {path}")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            names.append(picture.unescape(row["Instance"]))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    volts = np.array(volts)
    drop = supply - volts if rail == "VDD" else volts
    return np.array(names, dtype=object), np.array(xs), np.array(ys), drop


def total_power(run):
    log = Path(run) / "ir" / "VDD.log"
    found = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", log.read_text()) if log.is_file() else None
    if not found:
        fail(f"no total power in {log}")
    return float(found.group(1))


def sources(run, rail):
    script = Path(run) / "ir" / f"{rail}.tcl"
    if not script.is_file():
        fail(f"missing {script}")
    for line in open(script):
        if line.startswith("set ::so::sources"):
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
            return [(layer, *(int(value) / 1000.0 for value in box)) for layer, *box in boxes]
    fail(f"no sources in {script}")


def instance_power(run):
    """Master and the power that the solve drew at each instance, which for the memories is their
    model's power and the added figure of the sign-off configuration."""
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    power = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]), float(row["total_w"]))
    script = Path(run) / "ir" / "VDD.tcl"
    for line in open(script):
        if line.startswith("set ::so::watts"):
            for name, watts in re.findall(r'"([^"]+)" "([0-9.eE+-]+)"', line):
                name = picture.unescape(name)
                cell, model, _ = power.get(name, ("", 0.0, 0.0))
                power[name] = (cell, model, float(watts))
            return power
    fail(f"no instance power in {script}")


def memory_powers(power):
    """Mean model and solve power of each memory master, for the estimate note."""
    found = {}
    for cell, model, solved in power.values():
        if cell.startswith(MEMORY_MASTERS):
            found.setdefault(cell, []).append((model, solved))
    return {cell: tuple(sum(value[index] for value in values) / len(values) for index in (0, 1))
            for cell, values in found.items()}


class Level:
    """One sign-off run of one level: its drops, layout and power."""

    def __init__(self, run, name, sizes, grouping):
        self.run = Path(run)
        self.name = name
        self.supply = ir_table.supply_volts(run)
        self.power = total_power(run)
        self.points = {}
        for rail in RAILS:
            self.points[rail] = read_points(run, rail, self.supply)
        self.sources = {rail: sources(run, rail) for rail in RAILS}
        self.instance_power = instance_power(run)
        self.memories = memory_powers(self.instance_power)

        layout = self.run / "layout" / "final.def"
        if not layout.is_file():
            fail(f"missing {layout}")
        self.layout = picture.read_def(str(layout), nets=grouping == "units", special=RAILS)
        self.die = self.layout["die"]
        self.cells = []
        self.macros = []
        for name, master, _, x, y, orient in self.layout["components"]:
            if master.startswith(picture.SKIPPED_PREFIXES) or name.startswith(picture.SKIPPED_PREFIXES):
                continue
            size = sizes.get(master)
            if size is None:
                fail(f"no LEF size for {master}")
            box = picture.footprint(x, y, orient, size)
            if size[0] * size[1] > MACRO_UM2:
                self.macros.append((name, master, box))
            else:
                self.cells.append((name, master, box))
        if grouping == "units":
            units = picture.assign_units([name for name, _, _ in self.cells], self.layout["nets"])
            self.group = {name: units[name] for name, _, _ in self.cells}
        else:
            self.group = {name: hierarchy_group(name) for name, _, _ in self.cells}
        self.centres = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, _, box in self.cells])

    def contents(self, box):
        """Power by group of the cells whose centre lies in box, memories that overlap it."""
        inside = np.nonzero((self.centres[:, 0] >= box[0]) & (self.centres[:, 0] < box[2])
                            & (self.centres[:, 1] >= box[1]) & (self.centres[:, 1] < box[3]))[0]
        groups = {}
        for index in inside:
            name = self.cells[index][0]
            watts = self.instance_power.get(name, ("", 0.0, 0.0))[2]
            entry = groups.setdefault(self.group[name], [0, 0.0])
            entry[0] += 1
            entry[1] += watts
        overlapping = []
        for name, master, macro in self.macros:
            width = min(box[2], macro[2]) - max(box[0], macro[0])
            height = min(box[3], macro[3]) - max(box[1], macro[1])
            if width > 0 and height > 0:
                share = width * height / ((macro[2] - macro[0]) * (macro[3] - macro[1]))
                overlapping.append((name, master, self.instance_power.get(name, ("", 0.0, 0.0))[2] * share))
        return groups, overlapping

    def rail_note(self, rail, x, y):
        """Vias from the followpin rail under a terminal to the grid above it."""
        wiring = self.layout["special"][rail]
        segment = None
        for layer, width, kind, x0, y0, x1, y1 in wiring["stripes"]:
            if kind == "FOLLOWPIN" and abs(y0 - y) < 0.01 and min(x0, x1) - 0.01 <= x <= max(x0, x1) + 0.01:
                segment = (min(x0, x1), max(x0, x1))
                break
        if segment is None:
            return None
        vias = [vx for layer, via, vx, vy in wiring["vias"]
                if layer == "M2" and abs(vy - y) < 0.01 and segment[0] - 0.01 <= vx <= segment[1] + 0.01]
        if not vias:
            return f"its {rail} rail at y {y:.2f} ({segment[0]:.1f} to {segment[1]:.1f}) has no via up to M3"
        distance = min(abs(vx - x) for vx in vias)
        count = "1 via" if len(vias) == 1 else f"{len(vias)} vias"
        return (f"its {rail} rail at y {y:.2f} ({segment[0]:.1f} to {segment[1]:.1f}) has {count} up to M3, "
                f"the nearest {distance:.1f} um away")

    def via_spacing(self, rail, xs, ys):
        """Mean spacing of the vias up to M3 along the followpin rail under each terminal: nan off
        the rails, inf on a rail without one."""
        wiring = self.layout["special"][rail]
        segments = {}
        for layer, width, kind, x0, y0, x1, y1 in wiring["stripes"]:
            if kind == "FOLLOWPIN":
                segments.setdefault(round(y0, 3), set()).add((min(x0, x1), max(x0, x1)))
        vias = {}
        for layer, via, x, y in wiring["vias"]:
            if layer == "M2":
                vias.setdefault(round(y, 3), []).append(x)
        spacing = np.full(len(xs), np.nan)
        keys = np.round(ys, 3)
        order = np.argsort(keys, kind="stable")
        values, starts = np.unique(keys[order], return_index=True)
        for y, members in zip(values, np.split(order, starts[1:])):
            rail_vias = np.array(vias.get(y, []))
            for x0, x1 in segments.get(y, ()):
                inside = members[(xs[members] >= x0 - 0.01) & (xs[members] <= x1 + 0.01)]
                count = np.count_nonzero((rail_vias >= x0 - 0.01) & (rail_vias <= x1 + 0.01))
                spacing[inside] = (x1 - x0) / count if count else np.inf
        return spacing

    def strap_ends(self, rail, box):
        ends = {}
        die = self.die
        for layer, width, kind, x0, y0, x1, y1 in self.layout["special"][rail]["stripes"]:
            if kind != "STRIPE" or layer not in STRAP_LAYERS or width <= 0:
                continue
            for x, y in ((x0, y0), (x1, y1)):
                on_edge = min(abs(x - die[0]), abs(x - die[2]), abs(y - die[1]), abs(y - die[3])) < 1.0
                if not on_edge and box[0] <= x < box[2] and box[1] <= y < box[3]:
                    ends[layer] = ends.get(layer, 0) + 1
        return ends

    def nearest_source(self, rail, x, y):
        best = None
        for _, x0, y0, x1, y1 in self.sources[rail]:
            dx = max(x0 - x, 0.0, x - x1)
            dy = max(y0 - y, 0.0, y - y1)
            distance = (dx * dx + dy * dy) ** 0.5
            best = distance if best is None or distance < best else best
        return best


def hierarchy_group(name):
    if name.startswith(picture.CLOCK_PREFIXES):
        return picture.CLOCK_TREE[0]
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if re.fullmatch(r"_\d+_", head):
        return "unnamed"
    head = re.sub(r"\d+$", "", head).rstrip("_")
    if head in BUFFER_GROUPS:
        return BUFFER_GROUPS[head]
    return f"{head} ({GLOSS[head]})" if head in GLOSS else head


def describe(level, rail, box, worst):
    name, x, y, drop = worst
    words = []
    master = level.instance_power.get(name, ("", 0.0, 0.0))[0]
    words.append(f"worst at {name} ({master}) x {x:.2f} y {y:.2f}")
    rail_note = level.rail_note(rail, x, y)
    if rail_note:
        words.append(rail_note)
    groups, macros = level.contents(box)
    memories = [macro for macro in macros if macro[1].startswith(MEMORY_MASTERS)]
    total = sum(watts for _, watts in groups.values()) + sum(watts for _, _, watts in memories)
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])[:3]
    parts = [f"{group} {1000 * watts:.2f} mW ({count} cells)" for group, (count, watts) in ranked if count]
    parts += [f"{memory} {cell} {1000 * watts:.2f} mW here" for memory, cell, watts in memories]
    words.append(f"region power {1000 * total:.2f} mW: " + (", ".join(parts) if parts else "no cells"))
    # a partition draws its power at its own pins, which the table gives apart
    blocks = [block for block, cell, _ in macros if not cell.startswith(MEMORY_MASTERS)]
    if blocks:
        words.append("region reaches into " + ", ".join(blocks))
    clock = groups.get(picture.CLOCK_TREE[0])
    if clock and clock[0] and all(group != picture.CLOCK_TREE[0] for group, _ in ranked):
        words.append(f"clock buffers {clock[0]} ({1000 * clock[1]:.2f} mW)")
    ends = level.strap_ends(rail, box)
    if ends:
        words.append("strap ends: " + ", ".join(f"{layer} x{count}" for layer, count in sorted(ends.items())))
    distance = level.nearest_source(rail, x, y)
    if distance is not None:
        words.append(f"nearest supply source {distance:.1f} um")
    return words


def region_grid(xs, ys, drops, extent):
    return ir_table.grid_max(list(zip(xs, ys, drops)), extent[2], extent[3], TILE_UM)


def worst_regions(xs, ys, drops, names, extent, count=COUNT):
    grid = region_grid(xs, ys, drops, extent)
    found = []
    for drop, x, y in ir_table.worst_tiles(grid, count):
        inside = (xs >= x) & (xs < x + TILE_UM) & (ys >= y) & (ys < y + TILE_UM)
        index = np.nonzero(inside)[0]
        top = index[np.argmax(drops[index])]
        found.append((drop, x, y, (names[top], xs[top], ys[top], drops[top])))
    return found, grid


def lookup(grid, x, y):
    if grid is None:
        return None
    row, column = int(y // TILE_UM), int(x // TILE_UM)
    if row < grid.shape[0] and column < grid.shape[1] and not np.isnan(grid[row, column]):
        return grid[row, column]
    return None


class Tile:
    """Both levels of one pair of runs, with the flat drop."""

    def __init__(self, top_run, top_name, part_run, part_name, sizes, scale):
        self.part = Level(part_run, part_name, sizes, "hierarchy")
        part_size = (self.part.die[2] - self.part.die[0], self.part.die[3] - self.part.die[1])
        sizes = dict(sizes, fec_part=part_size)
        self.top = Level(top_run, top_name, sizes, "units")
        if abs(self.top.supply - self.part.supply) > 1e-6:
            fail("the two runs solved at different supplies")
        self.scale = scale
        self.part_size = part_size
        self.placements = {name: (x, y, orient) for name, master, _, x, y, orient in self.top.layout["components"]
                           if master == "fec_part"}
        if not self.placements:
            fail("no fec_part instance in the top layout")
        self.split()

    def split(self):
        self.own = {}
        self.pins = {}
        self.flat = {}
        self.own_spacing = {}
        self.part_spacing = {}
        self.flat_spacing = {}
        for rail in RAILS:
            names, xs, ys, drops = self.top.points[rail]
            self.pins[rail] = {name: drops[names == name].max() for name in self.placements}
            keep = np.array([name not in self.placements for name in names])
            self.own[rail] = (names[keep], xs[keep], ys[keep], drops[keep])
            self.own_spacing[rail] = self.top.via_spacing(rail, xs[keep], ys[keep])
            part_spacing = self.part.via_spacing(rail, self.part.points[rail][1], self.part.points[rail][2])
            self.part_spacing[rail] = part_spacing

            part_names, part_xs, part_ys, part_drops = self.part.points[rail]
            flat_names = [self.own[rail][0]]
            flat_xs = [self.own[rail][1]]
            flat_ys = [self.own[rail][2]]
            flat_drops = [self.own[rail][3]]
            for name, origin in sorted(self.placements.items()):
                xs_top, ys_top, _, _ = picture.to_parent((part_xs, part_ys, part_xs, part_ys), origin, self.part_size)
                flat_names.append(np.array([f"{name}/{inner}" for inner in part_names], dtype=object))
                flat_xs.append(xs_top)
                flat_ys.append(ys_top)
                flat_drops.append(part_drops + self.pins[rail][name])
            self.flat[rail] = (np.concatenate(flat_names), np.concatenate(flat_xs), np.concatenate(flat_ys),
                               self.scale * np.concatenate(flat_drops))
            self.flat_spacing[rail] = np.concatenate([self.own_spacing[rail]]
                                                     + [part_spacing] * len(self.placements))

    def partition_at(self, x, y):
        for name, (ox, oy, orient) in self.placements.items():
            if ox <= x < ox + self.part_size[0] and oy <= y < oy + self.part_size[1]:
                return name
        return None

    def to_partition(self, name, box):
        """A top box in the partition's own coordinates."""
        ox, oy, orient = self.placements[name]
        width, height = self.part_size
        x0, y0, x1, y1 = box[0] - ox, box[1] - oy, box[2] - ox, box[3] - oy
        if orient in ("FS", "S"):
            y0, y1 = height - y1, height - y0
        if orient in ("FN", "S"):
            x0, x1 = width - x1, width - x0
        return max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)


def bump_sites(boxes, reach=9.0):
    """One square per bump, around the pad bars that the solve takes as its sources."""
    sites = []
    for _, x0, y0, x1, y1 in boxes:
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        for site in sites:
            if abs(site[4] - centre[0]) < reach and abs(site[5] - centre[1]) < reach:
                site[0], site[1] = min(site[0], x0), min(site[1], y0)
                site[2], site[3] = max(site[2], x1), max(site[3], y1)
                break
        else:
            sites.append([x0, y0, x1, y1, *centre])
    return [site[:4] for site in sites]


def estimate_note(level):
    memories = ", ".join(f"{1000 * solved:.2f} mW per {cell.split('_', 1)[1]} "
                         f"({1000 * model:.2f} mW from the model)"
                         for cell, (model, solved) in sorted(level.memories.items()))
    return (f"Estimate: the memories draw {memories} in this solve, their typical-only models' own power "
            f"and the added figure of the sign-off configuration.")


def tables(tile, before, scale, limit, workload):
    supply = tile.top.supply
    lines = []

    def add_table(title, found, earlier, describe_region):
        lines.append(title)
        lines.append("")
        header = "  rank  x (um)  y (um)  drop (mV)  drop (%)"
        if earlier is not None:
            header += f"  {earlier[0]} (mV)"
        lines.append(header)
        for rank, (drop, x, y, worst) in enumerate(found, 1):
            row = f"  {rank:4d}  {x:6.0f}  {y:6.0f}  {1000 * drop:9.2f}  {100 * drop / supply:8.2f}"
            if earlier is not None:
                value = lookup(earlier[1], x, y)
                row += f"  {'no cell' if value is None else f'{1000 * value:.2f}':>{len(earlier[0]) + 5}}"
            lines.append(row)
            for words in describe_region(x, y, worst):
                lines.append(f"        {words}")
        lines.append("")

    def add_connected(title, points, spacing, extent, describe_region):
        # the same list without the rails that the grid barely reaches, to show what lies behind them
        names, xs, ys, drops = points
        cut = spacing > TILE_UM
        if not cut.any():
            return
        rows = ", ".join(f"{y:.2f}" for y in np.unique(ys[cut])[:8])
        more = " and more" if len(np.unique(ys[cut])) > 8 else ""
        keep = ~cut
        found, _ = worst_regions(xs[keep], ys[keep], drops[keep], names[keep], extent)
        add_table(f"{title}, leaving out the {cut.sum()} terminals on rails with fewer than one via up to M3 "
                  f"per {TILE_UM:.0f} um (rails at y {rows}{more})", found, None, describe_region)

    for rail in RAILS:
        names, xs, ys, drops = tile.top.points[rail]
        own = tile.own[rail]
        found, _ = worst_regions(own[1], own[2], own[3], own[0], tile.top.die)
        earlier = None
        if before is not None:
            earlier_own = before.own[rail]
            earlier = (f"{before.top.name}", region_grid(earlier_own[1], earlier_own[2], earlier_own[3],
                                                         before.top.die))
        pins = ", ".join(f"{name} {1000 * drop:.2f}" for name, drop in sorted(tile.pins[rail].items()))
        add_table(f"fec_top {tile.top.name}, {rail}, own grid at the {workload} load "
                  f"({1000 * tile.top.power:.1f} mW); drop at the partitions' supply pins (mV): {pins}",
                  found, earlier,
                  lambda x, y, worst: describe(tile.top, rail, (x, y, x + TILE_UM, y + TILE_UM), worst))

        add_connected(f"fec_top {tile.top.name}, {rail}", own, tile.own_spacing[rail], tile.top.die,
                      lambda x, y, worst: describe(tile.top, rail, (x, y, x + TILE_UM, y + TILE_UM), worst))

    for rail in RAILS:
        names, xs, ys, drops = tile.part.points[rail]
        found, _ = worst_regions(xs, ys, drops, names, tile.part.die)
        earlier = None
        if before is not None:
            _, bxs, bys, bdrops = before.part.points[rail]
            earlier = (f"{before.part.name}", region_grid(bxs, bys, bdrops, before.part.die))
        add_table(f"fec_part {tile.part.name}, {rail}, own grid at the {workload} load "
                  f"({1000 * tile.part.power:.1f} mW)", found, earlier,
                  lambda x, y, worst: describe(tile.part, rail, (x, y, x + TILE_UM, y + TILE_UM), worst))
        add_connected(f"fec_part {tile.part.name}, {rail}", tile.part.points[rail], tile.part_spacing[rail],
                      tile.part.die,
                      lambda x, y, worst: describe(tile.part, rail, (x, y, x + TILE_UM, y + TILE_UM), worst))

    for rail in RAILS:
        names, xs, ys, drops = tile.flat[rail]
        found, _ = worst_regions(xs, ys, drops, names, tile.top.die)
        earlier = None
        if before is not None:
            _, bxs, bys, bdrops = before.flat[rail]
            earlier = (f"{before.top.name}/{before.part.name}", region_grid(bxs, bys, bdrops, before.top.die))

        def flat_region(x, y, worst):
            box = (x, y, x + TILE_UM, y + TILE_UM)
            name, wx, wy, drop = worst
            partition = tile.partition_at(wx, wy)
            if partition is None:
                return ["on the top's own grid"] + describe(tile.top, rail, box, worst)
            inner_box = tile.to_partition(partition, box)
            inner_name = name.split("/", 1)[1]
            inner = [entry for entry in zip(*tile.part.points[rail]) if entry[0] == inner_name]
            words = [f"in {partition}, partition region x {inner_box[0]:.0f} to {inner_box[2]:.0f}, "
                     f"y {inner_box[1]:.0f} to {inner_box[3]:.0f}; top grid at its supply pins "
                     f"{1000 * scale * tile.pins[rail][partition]:.2f} mV of the total"]
            if inner:
                words += describe(tile.part, rail, inner_box, inner[0])
            return words

        title = (f"flat, {rail}, at {scale} times the {workload} load "
                 f"(limit {limit:.1f}% = {10 * limit * supply:.1f} mV)")
        add_table(title, found, earlier, flat_region)
        add_connected(title, tile.flat[rail], tile.flat_spacing[rail], tile.top.die, flat_region)
    return lines


def level_limit(design):
    path = ROOT / "signoff" / f"{design}.limits.toml"
    if not path.is_file():
        fail(f"missing {path}")
    limits = tomllib.loads(path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        fail(f"no ir_drop_pct in {path}")
    return float(limits["ir_drop_pct"])


def write_maps(tile, out, work, scale, limit, workload):
    out.mkdir(parents=True, exist_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    supply = tile.top.supply
    written = []
    note = estimate_note(tile.part)

    def render(stem, grid, extent, full_scale, title, subtitle, outlines, markers, width):
        np.save(work / f"{stem}.npy", grid)
        spec = {"grid": str(work / f"{stem}.npy"), "extent": extent, "full_scale_mv": full_scale,
                "title": title, "subtitle": subtitle, "outlines": outlines, "markers": markers, "width": width}
        (work / f"{stem}.json").write_text(json.dumps(spec))
        png = out / f"{stem}.png"
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        result = subprocess.run(["klayout", "-z", "-nc", "-rx", "-r", str(ROOT / "flow/common/picture.py"),
                                 "-rd", "mode=map", "-rd", f"map={work / f'{stem}.json'}", "-rd", f"png={png}",
                                 "-rd", f"work={work}"], env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not png.is_file():
            fail(f"klayout did not draw {png}: {result.stdout[-400:]} {result.stderr[-400:]}")
        written.append(png)

    part_outlines = [[x0, y0, x1, y1, name.split("/")[0]] for name, master, (x0, y0, x1, y1) in tile.part.macros]
    top_extent = list(tile.top.die)
    for rail in RAILS:
        # the top's own grid, with the drop at each partition's supply pins written in its outline
        names, xs, ys, drops = tile.own[rail]
        grid = 1000 * ir_table.grid_max(list(zip(xs, ys, drops)), top_extent[2], top_extent[3], 1.0)
        share = level_limit("fec_top")
        full_scale = 10 * share * supply
        worst = int(np.argmax(drops))
        outlines = []
        for name, master, box in tile.top.macros:
            if master == "fec_part":
                outlines.append([*box, f"{name}\n{1000 * tile.pins[rail][name]:.2f} mV at its pins"])
        markers = bump_sites(tile.top.sources[rail])
        render(f"top_{tile.top.name}_{rail}", grid, top_extent, full_scale,
               f"fec_top {tile.top.name}, {rail}: static drop of the top's own grid at the {workload} load "
               f"({1000 * tile.top.power:.1f} mW, supply {supply:.2f} V)",
               f"Worst {1000 * drops[worst]:.1f} mV at x {xs[worst]:.1f} y {ys[worst]:.1f}; scale to the top "
               f"grid's {share:.1f}% share of the limit ({full_scale:.1f} mV), magenta above it. Squares: the "
               f"{len(markers)} {rail} bump sites, the supplies of this solve.\n{note}", outlines, markers, 1250)

        # one partition in its own coordinates
        names, xs, ys, drops = tile.part.points[rail]
        extent = list(tile.part.die)
        grid = 1000 * ir_table.grid_max(list(zip(xs, ys, drops)), extent[2], extent[3], 1.0)
        share = level_limit("fec_part")
        full_scale = 10 * share * supply
        worst = int(np.argmax(drops))
        render(f"part_{tile.part.name}_{rail}", grid, extent, full_scale,
               f"fec_part {tile.part.name}, {rail}: static drop at the {workload} load "
               f"({1000 * tile.part.power:.1f} mW)",
               f"Worst {1000 * drops[worst]:.2f} mV at x {xs[worst]:.1f} y {ys[worst]:.1f}, from ideal "
               f"supplies at the partition's pins; scale to the partition's {share:.1f}% share of the limit "
               f"({full_scale:.1f} mV), magenta above it. Outlines: memories.\n{note}",
               part_outlines, [], 1000)

        # flat at the scaled load
        names, xs, ys, drops = tile.flat[rail]
        grid = 1000 * ir_table.grid_max(list(zip(xs, ys, drops)), top_extent[2], top_extent[3], 1.0)
        full_scale = 10 * limit * supply
        worst = int(np.argmax(drops))
        outlines = [[*box, name] for name, master, box in tile.top.macros if master == "fec_part"]
        render(f"flat_top_{tile.top.name}_part_{tile.part.name}_{rail}", grid, top_extent, full_scale,
               f"Flat tile, {rail}: fec_top {tile.top.name} with fec_part {tile.part.name}, static drop at "
               f"{scale} times the {workload} load",
               f"Worst {1000 * drops[worst]:.1f} mV at x {xs[worst]:.1f} y {ys[worst]:.1f}; scale to the "
               f"{limit:.1f}% limit ({full_scale:.1f} mV), magenta above it. Squares: the {len(markers)} {rail} "
               f"bump sites.\n{note}", outlines, markers, 1250)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--tables-only", action="store_true")
    parser.add_argument("--workload", default="virus")
    parser.add_argument("--before", nargs=4, metavar=("TOP_RUN", "TOP_NAME", "PART_RUN", "PART_NAME"))
    parser.add_argument("--work", default="build/pictures/ir")
    parser.add_argument("top_run")
    parser.add_argument("top_name")
    parser.add_argument("part_run")
    parser.add_argument("part_name")
    parser.add_argument("out")
    args = parser.parse_args()

    lef_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes = picture.read_lef_sizes(sorted(str(path) for path in lef_folder.glob("*.lef")))
    tile = Tile(args.top_run, args.top_name, args.part_run, args.part_name, sizes, args.scale)
    before = None
    if args.before:
        before = Tile(args.before[0], args.before[1], args.before[2], args.before[3], sizes, args.scale)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = f"fec_top {args.top_name} ({args.top_run}) with fec_part {args.part_name} ({args.part_run})"
    if before is not None:
        runs += (f"; last column: fec_top {args.before[1]} ({args.before[0]}) with fec_part {args.before[3]} "
                 f"({args.before[2]}), same region")
    lines = [f"# generated by flow/check/ir_maps.py from the sign-off runs {runs}",
             f"Worst {TILE_UM:.0f} um regions per rail, lower-left corner given, in each level's own "
             f"coordinates. Supply {tile.top.supply:.3f} V. Causes are read from each run's layout and "
             f"instance power.",
             estimate_note(tile.part), ""]
    lines += tables(tile, before, args.scale, args.limit, args.workload)
    table = out / f"top_{args.top_name}_part_{args.part_name}_regions.txt"
    table.write_text("\n".join(lines).rstrip() + "\n")
    print(f"wrote {table}")
    if not args.tables_only:
        for png in write_maps(tile, out, Path(args.work), args.scale, args.limit, args.workload):
            print(f"wrote {png}")


if __name__ == "__main__":
    main()
