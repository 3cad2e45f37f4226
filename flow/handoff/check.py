#!/usr/bin/env python3
"""Checks of the written hand-off views.

usage: flow/handoff/check.py lef LEF LIBERTY TOP_LAYER
       flow/handoff/check.py liberty SLOW TYPICAL FAST
       flow/handoff/check.py sdc MODE SDC
"""
import re
import sys

ROUTING = [f"M{index}" for index in range(1, 10)]

# case analysis of each mode, as in the integration notes, section Test
MODES = {
    "func": {"test_mode": "0", "scan_en": "0"},
    "shift": {"test_mode": "1", "scan_en": "1"},
    "capture": {"test_mode": "1", "scan_en": "0"},
}


def lef_shapes(text, start, end):
    shapes = {}
    layer = None
    for line in text[start:end].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes[layer] = shapes.get(layer, 0) + 1
    return shapes


def liberty_pins(text):
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))


def check_lef(lef_path, liberty_path, top_layer):
    text = open(lef_path).read()
    errors = []
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", lef_shapes(text, match.start(2), match.end(2)))

    signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    expected = liberty_pins(open(liberty_path).read())
    if not expected:
        errors.append(f"no pin in {liberty_path}")
    for name in sorted(expected - signals)[:5]:
        errors.append(f"{name} of the Liberty view has no LEF pin")
    for name in sorted(signals - expected)[:5]:
        errors.append(f"LEF pin {name} is not in the Liberty view")
    for name in sorted(name for name in signals if not pins[name][1])[:5]:
        errors.append(f"LEF pin {name} has no shape")

    for use in ("POWER", "GROUND"):
        supplies = [name for name, (kind, shapes) in pins.items() if kind == use and shapes.get(top_layer)]
        if not supplies:
            errors.append(f"no USE {use} pin with a shape on {top_layer}")

    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    blocked = lef_shapes(text, obstruction.start(1), obstruction.end(1)) if obstruction else {}
    top = ROUTING.index(top_layer)
    for layer in ROUTING[: top + 1]:
        if not blocked.get(layer):
            errors.append(f"{layer} is not blocked")
    for layer in ROUTING[top + 1:]:
        if blocked.get(layer):
            errors.append(f"{layer} is blocked, above the block's top layer {top_layer}")

    supply_names = sorted(set(pins) - signals)
    summary = f"{len(signals)} signal pins, supplies {' '.join(supply_names)}, blocked {' '.join(sorted(blocked))}"
    return errors, summary


def liberty_arcs(path):
    text = open(path).read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    arcs = {}
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.M | re.S):
        for timing in re.finditer(r"timing\(\) \{\n(.*?)^      \}", pin.group(2), re.M | re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type : (\w+)", body)
            related = re.search(r'related_pin : "([^"]+)"', body)
            values = {}
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                found = re.search(table + r'\([^)]*\) \{.*?values\("([^"]+)"', body, re.S)
                if found:
                    values[table] = float(found.group(1).split(",")[0])
            key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
            arcs[key] = values
    return (float(voltage.group(1)) if voltage else None), arcs


# Clock-to-output and clock tree arcs must shrink from the slow to the fast
# corner. Equal values show a view written with another corner's delays.
def check_liberty(slow_path, typical_path, fast_path):
    errors = []
    views = [liberty_arcs(path) for path in (slow_path, typical_path, fast_path)]
    voltages = [voltage for voltage, _ in views]
    if None in voltages or not voltages[0] < voltages[1] < voltages[2]:
        errors.append(f"nominal voltages {voltages} do not rise from the slow to the fast view")
    slow, typical, fast = (arcs for _, arcs in views)
    if not slow:
        errors.append(f"no timing arc in {slow_path}")
    if set(slow) != set(typical) or set(slow) != set(fast):
        errors.append("the three views have different arcs")
    compared = 0
    offsets = []
    for key in sorted(slow):
        if key[2] not in ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"):
            continue
        for table in ("cell_rise", "cell_fall"):
            values = [arcs.get(key, {}).get(table) for arcs in (slow, typical, fast)]
            if None in values:
                errors.append(f"{key[0]} {key[2]} {table} is missing in a view")
                continue
            # Entries under 1 ps hold no cell delay: at the top, the divider
            # taps the clock at the port (0.4 ps of wire), and the falling
            # edge of its divided clock counts back half a period (-444 ps
            # at every corner).
            if max(values) < 1.0:
                offsets.append(f"{key[0]} {key[2]} {table}")
                continue
            compared += 1
            if not values[0] > values[1] > values[2]:
                errors.append(f"{key[0]} {key[2]} {table} is {values[0]}, {values[1]}, {values[2]} ps at slow, typical, fast")
    if not compared:
        errors.append("no clock-to-output or clock tree arc to compare")

    tree = {key[2]: [arcs[key].get("cell_rise") for arcs in (slow, typical, fast)]
            for key in slow if key[2].endswith("clock_tree_path") and key in typical and key in fast}
    summary = f"{compared} arcs shrink from slow to fast; clock tree rise min {tree.get('min_clock_tree_path')}, " \
              f"max {tree.get('max_clock_tree_path')} ps" + \
              (f"; under 1 ps, not compared: {', '.join(offsets)}" if offsets else "")
    return errors[:10] + ([f"and {len(errors) - 10} more"] if len(errors) > 10 else []), summary


def check_sdc(mode, path):
    text = open(path).read()
    errors = []
    found = {port: value for value, port in re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\w+)\}\]", text, re.M)}
    for port, value in MODES[mode].items():
        if found.get(port) != value:
            errors.append(f"{port} is held at {found.get(port)}, the {mode} mode holds it at {value}")
    if not re.search(r"^create_clock ", text, re.M):
        errors.append("no clock")
    summary = ", ".join(f"{port} {value}" for port, value in sorted(found.items()))
    return errors, f"case analysis {summary}"


def main(argv):
    checks = {"lef": (check_lef, 3), "liberty": (check_liberty, 3), "sdc": (check_sdc, 2)}
    if len(argv) < 2 or argv[1] not in checks or len(argv) != checks[argv[1]][1] + 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    if argv[1] == "sdc" and argv[2] not in MODES:
        print(f"unknown mode {argv[2]}", file=sys.stderr)
        return 2
    errors, summary = checks[argv[1]][0](*argv[2:])
    label = argv[2] if argv[1] == "lef" else argv[-1]
    for error in errors:
        print(f"FAIL {argv[1]} {label}: {error}")
    if errors:
        return 1
    print(f"pass {argv[1]} {label}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
