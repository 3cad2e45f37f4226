#!/usr/bin/env python3
import argparse
import os
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL)")
MACRO = re.compile(r"^fake(ram|regfile)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|[^\s\w]|\d+", text)


def statements(path):
    with open(path) as file:
        current = []
        for token in tokens(file.read()):
            if token == ";":
                yield current
                current = []
            elif token == "endmodule":
                if current:
                    raise ValueError(f"{path}: unterminated statement before endmodule: {' '.join(current[:5])}")
                yield [token]
            else:
                current.append(token)
        if current:
            raise ValueError(f"{path}: unterminated statement starting with {' '.join(current[:5])}")


# {module: {master: count}}
def read_netlist(path, modules):
    module = None
    for statement in statements(path):
        if not statement:
            continue
        if statement[0] == "endmodule":
            module = None
        elif statement[0] == "module":
            module = statement[1]
            if module in modules:
                raise ValueError(f"{path}: module {module} defined twice")
            modules[module] = {}
        elif module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(statement[:5])}")
        elif statement[0] in DECLARATIONS:
            continue
        elif len(statement) >= 3 and statement[2] == "(":
            masters = modules[module]
            masters[statement[0]] = masters.get(statement[0], 0) + 1
        else:
            raise ValueError(f"{path}: unparsed statement in {module}: {' '.join(statement[:8])}")


# standard cells of a module and of every module below it, by flavour
def count(modules, module, own_only=False):
    flavours = {"L": 0, "R": 0, "SL": 0}
    for master, number in modules[module].items():
        match = STANDARD_CELL.search(master)
        if match:
            if not PHYSICAL_ONLY.match(master):
                flavours[match.group(1)] += number
        elif master in modules:
            if not own_only:
                below = count(modules, master)
                for flavour in flavours:
                    flavours[flavour] += number * below[flavour]
        elif not MACRO.match(master):
            raise ValueError(f"{module}: {number} instances of {master}, which is neither a standard cell, a macro nor a module read")
    return flavours


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, flat and by level")
    parser.add_argument("--part", default="build/fec_part/final.v")
    parser.add_argument("--top", default="build/fec_top/final.v")
    parser.add_argument("--copies", type=int, default=8, help="partition instances expected in the top")
    parser.add_argument("--limit", type=float, default=35.0, help="percent")
    parser.add_argument("--out", default="build/flat/slvt.txt")
    arguments = parser.parse_args()

    modules = {}
    try:
        read_netlist(arguments.part, modules)
        read_netlist(arguments.top, modules)
        if "fec_part" not in modules or "fec_top" not in modules:
            raise ValueError("fec_part or fec_top is not defined in the netlists")
        copies = modules["fec_top"].get("fec_part", 0)
        if copies != arguments.copies:
            raise ValueError(f"fec_top holds {copies} fec_part instances, not {arguments.copies}")
        levels = [
            ("fec_part", count(modules, "fec_part")),
            ("fec_top", count(modules, "fec_top", own_only=True)),
            ("flat", count(modules, "fec_top")),
        ]
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    lines = [f"{'level':<9} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}"]
    for name, flavours in levels:
        total = sum(flavours.values())
        if total == 0:
            print(f"FAIL slvt_share: no standard cell in {name}")
            return 1
        share = 100.0 * flavours["SL"] / total
        lines.append(f"{name:<9} {total:>8} {flavours['L']:>8} {flavours['R']:>8} {flavours['SL']:>8} {share:>7.2f}")
    flat = levels[-1][1]
    share = 100.0 * flat["SL"] / sum(flat.values())
    if share <= arguments.limit:
        lines.append(f"PASS slvt_share: {share:.2f}%")
    else:
        lines.append(f"FAIL slvt_share: {share:.2f}%, limit {arguments.limit:g}%")

    report = "\n".join(lines) + "\n"
    print(report, end="")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write(f"fec_part counted {copies} times in the flat figure, fill and tap cells excluded\n")
        file.write(report)
    return 0 if share <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
