#!/usr/bin/env python3
# ----------------------------------------------------------------------
# track_shares.py    Shares of taken tracks fitted on a routed layout
# ----------------------------------------------------------------------
import argparse
import re
import sys

MIN_LENGTH_UM = 5.0
LENGTH_BINS = ((5, 20), (20, 50), (50, 100), (100, 200), (200, 1e9))
UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def read_spef(path):
    """Total capacitance of every net in fF, by net name."""
    names = {}
    totals = {}
    scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in UNITS_FF:
                    raise ValueError(f"{path}:{number}: unparsed unit line")
                scale = float(words[1]) * UNITS_FF[words[2].upper()]
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or scale is None:
                    raise ValueError(f"{path}:{number}: unparsed net line")
                name = names.get(words[1], words[1].replace("\\", ""))
                totals[name] = float(words[2]) * scale
    if not totals:
        raise ValueError(f"{path}: no nets")
    return totals


def read_terms(path):
    """Resistance, capacitance alone and with both tracks taken, and the table's capacitance."""
    text = open(path).read()
    block = re.search(r"set ::layer_rc_terms \{\n(.*?)\n\}", text, re.S)
    if not block:
        raise ValueError(f"{path}: no layer terms")
    terms = {}
    for line in block.group(1).splitlines():
        match = re.match(r"\s*(M\d)\s+\{(\S+) (\S+) (\S+)\}\s*$", line)
        if not match:
            raise ValueError(f"{path}: unparsed terms line '{line}'")
        terms[match.group(1)] = [float(match.group(index)) for index in (3, 4)]
    table = {}
    for match in re.finditer(r"^set_layer_rc -layer (M\d)\s+-resistance \S+\s+-capacitance (\S+)", text, re.M):
        table[match.group(1)] = float(match.group(2))
    return terms, table


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            raise ValueError("the layers' lengths do not determine a fit")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layer-rc", required=True, help="the technology set-up's layer table")
    parser.add_argument("--shares", default="", help="the level's own shares, layer and share in turn")
    parser.add_argument("--extracted", required=True, help="sign-off extraction of the routed layout")
    parser.add_argument("lengths", nargs="+", help="LAYER=SPEF of the global-route lengths on each layer")
    arguments = parser.parse_args()

    try:
        terms, table = read_terms(arguments.layer_rc)
        extracted = read_spef(arguments.extracted)
        lengths = {}
        for item in arguments.lengths:
            layer, path = item.split("=", 1)
            if layer not in terms:
                raise ValueError(f"no terms for layer {layer}")
            lengths[layer] = read_spef(path)
    except (OSError, ValueError) as error:
        print(f"track_shares: {arguments.level}: {error}")
        return 1

    # Capacitance per um now in use, with the level's own shares
    words = arguments.shares.split()
    for layer, share in zip(words[0::2], words[1::2]):
        alone, both = terms[layer]
        table[layer] = alone + float(share) * (both - alone)

    layers = sorted(lengths)
    nets = []
    unmatched = 0
    for name in lengths[layers[0]]:
        if name not in extracted or any(name not in lengths[layer] for layer in layers):
            unmatched += 1
            continue
        row = [lengths[layer][name] for layer in layers]
        if sum(row) > MIN_LENGTH_UM:
            nets.append((row, extracted[name]))
    if unmatched > len(lengths[layers[0]]) // 100 or len(nets) < 1000:
        print(f"track_shares: {arguments.level}: {unmatched} nets unmatched, {len(nets)} to fit")
        return 1

    # Least squares in fF: long nets weigh most, as they do in path delay
    normal = [[sum(row[i] * row[j] for row, _ in nets) for j in range(len(layers))] for i in range(len(layers))]
    right = [sum(row[i] * value for row, value in nets) for i in range(len(layers))]
    try:
        fitted = dict(zip(layers, solve(normal, right)))
    except ValueError as error:
        print(f"track_shares: {arguments.level}: {error}")
        return 1

    total = sum(sum(row) for row, _ in nets)
    print(f"Track shares of {arguments.level}, {len(nets)} nets over {MIN_LENGTH_UM:.0f} um")
    print("  layer  length   table fF/um  fitted fF/um  alone   both    share")
    for index, layer in enumerate(layers):
        alone, both = terms[layer]
        share = (fitted[layer] - alone) / (both - alone)
        used = sum(row[index] for row, _ in nets) / total
        print(f"  {layer:5s}  {100 * used:5.1f}%  {table[layer]:11.4f}  {fitted[layer]:12.4f}  "
              f"{alone:.4f} {both:.4f}  {share:6.3f}")

    print("  extracted over estimated capacitance, median by global-route length")
    print("  length um     nets   table   fitted")
    for low, high in LENGTH_BINS:
        rows = [(row, value) for row, value in nets if low < sum(row) <= high]
        if not rows:
            continue
        now = median(value / sum(c * table[layer] for c, layer in zip(row, layers)) for row, value in rows)
        fit = median(value / sum(c * fitted[layer] for c, layer in zip(row, layers)) for row, value in rows)
        label = f"{low}-{high}" if high < 1e9 else f"over {low}"
        print(f"  {label:10s} {len(rows):7d}  {now:6.3f}  {fit:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
