#!/usr/bin/env python3
import argparse
import os
import re
import sys

import cells
import chains

MUX = "u_clk_rst.u_axil_mux.mux"

# Care bits of every pattern, as register, width and value. Random bits alone
# can load the AXI domain in reset, or in a state that its first edge
# settles, and then a late AXI edge leaves the unload unchanged. The domain's
# reset is therefore released, and kept so by a stretch count of 0, and the
# read wait count starts at READ_WAIT, so that it counts down at every AXI edge.
READ_WAIT = 4
CARE = (("u_clk_rst.axil_domain_rst_n", 1, 1), ("u_clk_rst.stretch", 3, 0), ("u_axil.read_wait", 3, READ_WAIT))
COUNT = "u_axil.read_wait"


def fanout(design, name):
    module = design.modules[name]
    loads = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            loads.setdefault(source, []).append(("assign", target))
    for instance, (master, pins) in module.instances.items():
        directions = design.directions(master)
        for pin, bits in pins.items():
            for index, bit in enumerate(reversed(bits)):
                if directions.get((pin, index)) == "input":
                    loads.setdefault(bit, []).append((instance, pin))
    return loads


def clock_gate_pins(cell):
    role = {}
    for pin, data in cell["pins"].items():
        for attribute in data["attributes"]:
            if attribute.startswith("clock_gate_") and attribute.endswith("_pin"):
                role[attribute[len("clock_gate_"):-len("_pin")]] = pin
    return role


