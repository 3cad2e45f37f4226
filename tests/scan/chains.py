#!/usr/bin/env python3
import argparse
import os
import re
import sys

import cells
import netlist


def evaluate(expression, values):
    text = cells.verilog(expression).replace("1'b", "").replace("~", "1^")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), text)
    return eval(text, {"__builtins__": {}}) & 1


# whether QN is SI inverted while SE is 1, whatever D holds
def scan_inverts(cell):
    flop = cell["ff"]
    pairs = set()
    for data in (0, 1):
        for scan in (0, 1):
            stored = evaluate(flop["next_state"], {"D": data, "SE": 1, "SI": scan})
            shown = evaluate(cell["pins"]["QN"]["function"], {flop["state"]: stored, flop["inverse"]: 1 - stored})
            pairs.add((scan, shown))
    if pairs == {(0, 1), (1, 0)}:
        return True
    if pairs == {(0, 0), (1, 1)}:
        return False
    return None


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.nets = {}
        self.traces = {}

    def role(self, master):
        cell = self.library.get(master)
        if cell is None:
            return None
        pins = cell["pins"]
        if cell["ff"] and {"SI", "SE", "QN"} <= set(pins) and scan_inverts(cell) is not None:
            return "flop"
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        if inputs == ["A"] and len(outputs) == 1:
            function = pins[outputs[0]]["function"].replace(" ", "").strip("()")
            if function == "A":
                return "buffer"
            if function in ("!A", "A'"):
                return "inverter"
        return None

    def directions(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {(port, index): module.directions[port]
                    for port in module.ports for index in range(len(module.bits(port)))}
        cell = self.library.get(master)
        if cell is None:
            raise ValueError(f"no pin directions for {master}")
        return {(pin, 0): data["direction"] for pin, data in cell["pins"].items()}

    def drivers(self, name):
        if name in self.nets:
            return self.nets[name]
        module = self.modules[name]
        found = {}
        for port in module.ports:
            if module.directions[port] == "input":
                for bit in module.bits(port):
                    found.setdefault(bit, []).append(("port",))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                found.setdefault(target, []).append(("assign", source))
        for instance, (master, pins) in module.instances.items():
            directions = self.directions(master)
            for pin, bits in pins.items():
                # bit 0 is the last in a concatenation
                for index, bit in enumerate(reversed(bits)):
                    if directions.get((pin, index)) == "output":
                        found.setdefault(bit, []).append((instance, pin, index))
        self.nets[name] = found
        return found

    # walks back from scan_out through buffers, inverters, scan flops and
    # partition chains until it reaches scan_in or a fault
    def trace(self, name, chain):
        key = (name, chain)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[name]
        drivers = self.drivers(name)
        stages = []
        inverters = buffers = inversions = 0
        fault = None
        net = f"scan_out[{chain}]"
        seen = set()
        while fault is None:
            if net in seen:
                fault = f"loop at {net}"
                break
            seen.add(net)
            found = drivers.get(net, [])
            if net.startswith("'"):
                fault = f"tied to {net[1:]}"
            elif not found:
                fault = f"net {net} has no driver"
            elif len(found) > 1:
                fault = f"net {net} has {len(found)} drivers ({', '.join(entry[0] for entry in found)})"
            elif found[0][0] == "port":
                if net != f"scan_in[{chain}]":
                    fault = f"reaches input {net}"
                break
            elif found[0][0] == "assign":
                net = found[0][1]
            else:
                instance, pin, index = found[0]
                master, pins = module.instances[instance]
                role = self.role(master)
                if master in self.modules and pin == "scan_out":
                    inner, inner_inverters, inner_buffers, inner_inversions, inner_fault = self.trace(master, index)
                    stages += [f"{instance}/{stage}" for stage in reversed(inner)]
                    inverters += inner_inverters
                    buffers += inner_buffers
                    inversions += inner_inversions
                    if inner_fault:
                        fault = f"{instance} chain {index}: {inner_fault}"
                    net = list(reversed(pins["scan_in"]))[index]
                elif role == "flop" and pin == "QN":
                    stages.append(instance)
                    inversions += scan_inverts(self.library[master])
                    net = (pins.get("SI") or ["'z"])[0]
                elif role in ("buffer", "inverter"):
                    inverters += role == "inverter"
                    inversions += role == "inverter"
                    buffers += role == "buffer"
                    net = (pins.get("A") or ["'z"])[0]
                else:
                    fault = f"passes through {master} {instance}"
        result = (list(reversed(stages)), inverters, buffers, inversions, fault)
        self.traces[key] = result
        return result


def load(netlists, models):
    modules = netlist.read_models(models, netlist.read(netlists))
    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    return Design(modules, cells.read_library(masters - set(modules)))


def read_chain_list(path):
    chains = {}
    with open(path) as text:
        header = text.readline().split()
        if header != ["chain", "position", "instance"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line")
            entries = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(entries):
                raise ValueError(f"{path}:{number}: position {fields[1]} out of order")
            # the database escapes brackets, the netlist does not
            entries.append(fields[2].replace("\\", ""))
    return chains


# top chain c runs through partition chains 2(c mod 2) and 2(c mod 2) + 1
# of u_part(c / 2), then through its share of the top's flops
def listed_stages(top, chain, lists):
    if top == "fec_part":
        return lists["fec_part"].get(chain, [])
    stages = []
    for inner in (2 * (chain % 2), 2 * (chain % 2) + 1):
        stages += [f"u_part{chain // 2}/{name}" for name in lists["fec_part"].get(inner, [])]
    return stages + lists["fec_top"].get(chain, [])


def write_bench(module, results, folder):
    connections = []
    for port in module.ports:
        if port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif module.directions[port] != "input":
            connections.append(f"  .{port}()")
        elif port.endswith("rst_n"):
            connections.append(f"  .{port}(1'b1)")
        else:
            connections.append(f"  .{port}('0)")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "sizes.svh"), "w") as sizes:
        sizes.write(f"localparam int CHAINS = {len(results)};\n")
        sizes.write(f"localparam int LONGEST = {max(result[1] for result in results)};\n")
    with open(os.path.join(folder, "dut.svh"), "w") as dut:
        dut.write(f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")
    with open(os.path.join(folder, "expect.svh"), "w") as expect:
        for chain, length, inverted in results:
            expect.write(f"length[{chain}] = {length};\ninverted[{chain}] = 1'b{int(inverted)};\n")


def check(arguments):
    design = load(arguments.netlist, arguments.model)
    top = arguments.top
    if top not in design.modules:
        raise ValueError(f"no module {top} in the netlists")
    lists = {"fec_part": read_chain_list(arguments.part_chains)}
    if top != "fec_part":
        if not arguments.top_chains:
            raise ValueError("no chain list for the top")
        lists["fec_top"] = read_chain_list(arguments.top_chains)
    module = design.modules[top]
    if "scan_out" not in module.widths:
        raise ValueError(f"{top} has no scan_out bus")

    results = []
    failed = 0
    print("chain\tflops\tlisted\tinverters\tbuffers\tpolarity\tresult")
    for chain in range(len(module.bits("scan_out"))):
        stages, inverters, buffers, inversions, fault = design.trace(top, chain)
        listed = listed_stages(top, chain, lists)
        notes = []
        if fault:
            notes.append(f"broken, {fault}")
        elif not stages:
            notes.append("no flop between scan_in and scan_out")
        elif len(stages) != len(listed):
            notes.append(f"{len(stages)} flops, the chain list has {len(listed)}")
        else:
            for position, (found, wanted) in enumerate(zip(stages, listed)):
                if found != wanted:
                    notes.append(f"position {position} is {found}, the chain list has {wanted}")
                    break

        # a broken chain is shifted at its stitched length and polarity
        length = len(listed) if fault else len(stages)
        inverted = (len(listed) if fault else inversions) % 2 == 1
        failed += bool(notes)
        polarity = "inverted" if inverted else "true"
        print(f"{chain}\t{len(stages)}\t{len(listed)}\t{inverters}\t{buffers}\t{polarity}\t{'; '.join(notes) or 'ok'}")
        results.append((chain, length, inverted))

    write_bench(module, results, arguments.out)
    print(f"chain trace: {failed} of {len(results)} chains fail")
    return 1 if failed else 0


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s*\(", text, flags=re.MULTILINE)
    if not match:
        raise ValueError(f"no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def scan_input(text, name):
    start, end = instance_span(text, name)
    return re.search(r"\.SI\(\s*(.*?)\s*\)\s*[,)]", text[start:end], flags=re.DOTALL).group(1)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    # an escaped name ends at white space, so one is kept before the bracket
    statement, count = re.subn(r"\.SI\(\s*(.*?)\s*\)(?=\s*[,)])", lambda match: f".SI({net} )", text[start:end],
                               flags=re.DOTALL)
    if count != 1:
        raise ValueError(f"{name} has no scan input")
    return text[:start] + statement + text[end:]


def mutate(arguments):
    design = load([arguments.netlist], arguments.model)
    with open(arguments.netlist) as source:
        text = source.read()

    stages = design.trace(arguments.top, arguments.cut)[0]
    victim = stages[len(stages) // 2]
    text = set_scan_input(text, victim, "1'b0")
    print(f"chain {arguments.cut}: scan input of {victim} tied low at position {len(stages) // 2}")

    # a, b, c in a row become b, a, c
    stages = design.trace(arguments.top, arguments.swap)[0]
    position = len(stages) // 2
    first, second, third = stages[position:position + 3]
    into = {name: scan_input(text, name) for name in (first, second, third)}
    text = set_scan_input(text, second, into[first])
    text = set_scan_input(text, first, into[third])
    text = set_scan_input(text, third, into[second])
    print(f"chain {arguments.swap}: {first} and {second} swapped at positions {position} and {position + 1}")

    with open(arguments.out, "w") as output:
        output.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("check")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--model", action="append", default=[])
    trace.add_argument("--part-chains", required=True)
    trace.add_argument("--top-chains")
    trace.add_argument("--out", required=True)

    bad = commands.add_parser("mutate")
    bad.add_argument("--top", default="fec_part")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--model", action="append", default=[])
    bad.add_argument("--cut", type=int, default=1)
    bad.add_argument("--swap", type=int, default=2)
    bad.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else mutate(arguments)
    except (OSError, ValueError) as error:
        print(f"chains: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
