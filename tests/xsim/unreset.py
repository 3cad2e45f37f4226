#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import chains


# through buffers, inverters and submodule ports
def driving_flop(design, name, net):
    while True:
        module = design.modules[name]
        found = design.drivers(name).get(net, [])
        if len(found) != 1 or found[0][0] == "port":
            raise ValueError(f"{net} in {name} has no single cell driver")
        if found[0][0] == "assign":
            net = found[0][1]
            continue
        instance, pin, index = found[0]
        master, pins = module.instances[instance]
        if master in design.modules:
            name, net = master, list(reversed(design.modules[master].bits(pin)))[index]
            continue
        cell = design.library.get(master)
        if cell is not None and cell["ff"]:
            output = next(pin for pin, data in cell["pins"].items() if data["direction"] == "output")
            return name, instance, pins[output][0], output
        if design.role(master) not in ("buffer", "inverter"):
            raise ValueError(f"{net} in {name} comes from {master} {instance}, not from a flop")
        net = pins["A"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = chains.load([arguments.netlist], arguments.model)
        module, instance, own, output = driving_flop(design, arguments.top, arguments.port)
        with open(arguments.netlist) as source:
            text = source.read()
        header = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, flags=re.MULTILINE)
        start, end = chains.instance_span(text[header.start():], instance)
        start += header.start()
        end += header.start()
        statement, count = re.subn(r"\.D\(\s*(.*?)\s*\)(?=\s*[,)])", lambda match: f".D({own} )",
                                   text[start:end], flags=re.DOTALL)
        if count != 1:
            raise ValueError(f"{instance} has no D input")
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"unreset: {error}")

    with open(arguments.out, "w") as copy:
        copy.write(text[:start] + statement + text[end:])
    print(f"{arguments.port}: flop {instance} in {module} takes its own {output}")


if __name__ == "__main__":
    main()
