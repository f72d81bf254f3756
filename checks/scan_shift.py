#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py    Scan shift simulation of a placed or routed level
# ----------------------------------------------------------------------
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

COMPARED_BITS = 256
SHIFT_PERIOD_NS = 10
SIMULATION_TIMEOUT_S = 600
BENCH_TOP = "scan_shift_tb"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Verilog netlist reader
# ----------------------------------------------------------------------
TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=#~&|^?!<>+\-*/@]"
    r"|\S",
    re.S)


def tokenize(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def plain_name(token):
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token[1:]):
        return token[1:]
    return token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_xXzZ?]+)", token)
    if not match:
        raise CheckError("unreadable constant %s" % token)
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["'x"] * width
    value = int(digits, base)
    return ["'%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, header_only=False):
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.header_only = header_only
        with open(path) as handle:
            text = handle.read()
        if header_only:
            body = re.search(r"^\s*(wire|assign)\b", text, re.M)
            if body:
                text = text[:body.start()]
        self.tokens = tokenize(text)
        self.position = 0
        self.parse()
        del self.tokens

    # Token access
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError("%s: expected %s, found %s near token %d" % (
                self.path, expected or "more text", token, self.position))
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError("%s: expected a number, found %s" % (self.path, token))
        return int(token)

    # Module
    def parse(self):
        self.take("module")
        self.name = plain_name(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    self.ports.append(plain_name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None and self.header_only:
                return
            if token is None:
                raise CheckError("%s: no endmodule" % self.path)
            if token == "endmodule":
                return
            if self.header_only and token not in ("input", "output", "inout"):
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = plain_name(self.take())
            if kind != "wire":
                self.directions[name] = kind
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bus_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token is not None and "'" in token:
            return constant_bits(self.take())
        name = plain_name(self.take())
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", name):
            raise CheckError("%s: unreadable connection %s" % (self.path, name))
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return self.bus_bits(name)

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
        self.aliases.extend(zip(left, right))

    def instance(self):
        master = plain_name(self.take())
        if self.peek() == "#":
            raise CheckError("%s: parameters on an instance of %s" % (self.path, master))
        name = plain_name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = plain_name(self.take())
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(Instance(master, name, pins))

    def port_bits(self, name):
        return self.bus_bits(name)


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
class Model:
    def __init__(self, name, origin):
        self.name = name
        self.origin = origin
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.functions = {}
        self.sequential = False
        self.latch = False
        self.ambiguous = set()

    def pin_bits(self, pin, width):
        if pin in self.ranges:
            msb, lsb = self.ranges[pin]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (pin, bit) for bit in range(msb, lsb + step, step)]
        if width == 1:
            return [pin]
        return ["%s[%d]" % (pin, bit) for bit in reversed(range(width))]

    def direction(self, pin_bit):
        base = pin_bit.split("[")[0]
        if base in self.inputs:
            return "input"
        if base in self.outputs:
            return "output"
        return None

    def define(self, signal, expression):
        if signal in self.functions and self.functions[signal] != expression:
            self.ambiguous.add(signal)
        self.functions[signal] = expression

    def evaluate(self, signal, values, depth=0):
        if signal in values:
            return values[signal]
        if depth > 64 or signal in self.ambiguous or signal not in self.functions:
            raise KeyError(signal)
        expression = self.functions[signal]
        code = re.sub(r"1'[hb]([01])", r"\1", expression)
        names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", code))
        if re.search(r"[^A-Za-z0-9_$\s~&|^()]", code):
            raise KeyError(signal)
        scope = {name: self.evaluate(name, values, depth + 1) for name in names}
        return eval(code, {"__builtins__": {}}, scope) & 1

    def transfer(self, source, target, fixed):
        """Returns 0 for a follower, 1 for an inverter, None for anything else."""
        results = set()
        for value in (0, 1):
            others = [pin for pin in self.inputs if pin != source and pin not in fixed]
            for pattern in range(1 << len(others)):
                values = dict(fixed)
                values.update({pin: (pattern >> index) & 1 for index, pin in enumerate(others)})
                values[source] = value
                try:
                    output = self.evaluate(target, values)
                except KeyError:
                    return None
                results.add(output ^ value)
        return results.pop() if len(results) == 1 else None


def read_models(path, models, origin):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        model = Model(match.group(1), origin)
        header, body = match.group(2), match.group(3)
        for declaration in re.finditer(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)",
                                       header + ";" + body):
            kind, msb, lsb, pin = declaration.groups()
            (model.inputs if kind == "input" else model.outputs).append(pin)
            if msb is not None:
                model.ranges[pin] = (int(msb), int(lsb))
        model.inputs = list(dict.fromkeys(model.inputs))
        model.outputs = list(dict.fromkeys(model.outputs))
        for assign in re.finditer(r"assign\s+(\w+)\s*=\s*([^;]+);", body):
            model.define(assign.group(1), assign.group(2).strip())
        for block in re.finditer(r"always\s*@\s*(\([^)]*\)|\*)(.*?)(?=always|assign|\Z)", body, re.S):
            event, statements = block.group(1), block.group(2)
            if "posedge" in event or "negedge" in event:
                model.sequential = True
            else:
                model.latch = True
            for data in re.finditer(r"(?:if\s*\([^)]*\)\s*)?(\w+)\s*<?=\s*([^;]+);", statements):
                model.define(data.group(1), data.group(2).strip())
        models[model.name] = model


def liberty_models(liberty_files, output, log):
    if not liberty_files:
        raise CheckError("no Liberty files given")
    for path in liberty_files:
        if not os.path.isfile(path):
            raise CheckError("Liberty file %s not found" % path)
    script = "".join("read_liberty -ignore_miss_func -ignore_miss_data_latch %s; " % path for path in liberty_files)
    script += "write_verilog -noattr %s" % output
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(output):
        raise CheckError("the Liberty reader failed, see %s" % log)


# The Liberty reader leaves out integrated clock gates. This one follows
# the kit's state table: enable or test enable is latched while the clock
# is low, and the gated clock is the clock and that latch.
CLOCK_GATE_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""

EMPTY_MODEL = """module {name} ();
endmodule
"""


# Stand-in of a hardened block. Chain k is k + 1 flops deep and shifts
# only while the scan enable is high, so that a pin of the wrong chain or
# a missing enable shows at the top.
def block_stub(block, chains, clock, scan_enable):
    lines = ["module %s (" % block.name]
    declarations = []
    for port in block.ports:
        direction = block.directions.get(port)
        if direction is None:
            raise CheckError("%s: port %s has no direction" % (block.path, port))
        width = ""
        if port in block.ranges:
            width = "[%d:%d] " % block.ranges[port]
        declarations.append("  %-6s logic %s%s" % (direction, width, port))
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    for port in block.ports:
        if block.directions[port] == "output" and port != "scan_out":
            lines.append("  assign %s = '0;" % port)
    lines.append("")
    for chain in range(chains):
        lines.append("  logic [%d:0] chain_%d;" % (chain, chain))
        lines.append("  always @(posedge %s) begin" % clock)
        shifted = "scan_in[%d]" % chain if chain == 0 else "{chain_%d[%d:0], scan_in[%d]}" % (chain, chain - 1, chain)
        lines.append("    chain_%d <= %s ? %s : 'x;" % (chain, scan_enable, shifted))
        lines.append("  end")
        lines.append("  assign scan_out[%d] = chain_%d[%d];" % (chain, chain, chain))
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------
class Design:
    def __init__(self, netlist, models, block_name):
        self.netlist = netlist
        self.models = models
        self.block_name = block_name
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pin_net = {}
        self.instances = {}
        missing = set()
        for instance in netlist.instances:
            self.instances[instance.name] = instance
            model = models.get(instance.master)
            if model is None:
                missing.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                pin_bits = model.pin_bits(pin, len(bits))
                if bits and len(pin_bits) != len(bits):
                    raise CheckError("%s %s: %d bits on pin %s of %d" % (
                        instance.master, instance.name, len(bits), pin, len(pin_bits)))
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    self.pin_net[(instance.name, pin_bit)] = net
                    direction = model.direction(pin_bit)
                    if direction == "input":
                        self.loads[net].append((instance.name, pin_bit))
                    elif direction == "output":
                        self.drivers[net].append((instance.name, pin_bit))
                    else:
                        raise CheckError("%s has no pin %s" % (instance.master, pin_bit))
        if missing:
            raise CheckError("no model for %s" % ", ".join(sorted(missing)))
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                net = self.find(bit)
                if netlist.directions.get(port) == "input":
                    self.drivers[net].append(("PORT", bit))
                else:
                    self.loads[net].append(("PORT", bit))

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net in self.parent:
            self.parent[net], net = root, self.parent[net]
        return root

    def model(self, instance_name):
        return self.models[self.instances[instance_name].master]


def classify(models):
    """Scan flops, lockup latches and single-input cells, with their inversion."""
    kinds = {}
    for name, model in models.items():
        if len(model.outputs) != 1:
            continue
        output = model.outputs[0]
        if model.sequential and "SI" in model.inputs and "SE" in model.inputs:
            inversion = model.transfer("SI", output, {"SE": 1, "CLK": 0})
            if inversion is not None:
                kinds[name] = ("flop", inversion, "SI", output)
        elif model.latch and "D" in model.inputs and len(model.inputs) == 2:
            inversion = model.transfer("D", output, {})
            if inversion is not None:
                kinds[name] = ("latch", inversion, "D", output)
        elif not model.sequential and not model.latch and len(model.inputs) == 1:
            inversion = model.transfer(model.inputs[0], output, {})
            if inversion is not None:
                kinds[name] = ("wire", inversion, model.inputs[0], output)
    return kinds


def scan_loads(design, kinds, net):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, parity = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance_name, pin in design.loads[current]:
            if instance_name == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("PORT", pin, parity))
                continue
            master = design.instances[instance_name].master
            kind = kinds.get(master)
            if master == design.block_name:
                if pin.startswith("scan_in["):
                    found.append((instance_name, pin, parity))
            elif kind and kind[0] in ("flop", "latch") and pin == kind[2]:
                found.append((instance_name, pin, parity))
            elif kind and kind[0] == "wire":
                following = design.pin_net.get((instance_name, kind[3]))
                if following is not None:
                    frontier.append((following, parity ^ kind[1]))
    return found


