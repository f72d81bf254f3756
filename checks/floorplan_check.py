#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_check.py    Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
ENGINE_UTILIZATION = 52.0
UTILIZATION_BAND = (-4.0, 2.0)
ENGINE_CHAINS = 8
TOP_CHAINS = 4
ENGINE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = {"M8", "M9"}
MAX_ENGINE_CHANNEL = 12.0
WINDOW_MACRO = "fakeram_256x128"
ENGINE_MASTER = "dcmp_engine"
EDGE_TOLERANCE = 0.5
MIDDLE_SHARE = 0.15

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    end = re.search(r"^END\s+%s" % section, text, re.M)
    if not start or not end:
        return []
    body = text[start.end():end.start()]
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()[1:]]
        rows.append((site, x / units, y / units, (x + count_x * step_x) / units, count_y, step_y / units))
    design["rows"] = rows

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    design["nets"] = nets

    special_layers = set()
    for item in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d|Pad)\b", item))
    design["special_layers"] = special_layers
    return design


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def check_utilization(report, design, sizes, classes, macro_master, target):
    rows = []
    for site, x, y, right, count_y, step_y in design["rows"]:
        height = sizes[site][1]
        rows.append((x, y, right, y + (count_y - 1) * step_y + height))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            report.check(False, "no LEF size for %s" % master)
            return
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print("      core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" % (
        core[2] - core[0], core[3] - core[1], cell_area, macro_area))
    if target is None:
        print("      utilization %.1f%% (no target at this level)" % utilization)
        return
    low, high = target + UTILIZATION_BAND[0], target + UTILIZATION_BAND[1]
    report.check(low <= utilization <= high, "utilization %.1f%% within %.1f to %.1f%% (target %.0f%%)" % (
        utilization, low, high, target))


