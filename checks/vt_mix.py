#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_mix.py    SLVT share of a level's instances
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 32.0

# Kit cell names end in the threshold flavour
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fill and decap carry no logic, so they stay out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MACROS = {"fakeram_256x128"}

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "parameter", "localparam", "defparam", "specify"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|[()#;,.]|\S")


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = {}
    module = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            module = tokens[index + 1]
            modules[module] = Counter()
            index = tokens.index(";", index) + 1
        elif word == "endmodule":
            module = None
            index += 1
        elif module is None:
            raise ValueError(f"text outside a module: {word}")
        elif word in DECLARATIONS:
            index = tokens.index(";", index) + 1
        elif word == ";":
            index += 1
        else:
            if tokens[index + 2] != "(":
                raise ValueError(f"unparsed statement in {module}: {' '.join(tokens[index:index + 4])}")
            depth = 0
            index += 2
            while True:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if tokens[index + 1] != ";":
                raise ValueError(f"instance of {word} in {module} does not end with ';'")
            modules[module][word] += 1
            index += 2
    if module is not None:
        raise ValueError(f"module {module} has no endmodule")
    if not modules:
        raise ValueError("no module found")
    return modules


def flatten(modules, top, blocks):
    masters = Counter()
    for master, count in modules[top].items():
        if master in modules and master not in blocks and modules[master]:
            for inner, inner_count in flatten(modules, master, blocks).items():
                masters[inner] += count * inner_count
        else:
            masters[master] += count
    return masters


def read_def(path):
    masters = Counter()
    declared = None
    ended = False
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(2)] += 1
    if declared is None or not ended:
        raise ValueError("no whole COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"COMPONENTS declares {declared} instances, {sum(masters.values())} read")
    return masters


# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block master, left out")
    parser.add_argument("file", help="Verilog netlist or DEF")
    arguments = parser.parse_args()

    try:
        if arguments.file.endswith(".def"):
            masters = read_def(arguments.file)
        else:
            modules = read_netlist(arguments.file)
            top = arguments.level
            if top not in modules:
                raise ValueError(f"module {top} not in the netlist")
            masters = flatten(modules, top, set(arguments.block))
    except (OSError, ValueError, IndexError) as error:
        print(f"vt_mix: {arguments.level}: cannot read {arguments.file}: {error}")
        return 1

    flavours = Counter()
    physical = 0
    macros = 0
    unknown = Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if master in MACROS or master in arguments.block:
            macros += count
        elif match and PHYSICAL.match(master):
            physical += count
        elif match:
            flavours[FLAVOUR_NAMES[match.group(1)]] += count
        else:
            unknown[master] += count

    logic = sum(flavours.values())
    print(f"Vt mix of {arguments.level} from {arguments.file}")
    print(f"  {'flavour':10s} {'instances':>10s} {'share':>8s}")
    for name in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[name] / logic if logic else 0.0
        print(f"  {name:10s} {flavours[name]:10d} {share:7.2f}%")
    print(f"  {'logic':10s} {logic:10d}")
    print(f"  {'physical':10s} {physical:10d}   taps, fill and decap, not counted")
    print(f"  {'macros':10s} {macros:10d}   macros and hardened blocks, not counted")

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        print(f"FAIL  {arguments.level}: masters of no known flavour: {names}")
        return 1
    if logic == 0:
        print(f"FAIL  {arguments.level}: no logic cells found")
        return 1
    share = 100.0 * flavours["SLVT"] / logic
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict}  {arguments.level}: SLVT {share:.2f}% of logic instances, limit {SLVT_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