# every flop clocked from the mux output, through buffers, inverters and
# clock gates
def clock_domain(design, top, root):
    module = design.modules[top]
    loads = fanout(design, top)
    flops = {}
    others = []
    pending = [(root, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in loads.get(net, []):
            if load[0] == "assign":
                pending.append((load[1], inversions))
                continue
            instance, pin = load
            master, pins = module.instances[instance]
            cell = design.library.get(master)
            role = design.role(master)
            if role in ("buffer", "inverter") and pin == "A":
                output = [name for name, data in cell["pins"].items() if data["direction"] == "output"][0]
                pending.append((pins[output][0], inversions + (role == "inverter")))
            elif cell is not None and cell["icg"] and pin == clock_gate_pins(cell).get("clock"):
                pending.append((pins[clock_gate_pins(cell)["out"]][0], inversions))
            elif role == "flop" and pin == cell["ff"].get("clocked_on", "").strip("!'() "):
                flops[instance] = inversions % 2
            else:
                others.append(f"{master} {instance} pin {pin}")
    ports = sorted(net for net in seen if net in module.directions and module.directions[net] == "output")
    return flops, others, ports


# the flop behind the mux input, and whether its output reaches the mux
# inverted
def clock_source(design, top, net):
    module = design.modules[top]
    drivers = design.drivers(top)
    inversions = 0
    while True:
        found = drivers.get(net, [])
        if len(found) != 1:
            raise ValueError(f"mux input net {net} has {len(found)} drivers")
        if found[0][0] == "assign":
            net = found[0][1]
            continue
        if found[0][0] == "port":
            raise ValueError(f"mux input reaches port {net}")
        instance, pin, _ = found[0]
        master, pins = module.instances[instance]
        role = design.role(master)
        if role == "flop":
            return instance, master, pin, inversions % 2
        if role not in ("buffer", "inverter"):
            raise ValueError(f"mux input is driven by {master} {instance}")
        inversions += role == "inverter"
        net = pins["A"][0]


# Walks a top chain back from scan_out as the chain tracer does, and keeps
# for every top flop the number of inversions from its QN to scan_out.
def chain_stages(design, top, chain):
    module = design.modules[top]
    drivers = design.drivers(top)
    net = f"scan_out[{chain}]"
    after = 0
    found_stages = []
    while True:
        found = drivers[net]
        if found[0][0] == "port":
            break
        if found[0][0] == "assign":
            net = found[0][1]
            continue
        instance, pin, index = found[0]
        master, pins = module.instances[instance]
        role = design.role(master)
        if master in design.modules:
            inner, _, _, inner_inversions, _ = design.trace(master, index)
            found_stages += [(f"{instance}/{stage}", None) for stage in reversed(inner)]
            after += inner_inversions
            net = list(reversed(pins["scan_in"]))[index]
        elif role == "flop":
            found_stages.append((instance, after))
            after += chains.scan_inverts(design.library[master])
            net = pins["SI"][0]
        else:
            after += role == "inverter"
            net = pins["A"][0]
    return list(reversed(found_stages)), after


def flop_model(cell, source):
    name = cell["name"] + ("_clock_source" if source else "")
    pins = cell["pins"]
    flop = cell["ff"]
    inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in pins.items() if data["direction"] == "output")
    clock = flop.get("clocked_on", "")
    edge = "posedge"
    if clock.startswith("!") or clock.endswith("'"):
        edge = "negedge"
        clock = clock.strip("!'() ")
    following = cells.verilog(flop["next_state"])
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines.append(f"  reg {flop['state']};")
    lines.append(f"  wire {flop['inverse']} = ~{flop['state']};")
    if source:
        lines.append(f"  always @({edge} {clock}) {flop['state']} = {following};")
    else:
        lines.append("  reg taken;")
        lines.append(f"  always @({edge} {clock}) taken = {following};")
        lines.append(f"  always @(posedge atspeed_pkg::update) {flop['state']} = taken;")
    lines += [f"  assign {pin} = {cells.verilog(pins[pin]['function'])};" for pin in outputs]
    lines.append("endmodule")
    return "\n".join(lines)


def write_cells(path, design, source_master):
    used = {}
    for module in design.modules.values():
        for master, pins in module.instances.values():
            if master not in design.modules:
                used[master] = used.get(master, False) or any(pins.values())
    text = ["// generated by tests/scan/atspeed.py from the ASAP7 Liberty functions", "`timescale 1ns/1ps",
            "package atspeed_pkg;\n  logic update = 1'b0;\nendpackage"]
    for name in sorted(used):
        cell = design.library.get(name)
        if cell is None:
            if used[name]:
                raise ValueError(f"{name} is not in the Liberty files")
            text.append(f"module {name} ();\nendmodule")
        elif cell["ff"]:
            if "clear" in cell["ff"] or "preset" in cell["ff"]:
                raise ValueError(f"{name}: no model for a flop with clear or preset")
            text.append(flop_model(cell, False))
            if name == source_master:
                text.append(flop_model(cell, True))
        else:
            text.append(cells.model(cell, "half"))
    with open(path, "w") as output:
        output.write("\n\n".join(text) + "\n")


# the register and bit of a flop, from the instance names that synthesis
# gives (u_axil.read_wait[2]$_SDFFE_PN0P_)
def register_bit(name):
    match = re.match(r"^([\w.]+?)(?:\[(\d+)\])?\$", name)
    if not match:
        return None, None
    return match.group(1), int(match.group(2) or 0)


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="fec_top")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = chains.load(arguments.netlist, arguments.model)
        top = arguments.top
        module = design.modules[top]
        if MUX not in module.instances:
            raise ValueError(f"no AXI clock mux {MUX} in {top}")
        mux_pins = module.instances[MUX][1]

        # divider and AXI domain
        source, source_master, source_pin, source_inversions = clock_source(design, top, mux_pins["B1"][0])
        cell = design.library[source_master]
        state = cell["ff"]["state"]
        shown = chains.evaluate(cell["pins"][source_pin]["function"], {state: 1, cell["ff"]["inverse"]: 0})
        # state value that puts 1 on the mux input
        source_high = 1 ^ (1 - shown) ^ source_inversions
        domain, others, ports = clock_domain(design, top, mux_pins["Y"][0])
        if not domain:
            raise ValueError("no flop is clocked from the AXI clock mux")
        if others:
            raise ValueError(f"the AXI clock reaches {len(others)} other pins, first {others[0]}")
        inverted = [flop for flop, inversions in domain.items() if inversions]
        if inverted:
            raise ValueError(f"{len(inverted)} AXI flops take the inverted clock, first {inverted[0]}")

        # chain places of the AXI flops and the care bits
        placed = {}
        lengths = {}
        widths = {register: width for register, width, _ in CARE}
        care = {}
        for chain in range(len(module.bits("scan_out"))):
            stages, total = chain_stages(design, top, chain)
            traced, _, _, traced_inversions, fault = design.trace(top, chain)
            if fault or [name for name, _ in stages] != traced or total != traced_inversions:
                raise ValueError(f"chain {chain} does not trace cleanly")
            lengths[chain] = len(stages)
            for position, (name, after) in enumerate(stages):
                if name in domain:
                    placed[name] = (chain, position, (total - after) % 2, after % 2)
                register, bit = register_bit(name)
                if after is not None and register in widths:
                    if (register, bit) in care or bit >= widths[register]:
                        raise ValueError(f"care register {register} has a second or extra bit {bit} at {name}")
                    care[(register, bit)] = (name, chain, position, (total - after) % 2, after % 2)
        unplaced = sorted(set(domain) - set(placed))
        if unplaced:
            raise ValueError(f"{len(unplaced)} AXI flops are on no chain, first {unplaced[0]}")
        if source in placed:
            raise ValueError(f"the divider {source} is on chain {placed[source][0]}")
        for register, width, _ in CARE:
            missing = [bit for bit in range(width) if (register, bit) not in care]
            if missing:
                raise ValueError(f"care register {register} has no bit {missing[0]} on a top chain")

        # The scan input bit that loads each care value, and the parity from
        # the value to scan_out. The value is that of the data input when it
        # was taken, since the ASAP7 scan flops store it inverted.
        care_shown = []
        care_places = []
        count_flops = []
        for register, width, value in CARE:
            for bit in range(width):
                name, chain, position, loaded, unloaded = care[(register, bit)]
                cell = design.library[module.instances[name][0]]
                flop = cell["ff"]
                stored = chains.evaluate(flop["next_state"], {"D": 1, "SE": 0, "SI": 0})
                levels = {flop["state"]: stored, flop["inverse"]: 1 - stored}
                inverse = 1 - chains.evaluate(cell["pins"]["QN"]["function"], levels)
                wanted = (value >> bit) & 1
                scan_bit = wanted ^ loaded ^ inverse
                index = len(care_places)
                shown = f"dut.{escaped(name)}.QN"
                care_shown.append(f"assign care_state[{index}] = {'~' if inverse else ''}{shown};")
                care_places.append(f"  care_chain[{index}] = {chain}; care_position[{index}] = {position};"
                                   f" care_scan_bit[{index}] = {scan_bit}; care_value[{index}] = {wanted};"
                                   f" care_unloaded_parity[{index}] = {unloaded ^ inverse};"
                                   f" care_name[{index}] = \"{name}\";")
                if register == COUNT:
                    count_flops.append(f"  count_flop[{bit}] = {index};")

        # simulation copy of the top with the divider on its own model
        with open(arguments.top_netlist) as text:
            netlist_text = text.read()
        pattern = re.compile(r"^(\s*)" + re.escape(source_master) + r"(\s+\\?" + re.escape(source) + r"\s*\()",
                             flags=re.MULTILINE)
        netlist_text, count = pattern.subn(lambda match: f"{match.group(1)}{source_master}_clock_source{match.group(2)}",
                                           netlist_text)
        if count != 1:
            raise ValueError(f"found {count} instances {source} in {arguments.top_netlist}")
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, f"{top}_atspeed.v"), "w") as output:
            output.write(netlist_text)
        write_cells(os.path.join(arguments.out, "cells.v"), design, source_master)

        flops = sorted(placed, key=lambda name: placed[name][:2])
        lines = ["// generated by tests/scan/atspeed.py", f"localparam int AXI_FLOPS = {len(flops)};",
                 f"localparam bit SOURCE_HIGH = 1'b{source_high};",
                 f"`define SOURCE_STATE dut.{escaped(source)}.{state}",
                 f"wire axil_clock = dut.{escaped(MUX)}.Y;",
                 f"wire divider = dut.{escaped(MUX)}.B1;",
                 "wire [AXI_FLOPS-1:0] axi_shown;",
                 "int axi_chain [AXI_FLOPS];",
                 "int axi_position [AXI_FLOPS];",
                 "bit axi_loaded_parity [AXI_FLOPS];",
                 "bit axi_unloaded_parity [AXI_FLOPS];",
                 "string axi_name [AXI_FLOPS];",
                 f"localparam int CARE_FLOPS = {sum(width for _, width, _ in CARE)};",
                 "int care_chain [CARE_FLOPS];",
                 "int care_position [CARE_FLOPS];",
                 "bit care_scan_bit [CARE_FLOPS];",
                 "bit care_value [CARE_FLOPS];",
                 "bit care_unloaded_parity [CARE_FLOPS];",
                 "string care_name [CARE_FLOPS];",
                 "wire [CARE_FLOPS-1:0] care_state;",
                 f"localparam int COUNT_BITS = {widths[COUNT]};",
                 f"localparam int COUNT_LOAD = {READ_WAIT};",
                 f"localparam string COUNT_NAME = \"{COUNT}\";",
                 "int count_flop [COUNT_BITS];"]
        for index, name in enumerate(flops):
            lines.append(f"assign axi_shown[{index}] = dut.{escaped(name)}.QN;")
        lines += care_shown
        lines.append("initial begin")
        for index, name in enumerate(flops):
            chain, position, loaded, unloaded = placed[name]
            lines.append(f"  axi_chain[{index}] = {chain}; axi_position[{index}] = {position};"
                         f" axi_loaded_parity[{index}] = {loaded}; axi_unloaded_parity[{index}] = {unloaded};"
                         f" axi_name[{index}] = \"{name}\";")
        lines += care_places + count_flops
        lines.append("end")
        with open(os.path.join(arguments.out, "atspeed.svh"), "w") as output:
            output.write("\n".join(lines) + "\n")

        print(f"AXI clock mux {MUX}, divider {source} ({source_master}, {source_inversions} inversions to the mux)")
        print(f"AXI clock ports: {' '.join(ports) or 'none'}")
        print(f"AXI flops: {len(flops)} on {len({placed[name][0] for name in flops})} chains")
        groups = {}
        for name in flops:
            group = name.split(".")[0]
            groups[group] = groups.get(group, 0) + 1
        for group, count in sorted(groups.items()):
            print(f"  {group}: {count}")
        print("care bits: " + ", ".join(f"{register} = {value}" for register, _, value in CARE))
    except (OSError, ValueError, KeyError) as error:
        print(f"atspeed: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