def check_macros(report, design, sizes, master, orientations, halo):
    macros = {name: c for name, c in design["components"].items() if c["master"] == master}
    report.check(len(macros) > 0, "%d %s instances" % (len(macros), master))
    bad = [n for n, c in macros.items() if c["orient"] not in orientations or c["status"] != "FIXED"]
    report.check(not bad, "every %s fixed in %s (%s)" % (master, "/".join(sorted(set(orientations))), ", ".join(bad[:5]) or "all"))
    die = design["die"]
    boxes = {n: component_box(c, sizes) for n, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    report.check(not outside, "every %s inside the die" % master)
    keepout_faults = []
    for name, component in design["components"].items():
        if component["master"] in (master,) or component["x"] is None or component["master"] not in sizes:
            continue
        box = component_box(component, sizes)
        for macro, mbox in boxes.items():
            reach = halo - 1e-6
            if box[0] < mbox[2] + reach and mbox[0] - reach < box[2] and box[1] < mbox[3] + reach and mbox[1] - reach < box[3]:
                keepout_faults.append("%s at %s" % (name, macro))
                break
    report.check(not keepout_faults, "no cell within the %.3f um halo of a %s (%s)" % (
        halo, master, ", ".join(keepout_faults[:3]) or "none"))
    return boxes


def check_engine_pins(report, design):
    die = design["die"]
    pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    off_edge = [n for n, p in pins.items() if p["y"] is None or abs(p["y"] - die[3]) > EDGE_TOLERANCE]
    report.check(not off_edge, "all %d engine ports on the north edge (%s)" % (len(pins), ", ".join(off_edge[:5]) or "none off"))
    inputs = [p["x"] for n, p in pins.items() if n.startswith("in_")]
    outputs = [p["x"] for n, p in pins.items() if n.startswith("out_")]
    middle = (die[0] + die[2]) / 2
    report.check(max(inputs) < min(outputs), "in_* west of out_* (%.1f < %.1f um)" % (max(inputs), min(outputs)))
    data = sorted((bus_index(n), p["x"]) for n, p in pins.items() if n.startswith("in_data["))
    report.check(all(a[1] < b[1] for a, b in zip(data, data[1:])), "in_data bit 0 westmost, in bit order eastward")
    span = MIDDLE_SHARE * (die[2] - die[0])
    for name in ["core_clk", "core_rst_n", "cfg_enable", "sts_busy", "scan_en"]:
        report.check(name in pins and abs(pins[name]["x"] - middle) < span,
                     "%s near the middle of the port edge (%.1f um from it)" % (name, abs(pins.get(name, {"x": 1e9})["x"] - middle)))
    bad_layers = [n for n, p in pins.items() if layer_index(p["layer"]) > layer_index(ENGINE_TOP_LAYER)]
    report.check(not bad_layers, "engine pins at or below %s" % ENGINE_TOP_LAYER)


def check_top_floorplan(report, design, sizes):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width / height - 5.0 / 3.0) < 0.02, "die %.1f x %.1f um, ratio %.3f (5:3)" % (width, height, width / height))
    engines = {n: c for n, c in design["components"].items() if c["master"] == ENGINE_MASTER}
    report.check(len(engines) == 8, "8 engine instances (%d)" % len(engines))
    boxes = {n: component_box(c, sizes) for n, c in engines.items()}
    south = sorted((b for n, b in boxes.items() if engines[n]["orient"] == "N"), key=lambda b: b[0])
    north = sorted((b for n, b in boxes.items() if engines[n]["orient"] == "FS"), key=lambda b: b[0])
    report.check(len(south) == 4 and len(north) == 4, "south row R0 and north row MX, four each")
    channels = [b[0] - a[2] for row in (south, north) for a, b in zip(row, row[1:])]
    report.check(channels and max(channels) <= MAX_ENGINE_CHANNEL and min(channels) >= 0,
                 "channels between engines %s um, at most %.0f" % (
                     ", ".join("%.2f" % c for c in channels), MAX_ENGINE_CHANNEL))
    if not south or not north:
        return
    spine = (max(b[3] for b in south), min(b[1] for b in north))
    print("      spine from %.1f to %.1f um" % spine)
    pins = design["pins"]

    def on_edge(name, edge):
        pin = pins[name]
        if edge == "west":
            return abs(pin["x"] - die[0]) < EDGE_TOLERANCE
        if edge == "east":
            return abs(pin["x"] - die[2]) < EDGE_TOLERANCE
        return abs(pin["y"] - die[1]) < EDGE_TOLERANCE

    ingress = [n for n in pins if n.startswith("s_axis_")]
    egress = [n for n in pins if n.startswith("m_axis_")]
    south_pins = [n for n in pins if n.startswith(("s_axil_", "scan_")) or n in ("core_clk", "csr_clk", "core_rst_n", "csr_rst_n")]
    report.check(ingress and all(on_edge(n, "west") and spine[0] <= pins[n]["y"] <= spine[1] for n in ingress),
                 "%d ingress pins on the west edge within the spine" % len(ingress))
    report.check(egress and all(on_edge(n, "east") and spine[0] <= pins[n]["y"] <= spine[1] for n in egress),
                 "%d egress pins on the east edge within the spine" % len(egress))
    middle_channel = (south[1][2] + south[2][0]) / 2
    spread = max(abs(pins[n]["x"] - middle_channel) for n in south_pins)
    report.check(all(on_edge(n, "south") for n in south_pins),
                 "%d register, clock, reset and scan pins on the south edge, within %.1f um of the middle channel" % (
                     len(south_pins), spread))
    report.check(spread < 0.5 * (south[2][0] - south[1][0]), "south pins gathered at the middle channel")
    bad_layers = [n for n, p in pins.items() if p["use"] not in ("POWER", "GROUND") and layer_index(p["layer"]) > layer_index(TOP_TOP_LAYER)]
    report.check(not bad_layers, "top signal pins at or below %s" % TOP_TOP_LAYER)