def clock_root(design, kinds, instance_name, pin):
    """The port that clocks a pin, through the tree and its gates."""
    net = design.pin_net.get((instance_name, pin))
    for _ in range(256):
        if net is None:
            return None
        drivers = design.drivers[net]
        if len(drivers) != 1:
            return None
        driver, output = drivers[0]
        if driver == "PORT":
            return output
        model = design.model(driver)
        kind = kinds.get(model.name)
        if kind and kind[0] == "wire":
            net = design.pin_net.get((driver, kind[2]))
        elif {"CLK", "ENA", "SE"} <= set(model.inputs) and output == "GCLK":
            net = design.pin_net.get((driver, "CLK"))
        else:
            return None
    return None


class Chain:
    def __init__(self, index, port_in, port_out):
        self.index = index
        self.port_in = port_in
        self.port_out = port_out
        self.elements = []
        self.length = 0
        self.parity = 0
        self.faults = []
        self.notes = []
        self.measured = None
        self.measured_parity = None
        self.known_from = None
        self.observed = None
        self.matched = False


def trace_chain(design, kinds, chain, block_chains, block_offset):
    net = design.find(chain.port_in)
    source = chain.port_in
    clock = None
    seen = set()
    while True:
        found = scan_loads(design, kinds, net)
        if len(found) != 1:
            names = ", ".join("%s %s" % (instance, pin) for instance, pin, _ in found[:4])
            if found:
                chain.faults.append("%s drives %d scan inputs (%s)" % (source, len(found), names))
            else:
                chain.faults.append("%s reaches no scan input or scan output" % source)
            return
        instance_name, pin, parity = found[0]
        chain.parity ^= parity
        if instance_name == "PORT":
            if pin != chain.port_out:
                chain.faults.append("ends at %s" % pin)
            return
        if instance_name in seen:
            chain.faults.append("loop at %s" % instance_name)
            return
        seen.add(instance_name)
        chain.elements.append(instance_name)
        master = design.instances[instance_name].master
        if master == design.block_name:
            bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            source = "%s scan_out[%d]" % (instance_name, bit)
            engine = re.search(r"(\d+)$", instance_name)
            port_bit = int(re.search(r"\[(\d+)\]", chain.port_in).group(1))
            if engine is None or port_bit != block_offset + block_chains * int(engine.group(1)) + bit:
                chain.faults.append("%s reaches %s of %s" % (chain.port_in, pin, instance_name))
            chain.length += bit + 1
            chain.notes.append("through the stand-in of %s chain %d" % (instance_name, bit))
            net = design.pin_net.get((instance_name, "scan_out[%d]" % bit))
            if net is None:
                chain.faults.append("%s scan_out[%d] is open" % (instance_name, bit))
                return
            continue
        kind = kinds[master]
        source = instance_name
        chain.parity ^= kind[1]
        if kind[0] == "flop":
            chain.length += 1
            flop_clock = clock_root(design, kinds, instance_name, "CLK")
            if flop_clock is None:
                chain.faults.append("clock of %s not traced to a port" % instance_name)
            elif clock is not None and flop_clock != clock:
                previous = design.instances[chain.elements[-2]].master if len(chain.elements) > 1 else ""
                lockup = kinds.get(previous, ("",))[0] == "latch"
                chain.notes.append("%s to %s after %d flops%s" % (
                    clock, flop_clock, chain.length - 1, ", lockup latch" if lockup else ", no lockup latch"))
            clock = flop_clock
        net = design.pin_net.get((instance_name, kind[3]))
        if net is None:
            chain.faults.append("%s/%s is open" % (instance_name, kind[3]))
            return


# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------
def write_bench(path, netlist, clocks, scan_enable, held_high, width, cycles):
    lines = [
        "// ----------------------------------------------------------------------",
        "// %-20s Scan shift bench, generated by checks/scan_shift.py" % os.path.basename(path),
        "// ----------------------------------------------------------------------",
        "`timescale 1ns/1ps",
        "",
        "module %s;" % BENCH_TOP,
        "",
        "  localparam int CYCLES = %d;" % cycles,
        "  localparam int WIDTH  = %d;" % width,
        "",
        "  logic             clock = 1'b0;",
        "  logic [WIDTH-1:0] stimulus [0:CYCLES-1];",
        "  logic [WIDTH-1:0] scan_in;",
        "  wire  [WIDTH-1:0] scan_out;",
        "  int               trace;",
        "",
    ]
    connections = []
    for port in netlist.ports:
        direction = netlist.directions[port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port == scan_enable or port in held_high:
            value = "'1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (port, value))
    lines.append("  %s dut (" % netlist.name)
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  // Shift clock at 100 MHz, scan_out sampled 1 ns after each rising edge",
        "  initial begin",
        "    $readmemb(\"stimulus.txt\", stimulus);",
        "    trace = $fopen(\"trace.txt\", \"w\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        "      #%d clock = 1'b1;" % (SHIFT_PERIOD_NS // 2),
        "      #1 $fwrite(trace, \"%b\\n\", scan_out);",
        "      #%d clock = 1'b0;" % (SHIFT_PERIOD_NS // 2 - 1),
        "    end",
        "    $fwrite(trace, \"end\\n\");",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measure(chain, inputs, outputs, cycles):
    """Finds the shift latency and polarity at which scan_out repeats scan_in."""
    bit = int(re.search(r"\[(\d+)\]", chain.port_out).group(1))
    stimulus = value = known = 0
    for cycle in range(cycles):
        stimulus |= ((inputs[cycle] >> bit) & 1) << cycle
        symbol = outputs[cycle][-1 - bit]
        if symbol in "01":
            known |= 1 << cycle
            value |= int(symbol) << cycle
    everything = (1 << cycles) - 1
    if known:
        chain.known_from = (known & -known).bit_length() - 1
    if known == 0:
        chain.observed = "unknown throughout"
    elif known == everything and value in (0, everything):
        chain.observed = "constant %d" % (value & 1)

    def matches(latency, parity):
        window = everything ^ ((1 << (latency - 1)) - 1)
        expected = (stimulus << (latency - 1)) & everything
        if parity:
            expected ^= everything
        return (known & window) == window and ((value ^ expected) & window) == 0

    if chain.length >= 1 and chain.length <= cycles - COMPARED_BITS:
        for parity in (0, 1):
            if matches(chain.length, parity):
                chain.measured, chain.measured_parity = chain.length, parity
                chain.matched = parity == chain.parity
                return
    for latency in range(1, cycles - COMPARED_BITS + 1):
        for parity in (0, 1):
            if matches(latency, parity):
                chain.measured, chain.measured_parity = latency, parity
                return


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def run(args):
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    failures = []

    # Models
    models = {}
    cells = os.path.join(args.work, "cells.v")
    liberty_models(args.liberty, cells, os.path.join(args.work, "liberty.log"))
    read_models(cells, models, "liberty")
    for path in args.macro_model:
        read_models(path, models, "macro")

    # Netlists
    netlist = Netlist(args.netlist)
    if netlist.name != args.level:
        raise CheckError("%s holds module %s, not %s" % (args.netlist, netlist.name, args.level))
    generated = []
    block = None
    if args.block:
        block = Netlist(args.block_netlist, header_only=True)
        if block.name != args.block:
            raise CheckError("%s holds module %s, not %s" % (args.block_netlist, block.name, args.block))
        stub = os.path.join(args.work, "%s_stub.sv" % args.block)
        with open(stub, "w") as handle:
            handle.write("// generated by checks/scan_shift.py: scan stand-in for %s\n" % args.block)
            handle.write(block_stub(block, args.block_chains, args.block_clock, args.scan_enable))
        generated.append(stub)
        read_models(stub, models, "block")
    masters = {instance.master for instance in netlist.instances}
    for master in sorted(masters - set(models)):
        if re.match(r"ICGx", master):
            text = CLOCK_GATE_MODEL.format(name=master)
        elif all(not instance.pins for instance in netlist.instances if instance.master == master):
            text = EMPTY_MODEL.format(name=master)
        else:
            continue
        path = os.path.join(args.work, "%s.sv" % master)
        with open(path, "w") as handle:
            handle.write("// generated by checks/scan_shift.py\n" + text)
        generated.append(path)
        read_models(path, models, "generated")
    design = Design(netlist, models, args.block)
    kinds = classify(models)

    # Chains from the scan inputs
    for port in ("scan_in", "scan_out", args.scan_enable):
        if port not in netlist.directions:
            raise CheckError("%s has no port %s" % (args.level, port))
    width = len(netlist.port_bits("scan_in"))
    if width != len(netlist.port_bits("scan_out")):
        raise CheckError("scan_in and scan_out differ in width")
    expected_width = args.chains + (args.block_chains * len([i for i in netlist.instances if i.master == args.block])
                                    if args.block else 0)
    if width != expected_width:
        failures.append("scan ports are %d bits wide, %d expected" % (width, expected_width))
    chains = []
    for bit in range(width):
        chain = Chain(bit, "scan_in[%d]" % bit, "scan_out[%d]" % bit)
        trace_chain(design, kinds, chain, args.block_chains, args.chains)
        if bit < args.chains and any(design.instances[name].master == args.block for name in chain.elements):
            chain.faults.append("passes through %s" % args.block)
        if bit >= args.chains and not any(design.instances[name].master == args.block for name in chain.elements):
            chain.faults.append("reaches no %s" % args.block)
        chains.append(chain)

    # Every scan flop on one chain, chains balanced
    scan_flops = {i.name for i in netlist.instances if kinds.get(i.master, ("",))[0] == "flop"}
    plain_flops = sorted({i.master for i in netlist.instances if models[i.master].origin == "liberty"
                          and models[i.master].sequential and i.master not in kinds})
    if plain_flops:
        failures.append("flops without a scan input: %s" % ", ".join(plain_flops))
    on_chains = defaultdict(int)
    for chain in chains:
        for name in chain.elements:
            on_chains[name] += 1
    latches = {i.name for i in netlist.instances if models[i.master].origin == "liberty" and models[i.master].latch}
    if latches - set(on_chains):
        failures.append("%d latches on no chain" % len(latches - set(on_chains)))
    off_chain = scan_flops - set(on_chains)
    if off_chain:
        failures.append("%d of %d scan flops on no chain (%s)" % (len(off_chain), len(scan_flops),
                                                                  ", ".join(sorted(off_chain)[:3])))
    own = [chain.length for chain in chains[:args.chains]]
    if own and max(own) - min(own) > 1:
        failures.append("chains unbalanced, %d to %d flops" % (min(own), max(own)))

    # Clocks and held inputs
    clocks = set()
    for name in scan_flops:
        root = clock_root(design, kinds, name, "CLK")
        if root is not None:
            clocks.add(root)
    if args.block:
        for instance in netlist.instances:
            if instance.master == args.block:
                root = clock_root(design, kinds, instance.name, args.block_clock)
                if root is not None:
                    clocks.add(root)
    for name in args.hold_high:
        if name not in netlist.directions:
            raise CheckError("%s has no port %s to hold high" % (args.level, name))
    structure_time = time.time() - start

    # Stimulus and bench
    cycles = max([chain.length for chain in chains] + [1]) + COMPARED_BITS
    generator = random.Random(args.level)
    inputs = [generator.getrandbits(width) for _ in range(cycles)]
    with open(os.path.join(args.work, "stimulus.txt"), "w") as handle:
        handle.write("// generated by checks/scan_shift.py\n")
        for value in inputs:
            handle.write(format(value, "0%db" % width) + "\n")
    bench = os.path.join(args.work, BENCH_TOP + ".sv")
    write_bench(bench, netlist, clocks, args.scan_enable, args.hold_high, width, cycles)
    files = [os.path.abspath(path) for path in [bench, cells] + generated + args.macro_model + [args.netlist]]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Simulation
    command = args.simulator.replace("{files}", shlex.quote(os.path.abspath(file_list))).replace("{top}", BENCH_TOP)
    trace_path = os.path.join(args.work, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    simulation_start = time.time()
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=args.work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError("the simulation ran past %d s, see %s" % (SIMULATION_TIMEOUT_S, log_path))
    simulation_time = time.time() - simulation_start
    if result.returncode != 0:
        raise CheckError("the simulator exited with %d, see %s" % (result.returncode, log_path))
    if not os.path.isfile(trace_path):
        raise CheckError("the simulation wrote no trace, see %s" % log_path)
    with open(trace_path) as handle:
        outputs = [line.strip() for line in handle]
    if not outputs or outputs[-1] != "end" or len(outputs) != cycles + 1:
        raise CheckError("trace holds %d of %d cycles" % (len(outputs) - 1, cycles))
    outputs = outputs[:-1]
    for line in outputs:
        if len(line) != width or re.search(r"[^01xXzZ]", line):
            raise CheckError("unreadable trace line %s" % line)
    for chain in chains:
        measure(chain, inputs, outputs, cycles)

    # Report
    with open(os.path.join(args.work, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write("%s %s\n" % (chain.port_in, " ".join(chain.elements)))
    print("%s: %s" % (args.level, args.netlist))
    print("%d chains, %d scan flops, %d shift cycles, clocks %s" % (
        len(chains), len(scan_flops), cycles, " ".join(sorted(clocks)) or "none"))
    print("%-5s  %-12s  %6s  %8s  %6s  %11s  %-6s  %s" % (
        "chain", "port", "length", "inverted", "cycles", "known after", "result", "notes"))
    for chain in chains:
        passed = not chain.faults and chain.matched
        details = list(chain.faults)
        if chain.measured is None:
            details.append("pattern not seen at %s%s" % (
                chain.port_out, ", " + chain.observed if chain.observed else ""))
        elif chain.measured != chain.length:
            details.append("pattern seen after %d cycles, %d expected" % (chain.measured, chain.length))
        elif chain.measured_parity != chain.parity:
            details.append("pattern seen %s" % ("inverted" if chain.measured_parity else "true"))
        details += chain.notes
        print("%-5d  %-12s  %6d  %8s  %6s  %11s  %-6s  %s" % (
            chain.index, chain.port_out, chain.length, "yes" if chain.parity else "no",
            chain.measured if chain.measured is not None else "-",
            chain.known_from + 1 if chain.known_from is not None else "-",
            "PASS" if passed else "FAIL", "; ".join(details)))
        if not passed:
            failures.append("chain %d" % chain.index)
    for failure in failures:
        if not failure.startswith("chain "):
            print("FAIL  %s" % failure)
    print("%s: structure %.1f s, simulation %.1f s, total %.1f s" % (
        args.level, structure_time, simulation_time, time.time() - start))
    if failures:
        print("%s: SCAN SHIFT FAIL (%d)" % (args.level, len(failures)))
        return 1
    print("%s: SCAN SHIFT PASS" % args.level)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True, help="the level's own chains, on the low scan bits")
    parser.add_argument("--block", help="module of a hardened block, simulated by a stand-in")
    parser.add_argument("--block-netlist", help="netlist whose header gives the block's ports")
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--block-clock", default="core_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold-high", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.block and not args.block_netlist:
        parser.error("--block needs --block-netlist")
    try:
        return run(args)
    except (CheckError, OSError) as error:
        print("%s: SCAN SHIFT FAIL, %s" % (args.level, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
