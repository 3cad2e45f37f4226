#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

import netlist

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def library_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ValueError("FLOW_HOME is not set")
    path = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(path):
        raise ValueError(f"no Liberty folder {path}")
    return path


def read_liberty(path, wanted):
    cells = {}
    cell = pin = group = None
    depth = cell_depth = pin_depth = group_depth = 0
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
            if match and cell is None and match.group(1) in wanted:
                cell = {"name": match.group(1), "pins": {}, "ff": None, "latch": None,
                        "statetable": False, "icg": None}
                cells[cell["name"]] = cell
                cell_depth = depth
            elif cell is not None and depth == cell_depth + 1:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                if match:
                    pin = {"direction": None, "function": None, "attributes": set()}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                if match:
                    group = {"state": match.group(2), "inverse": match.group(3)}
                    cell[match.group(1)] = group
                    group_depth = depth
                if stripped.startswith("statetable"):
                    cell["statetable"] = True
                match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    cell["icg"] = match.group(1)
            elif cell is not None:
                match = re.match(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]+)\s*;", stripped)
                if match:
                    key, value = match.group(1), match.group(2).strip().strip('"')
                    if pin is not None and depth == pin_depth + 1:
                        if key == "direction":
                            pin["direction"] = value
                        elif key in ("function", "state_function"):
                            pin["function"] = value
                        elif value == "true":
                            pin["attributes"].add(key)
                    elif group is not None and depth == group_depth + 1:
                        group[key] = value
            depth += line.count("{") - line.count("}")
            if cell is not None:
                if pin is not None and depth <= pin_depth:
                    pin = None
                if group is not None and depth <= group_depth:
                    group = None
                if depth <= cell_depth:
                    cell = None
    return cells


def read_library(masters):
    folder = library_dir()
    cells = {}
    for flavour, vt in FLAVOURS.items():
        wanted = {name for name in masters if name.endswith(f"_ASAP7_75t_{flavour}")}
        if not wanted:
            continue
        for group in GROUPS:
            files = sorted(name for name in os.listdir(folder)
                           if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm_"))
            if not files:
                raise ValueError(f"no typical Liberty file for {group} {vt} in {folder}")
            cells.update(read_liberty(os.path.join(folder, files[-1]), wanted))
    return cells


# liberty expression to bracketed verilog
class Expression:

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def parse(self):
        result = self.either()
        if self.peek() is not None:
            raise ValueError(f"unparsed '{self.peek()}'")
        return result

    def either(self):
        result = self.exclusive()
        while self.peek() in ("+", "|"):
            self.take()
            result = f"({result} | {self.exclusive()})"
        return result

    def exclusive(self):
        result = self.both()
        while self.peek() == "^":
            self.take()
            result = f"({result} ^ {self.both()})"
        return result

    def both(self):
        result = self.unary()
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            result = f"({result} & {self.unary()})"
        return result

    def unary(self):
        token = self.take()
        if token == "!":
            result = f"(~{self.unary()})"
        elif token == "(":
            result = self.either()
            if self.take() != ")":
                raise ValueError("missing ')'")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}'")
        while self.peek() == "'":
            self.take()
            result = f"(~{result})"
        return result


def verilog(expression):
    return Expression(expression).parse()


# The platform's Verilog models cover the RVT cells only, and under Verilator
# a chain of their flops shifts through in one clock edge. These are
# zero-delay models of the Liberty functions instead. A flop shows its new
# state 10 ps after the clock edge (delay, for Icarus) or at the opposite
# edge (half, for Verilator, where a delayed assignment per flop makes the
# run several hundred times slower). Either way a flop behind a clock buffer
# or gate never sees its neighbour's new state at the same edge.
def model(cell, style):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in pins.items() if data["direction"] == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]

    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ValueError(f"{name}: no model for a {cell['icg']} clock gate")
        role = {}
        for pin, data in pins.items():
            for attribute in data["attributes"]:
                if attribute.startswith("clock_gate_") and attribute.endswith("_pin"):
                    role[attribute[len("clock_gate_"):-len("_pin")]] = pin
        if sorted(role) != ["clock", "enable", "out", "test"]:
            raise ValueError(f"{name}: clock gate pins {role}")
        clock, enable, test = role["clock"], role["enable"], role["test"]
        lines.append("  reg IQ;")
        lines.append(f"  always @({clock} or {enable} or {test})")
        lines.append(f"    if (!{clock}) IQ = {enable} | {test};")
        lines.append(f"  assign {role['out']} = {clock} & IQ;")
    elif cell["ff"]:
        flop = cell["ff"]
        if "clear" in flop or "preset" in flop:
            raise ValueError(f"{name}: no model for a flop with clear or preset")
        clock = flop.get("clocked_on", "")
        edge, opposite = "posedge", "negedge"
        if clock.startswith("!") or clock.endswith("'"):
            edge, opposite = opposite, edge
            clock = clock.strip("!'() ")
        following = verilog(flop["next_state"])
        lines.append(f"  reg {flop['state']};")
        lines.append(f"  wire {flop['inverse']} = ~{flop['state']};")
        if style == "delay":
            lines.append(f"  always @({edge} {clock}) {flop['state']} <= #0.01 {following};")
        else:
            lines.append("  reg taken;")
            lines.append(f"  always @({edge} {clock}) taken = {following};")
            lines.append(f"  always @({opposite} {clock}) {flop['state']} = taken;")
        lines += [f"  assign {pin} = {verilog(pins[pin]['function'])};" for pin in outputs]
    elif cell["latch"] or cell["statetable"]:
        raise ValueError(f"{name}: no model for a latch")
    else:
        for pin in outputs:
            if pins[pin]["function"] is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--style", choices=("delay", "half"), default="delay")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = netlist.read_models(arguments.model, netlist.read(arguments.netlists))
        connected = {}
        for module in modules.values():
            for master, pins in module.instances.values():
                if master not in modules:
                    connected[master] = connected.get(master, False) or any(pins.values())
        library = read_library(set(connected))
        text = ["// generated by tests/scan/cells.py from the ASAP7 Liberty functions", "`timescale 1ns/1ps"]
        for name in sorted(connected):
            if name in library:
                text.append(model(library[name], arguments.style))
            elif not connected[name]:
                # tap, fill and decap cells have no signal pins
                text.append(f"module {name} ();\nendmodule")
            else:
                raise ValueError(f"{name} is not in the Liberty files")
    except (OSError, ValueError) as error:
        sys.exit(f"cells: {error}")

    with open(arguments.output, "w") as output:
        output.write("\n\n".join(text) + "\n")
    print(f"cells: {len(text) - 2} models in {arguments.output}")


if __name__ == "__main__":
    main()