def trace_chains(design, chain_count, offset):
    """Follow scan_in[k] through scan inputs and flop outputs to a scan output port."""
    components, nets = design["components"], design["nets"]
    net_of = {}
    loads_of = defaultdict(list)
    for net, terminals in nets.items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            loads_of[net].append((instance, pin))
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    chains, faults = [], []
    for chain in range(chain_count):
        port = "scan_in[%d]" % (offset + chain)
        net = net_of.get(("PIN", port))
        length, seen, ended = 0, set(), False
        while net is not None:
            frontier, found, outputs = [net], [], []
            visited = set()
            while frontier:
                current = frontier.pop()
                visited.add(current)
                for instance, pin in loads_of[current]:
                    if instance == "PIN":
                        if pin.startswith("scan_out["):
                            outputs.append(pin)
                        continue
                    master = components[instance]["master"]
                    if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                        found.append((instance, pin))
                    elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                        following = net_of.get((instance, "Y"))
                        if following and following not in visited:
                            frontier.append(following)
            if not found and outputs:
                if outputs != ["scan_out[%d]" % (offset + chain)]:
                    faults.append("%s ends at %s" % (port, ", ".join(outputs)))
                ended = True
                break
            if len(found) != 1:
                faults.append("%s: %d scan loads after %d flops" % (port, len(found), length))
                break
            instance, pin = found[0]
            if instance in seen:
                faults.append("%s: loop at %s" % (port, instance))
                break
            seen.add(instance)
            if pin == "SI":
                length += 1
                net = net_of.get((instance, "QN"))
            else:
                net = net_of.get((instance, "Q"))
        if not ended and not any(fault.startswith(port) for fault in faults):
            faults.append("%s: chain ends without a scan output" % port)
        chains.append((length, seen))
    on_chain = set().union(*[members for _, members in chains]) if chains else set()
    missing = len(scan_flops - on_chain)
    return chains, faults, missing, len(scan_flops)


def check_scan(report, design, chain_count, offset):
    stitched = any(pin == "SI" for terminals in design["nets"].values() for _, pin in terminals)
    if not stitched:
        print("      scan chains not stitched yet")
        return
    chains, faults, missing, flops = trace_chains(design, chain_count, offset)
    lengths = [length for length, _ in chains]
    report.check(not faults, "%d chains traced from scan_in to scan_out (%s)" % (chain_count, "; ".join(faults[:3]) or "all complete"))
    report.check(max(lengths) - min(lengths) <= 1, "chains balanced, lengths %d to %d" % (min(lengths), max(lengths)))
    report.check(missing == 0, "every one of %d scan flops on a chain (%d off)" % (flops, missing))


def check_layers(report, design, settings, top_layer, supply_layers):
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    report.check(layer_index(signal_top) == layer_index(top_layer) and signal_top != "",
                 "signal routing layers %s end at %s" % (settings.get("signal_layers"), top_layer))
    supply = design["special_layers"]
    allowed = set(LAYER_ORDER[:layer_index(top_layer) + 1]) | supply_layers
    report.check(supply and supply <= allowed, "power grid layers %s within %s" % (
        " ".join(sorted(supply, key=layer_index)), " ".join(sorted(allowed, key=layer_index))))
    if supply_layers:
        report.check(supply_layers <= supply, "power grid reaches %s" % " ".join(sorted(supply_layers)))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, choices=["dcmp_engine", "dcmp_cluster"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="file listing the technology and cell LEFs")
    parser.add_argument("--extra-lef", action="append", default=[])
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        with open(args.lefs) as handle:
            lefs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        sizes, classes = read_lef_sizes(lefs + args.extra_lef)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        print("FAIL  cannot read the inputs: %s" % error)
        return 1

    print("%s: %s" % (args.block, args.def_file))
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    report.check(not unplaced, "every instance placed (%d unplaced)" % len(unplaced))
    if args.block == "dcmp_engine":
        check_utilization(report, design, sizes, classes, WINDOW_MACRO, ENGINE_UTILIZATION)
        check_macros(report, design, sizes, WINDOW_MACRO, {"N"}, float(settings.get("macro_halo", "0")))
        check_engine_pins(report, design)
        check_scan(report, design, ENGINE_CHAINS, 0)
        check_layers(report, design, settings, ENGINE_TOP_LAYER, set())
        report.check(settings.get("supply_pin_layer") == ENGINE_TOP_LAYER, "supply pins on %s" % ENGINE_TOP_LAYER)
    else:
        check_utilization(report, design, sizes, classes, ENGINE_MASTER, None)
        check_macros(report, design, sizes, ENGINE_MASTER, {"N", "FS"}, float(settings.get("macro_halo", "0")))
        check_top_floorplan(report, design, sizes)
        check_scan(report, design, TOP_CHAINS, 0)
        check_layers(report, design, settings, TOP_TOP_LAYER, TOP_SUPPLY_LAYERS)
    print("%s: %d checks failed" % (args.block, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
