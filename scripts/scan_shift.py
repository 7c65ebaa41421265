#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# shift set-up of each level: inputs on the scan clock, inputs held high, resets
LEVELS = {
    "lle_port": {
        # the top's scan multiplexer delivers the scan clock on core_clk
        "clocks": ["scan_clk", "core_clk"],
        "high": ["scan_mode", "scan_en"],
        "resets": ["core_rst_n", "rx_rst_n", "tx_rst_n"],
        "part": None,
    },
    "lle_top": {
        "clocks": ["scan_clk"],
        "high": ["scan_mode", "scan_en"],
        "resets": ["core_rst_n", "p*_rx_rst_n", "p*_tx_rst_n"],
        "part": "lle_port",
    },
}

SCAN_PERIOD_NS = 5.0
SETUP_NS = 20.0

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[^\sA-Za-z0-9_])
""", re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KIT_NAME = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
DECLARATIONS = {"wire", "tri", "reg", "logic", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def tokens_of(text):
    result = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            if not SIMPLE_NAME.match(value):
                value = "\\" + value
            kind = "name"
        result.append((kind, value))
    result.append(("end", ""))
    return result


def constant_bits(text):
    size, base, digits = "32", "d", text
    if "'" in text:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:]
    digits = digits.replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        bits = list(format(int(digits), "b"))
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * step
            else:
                bits += list(format(int(digit, 16), "0%db" % step))
    bits = (["0"] * width + bits)[-width:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, source):
        self.tokens = tokens_of(text)
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        return self.tokens[self.position + offset]

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise ParseError("%s: expected '%s', found '%s' near token %d"
                             % (self.source, expected, value, self.position))
        self.position += 1
        return value

    def skip_to(self, value):
        while self.peek()[0] != "end" and self.peek()[1] != value:
            self.position += 1
        self.take(value)

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self, headers_only=False):
        found = {}
        while self.peek()[0] != "end":
            value = self.take()
            if value == "primitive":
                self.skip_to("endprimitive")
            elif value in ("module", "macromodule"):
                module = self.module(headers_only)
                found[module.name] = module
        return found

    def range_of(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def declaration(self, module, keyword):
        direction = keyword if keyword in DIRECTIONS else None
        while self.peek()[1] in DECLARATIONS or self.peek()[1] == "signed":
            self.take()
        span = self.range_of()
        names = []
        while True:
            kind, name = self.peek()
            if kind != "name":
                break
            self.take()
            names.append(name)
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                module.directions[name] = direction
            if keyword == "supply0":
                module.assigns.append(([name], ["'0"]))
            elif keyword == "supply1":
                module.assigns.append(([name], ["'1"]))
            if self.peek()[1] == "=":
                self.take()
                module.assigns.append((module.port_bits(name), self.expression(module)))
            if self.peek()[1] != ",":
                break
            self.take(",")
            if self.peek()[1] in DIRECTIONS:
                break
        return names

    def module(self, headers_only):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.peek()[1]
                if value in DIRECTIONS:
                    self.take()
                    module.ports += self.declaration(module, value)
                elif value == ",":
                    self.take()
                else:
                    module.ports.append(self.take())
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise ParseError("%s: module %s has no endmodule" % (self.source, module.name))
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in DECLARATIONS:
                self.take()
                self.declaration(module, value)
                if headers_only:
                    self.skip_to(";")
                else:
                    self.take(";")
            elif headers_only:
                self.position += 1
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    module.assigns.append((left, self.expression(module)))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name":
                self.instance(module)
            else:
                raise ParseError("%s: unexpected '%s' in module %s" % (self.source, value, module.name))

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise ParseError("%s: instance %s connects by position" % (self.source, name))
            self.take(".")
            pin = self.take().lstrip("\\")
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise ParseError("%s: instance %s appears twice in %s" % (self.source, name, module.name))
        module.instances[name] = (cell, connections)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise ParseError("%s: unexpected '%s' in an expression" % (self.source, value))
        name = self.take()
        if self.peek()[1] != "[":
            return module.port_bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, msb)]


def read_modules(paths, headers_only=False):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        modules.update(Parser(text, path).modules(headers_only))
    return modules


class Library:
    def __init__(self, modules):
        self.modules = modules

    def find(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        match = KIT_NAME.match(cell)
        if match:
            return self.modules.get(match.group(1) + "R")
        return None

    def pin_bits(self, cell, pin, width):
        module = self.find(cell)
        if module is None or pin not in module.ranges:
            return [pin] if width <= 1 else ["%s[%d]" % (pin, index) for index in range(width - 1, -1, -1)]
        return module.port_bits(pin)

    def direction(self, cell, pin):
        module = self.find(cell)
        if module is None:
            return None
        return module.directions.get(re.sub(r"\[\d+\]$", "", pin))


def base_name(cell):
    match = KIT_NAME.match(cell)
    return match.group(1)[:-len("_ASAP7_75t_")] if match else cell


class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(reversed(left), reversed(right)):
                self.union(a, b)
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.unknown_pins = set()
        for name, (cell, connections) in module.instances.items():
            pins = {}
            for pin, bits in connections.items():
                keys = library.pin_bits(cell, pin, len(bits))
                bits = (["'z"] * len(keys) + bits)[-len(keys):] if bits else []
                for key, bit in zip(keys, bits):
                    net = self.find(bit)
                    pins[key] = net
                    direction = library.direction(cell, key)
                    if direction is None:
                        self.unknown_pins.add("%s/%s" % (cell, key))
                    elif direction == "input":
                        self.loads[net].append((name, key))
                    else:
                        self.drivers[net].append((name, key))
            self.pins[name] = pins
        self.output_ports = defaultdict(list)
        for port in module.ports:
            if module.directions.get(port) == "output":
                for key in module.port_bits(port):
                    self.output_ports[self.find(key)].append(key)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # a constant stays the name of its class
        if a.startswith("'"):
            a, b = b, a
        self.parent[a] = b

    def cell(self, instance):
        return self.module.instances[instance][0]

    def constant(self, net, part_constants):
        if net.startswith("'"):
            return net[1:]
        for instance, pin in self.drivers.get(net, []):
            base = base_name(self.cell(instance))
            if base.startswith("TIELO"):
                return "0"
            if base.startswith("TIEHI"):
                return "1"
            match = re.match(r"^scan_out\[(\d+)\]$", pin)
            if match and self.cell(instance) in part_constants:
                return part_constants[self.cell(instance)].get(int(match.group(1)))
        return None


def is_scan_flop(library, cell):
    module = library.find(cell)
    return module is not None and "SI" in module.directions and (
        "QN" in module.directions or "Q" in module.directions)


class Chain:
    def __init__(self, index):
        self.index = index
        self.output = None
        self.length = 0
        self.parity = 0
        self.flops = []
        self.parts = []
        self.error = None


def follow(netlist, net, parity, part_chains):
    # scan inputs, partition scan inputs and scan outputs behind a net, through buffers and inverters
    library = netlist.library
    ends = []
    seen = set()
    stack = [(net, parity)]
    while stack:
        net, parity = stack.pop()
        if net in seen or net.startswith("'"):
            continue
        seen.add(net)
        for port in netlist.output_ports.get(net, []):
            match = re.match(r"^scan_out\[(\d+)\]$", port)
            if match:
                ends.append(("out", int(match.group(1)), parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell(instance)
            base = base_name(cell)
            if is_scan_flop(library, cell):
                if pin == "SI":
                    ends.append(("flop", instance, parity))
            elif cell in part_chains:
                match = re.match(r"^scan_in\[(\d+)\]$", pin)
                if match:
                    ends.append(("part", (instance, int(match.group(1))), parity))
            elif pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    stack.append((output, parity ^ (1 if INVERTER.match(base) else 0)))
    return ends


def shown(name):
    return name[1:] if name.startswith("\\") else name


def describe(end):
    kind, what, parity = end
    if kind == "flop":
        return shown(what)
    if kind == "part":
        return "%s scan_in[%d]" % what
    return "scan_out[%d]" % what


def trace(netlist, part_chains):
    module = netlist.module
    library = netlist.library
    chains = []
    used_flops = set()
    used_parts = set()
    inputs = module.port_bits("scan_in") if "scan_in" in module.ranges or "scan_in" in module.directions else []
    for key in inputs:
        chain = Chain(int(re.search(r"\[(\d+)\]$", key).group(1)) if "[" in key else 0)
        net = netlist.find(key)
        parity = 0
        while chain.error is None:
            ends = follow(netlist, net, parity, part_chains)
            if not ends:
                if chain.length == 0 and not chain.parts:
                    chain.error = "unused"
                else:
                    chain.error = "broken after %s: its output reaches no scan input or scan_out" % (
                        shown(chain.flops[-1]) if chain.flops else "%s chain %d" % chain.parts[-1][:2])
                break
            if len(ends) > 1:
                chain.error = "forks after %d flops into %s" % (
                    chain.length, ", ".join(describe(end) for end in ends[:4]))
                break
            kind, what, parity = ends[0]
            if kind == "out":
                chain.output = what
                chain.parity = parity
                break
            if kind == "flop":
                if what in used_flops:
                    chain.error = "reaches %s a second time" % shown(what)
                    break
                used_flops.add(what)
                chain.flops.append(what)
                chain.length += 1
                pins = netlist.pins[what]
                if "QN" in pins:
                    net, parity = pins["QN"], parity ^ 1
                elif "Q" in pins:
                    net = pins["Q"]
                else:
                    chain.error = "%s has no scan flop output" % shown(what)
            else:
                instance, index = what
                part = part_chains[netlist.cell(instance)].get(index)
                if part is None or part.error is not None or part.output is None:
                    chain.error = "%s chain %d cannot be traced" % (instance, index)
                    break
                if (instance, index) in used_parts:
                    chain.error = "reaches %s chain %d a second time" % (instance, index)
                    break
                used_parts.add((instance, index))
                chain.parts.append((instance, index, part.length))
                chain.length += part.length
                parity ^= part.parity
                net = netlist.pins[instance].get("scan_out[%d]" % part.output)
                if net is None:
                    chain.error = "%s scan_out[%d] is unconnected" % (instance, part.output)
        chains.append(chain)

    problems = []
    if netlist.unknown_pins:
        problems.append("%d connected pins that no model has, such as %s" % (
            len(netlist.unknown_pins), ", ".join(sorted(netlist.unknown_pins)[:4])))
    orphans = sorted(name for name, (cell, _) in module.instances.items()
                     if is_scan_flop(library, cell) and name not in used_flops)
    if orphans:
        problems.append("%d scan flops in no chain, such as %s" % (
            len(orphans), ", ".join(shown(name) for name in orphans[:3])))
    for name, (cell, _) in sorted(module.instances.items()):
        for index, part in sorted(part_chains.get(cell, {}).items()):
            if part.output is not None and (name, index) not in used_parts:
                problems.append("%s chain %d is on no chain of %s" % (name, index, module.name))
    return chains, problems


def unused_outputs(netlist, chains, part_constants):
    reached = {chain.output for chain in chains if chain.output is not None}
    result = {}
    for key in netlist.module.port_bits("scan_out"):
        index = int(re.search(r"\[(\d+)\]$", key).group(1)) if "[" in key else 0
        if index not in reached:
            result[index] = netlist.constant(netlist.find(key), part_constants)
    return result


def patterns(chains, cycles, seed):
    # a walking one, a walking zero and a toggle run, then random bits
    generator = random.Random(seed)
    lead = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8 + [0, 1] * 8
    result = {}
    for chain in chains:
        bits = (lead + [generator.getrandbits(1) for _ in range(cycles)])[:cycles]
        result[chain.index] = bits
    return result


def def_to_verilog(def_file, lefs, netlist, log):
    environment = dict(os.environ, LEF_FILES=" ".join(lefs), DEF_FILE=def_file, NETLIST_FILE=netlist)
    command = os.environ.get("OPENROAD", "openroad").split() + [
        "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "scan_shift_netlist.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.call(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=600)
        except subprocess.TimeoutExpired:
            status = None
    if status != 0 or not os.path.exists(netlist):
        raise RuntimeError("DEF to Verilog failed for %s, see %s" % (def_file, log))
    return netlist


def wrappers(used_cells, library, path):
    # the kit models only the RVT cells, which the other flavors match in function
    lines = ["`timescale 1ns/1ps"]
    missing = []
    for cell, connected in sorted(used_cells.items()):
        if cell in library.modules:
            continue
        module = library.find(cell)
        if module is None and not connected:
            # taps, fillers and decaps have no model and no signal pins
            lines += ["module %s;" % cell, "endmodule"]
            continue
        if module is None:
            missing.append(cell)
            continue
        ports = module.ports
        lines.append("module %s (%s);" % (cell, ", ".join(ports)))
        for port in ports:
            span = module.ranges.get(port)
            width = " [%d:%d]" % span if span else ""
            lines.append("  %s%s %s;" % (module.directions[port], width, port))
        lines.append("  %s base (%s);" % (module.name, ", ".join(".%s(%s)" % (port, port) for port in ports)))
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return missing


def bench(module, level, cycles, pattern_file, path):
    setup = LEVELS[level]
    width = len(module.port_bits("scan_in"))
    out_width = len(module.port_bits("scan_out"))

    def matches(name, globs):
        return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in globs)

    connections = []
    wires = []
    for port in module.ports:
        direction = module.directions[port]
        span = module.ranges.get(port)
        if port == "scan_in":
            value = "scan_bits"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = "out_%s" % port
            wires.append("  wire%s %s;" % (" [%d:%d]" % span if span else "", value))
        elif matches(port, setup["clocks"]):
            value = "scan_clock"
        elif matches(port, setup["high"]):
            value = "'1"
        elif matches(port, setup["resets"]):
            value = "{%d{resets_n}}" % (abs(span[0] - span[1]) + 1) if span else "resets_n"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (port, value))
    half = SCAN_PERIOD_NS / 2
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  localparam int CYCLES = %d;" % cycles,
        "  logic scan_clock = 1'b0;",
        "  logic resets_n = 1'b0;",
        "  logic [%d:0] scan_bits = '0;" % (width - 1),
        "  logic [%d:0] pattern [0:CYCLES-1];" % (width - 1),
        "  wire [%d:0] scan_out;" % (out_width - 1),
    ] + wires + [
        "",
        "  %s dut (" % module.name,
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
        "    $readmemb(\"%s\", pattern);" % pattern_file,
        "    #%.3f resets_n = 1'b1;" % (SETUP_NS / 2),
        "    #%.3f;" % (SETUP_NS / 2),
        "    for (int n = 0; n <= CYCLES; n++) begin",
        "      if (n < CYCLES) scan_bits = pattern[n];",
        "      #%.3f $display(\"sample %%0d %%b\", n, scan_out);" % (half / 2),
        "      if (n < CYCLES) begin",
        "        #%.3f scan_clock = 1'b1;" % (half / 2),
        "        #%.3f scan_clock = 1'b0;" % half,
        "      end",
        "    end",
        "    $display(\"scan shift: %0d samples\", CYCLES + 1);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(chains, unused, sequences, samples, cycles):
    results = {}
    for chain in chains:
        if chain.error is not None:
            continue
        mismatches = unknown = 0
        first = None
        for n in range(chain.length, cycles + 1):
            expected = str(sequences[chain.index][n - chain.length] ^ chain.parity)
            line = samples.get(n)
            got = line[-1 - chain.output] if line is not None else "?"
            if got not in "01":
                unknown += 1
            elif got != expected:
                mismatches += 1
            else:
                continue
            if first is None:
                first = (n, expected, got)
        results[chain.index] = (mismatches, unknown, first, cycles + 1 - chain.length)
    for index, value in unused.items():
        mismatches = unknown = 0
        first = None
        for n in range(cycles + 1):
            line = samples.get(n)
            got = line[-1 - index] if line is not None else "?"
            if got not in "01":
                unknown += 1
            elif got != value:
                mismatches += 1
            else:
                continue
            if first is None:
                first = (n, value, got)
        results[("unused", index)] = (mismatches, unknown, first, cycles + 1)
    return results


def kit_models():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    # dff.v and empty.v define some cells again
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        raise RuntimeError("no cell models in %s (FLOW_HOME unset?)" % folder)
    return files


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist through every chain",
                                     epilog="SIM_ARGS adds options to the simulator, OPENROAD names the program that writes a DEF's netlist (OpenROAD's command line)")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="Verilog netlist of the level")
    parser.add_argument("--def", dest="def_file", help="DEF of the level, written out as Verilog first")
    parser.add_argument("--part-netlist", help="Verilog netlist of the partition (top only)")
    parser.add_argument("--part-def", help="DEF of the partition (top only)")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, after the kit's")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    setup = LEVELS[args.level]
    kit_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lefs = [os.path.join(kit_lef, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")] + args.lef

    def netlist_of(verilog, def_file, what):
        if (verilog is None) == (def_file is None):
            raise RuntimeError("give exactly one of a netlist and a DEF for the %s" % what)
        if verilog is not None:
            return os.path.abspath(verilog)
        return def_to_verilog(os.path.abspath(def_file), lefs, os.path.join(out, "%s.v" % what),
                              os.path.join(out, "%s.netlist.log" % what))

    failed = False
    try:
        top_file = netlist_of(args.netlist, args.def_file, args.level)
        files = [top_file]
        if setup["part"]:
            files.insert(0, netlist_of(args.part_netlist, args.part_def, setup["part"]))
        elif args.part_netlist or args.part_def:
            raise RuntimeError("%s has no partition" % args.level)
        models = kit_models()
        macro_models = args.model or sorted(glob.glob(os.path.join(ROOT, "models", "*.v")))
        library = Library(read_modules(models + macro_models, headers_only=True))
        designs = read_modules(files)
    except (RuntimeError, ParseError, OSError) as error:
        print("scan shift %s: FAIL, %s" % (args.level, error))
        return 1
    if args.level not in designs:
        print("scan shift %s: FAIL, no module %s in %s" % (args.level, args.level, " ".join(files)))
        return 1
    library.modules.update(designs)
    parsed = time.time()

    # chains of the partition first, then of the level
    part_chains = {}
    part_constants = {}
    problems = []
    if setup["part"]:
        if setup["part"] not in designs:
            print("scan shift %s: FAIL, no module %s in the partition netlist" % (args.level, setup["part"]))
            return 1
        part_netlist = Netlist(designs[setup["part"]], library)
        chains, part_problems = trace(part_netlist, {})
        part_chains[setup["part"]] = {chain.index: chain for chain in chains}
        problems += ["%s: %s" % (setup["part"], problem) for problem in part_problems]
        for chain in chains:
            if chain.error is not None and chain.error != "unused":
                problems.append("%s scan_in[%d]: %s" % (setup["part"], chain.index, chain.error))
        part_constants[setup["part"]] = unused_outputs(part_netlist, chains, {})
        for index, value in sorted(part_constants[setup["part"]].items()):
            if value is None:
                problems.append("%s scan_out[%d] is reached by no chain and driven by no constant"
                                % (setup["part"], index))
    netlist = Netlist(designs[args.level], library)
    chains, level_problems = trace(netlist, part_chains)
    problems += level_problems
    unused = unused_outputs(netlist, chains, part_constants)
    for index, value in sorted(unused.items()):
        if value is None:
            problems.append("scan_out[%d] is reached by no chain and driven by no constant" % index)
            del unused[index]
    traced = [chain for chain in chains if chain.error is None]
    traced_at = time.time()
    flops = sum(chain.length for chain in traced)
    print("scan shift %s: %d chains, %d scan flops, longest %d, %d unused scan outputs (traced in %.1f s)"
          % (args.level, len(traced), flops, max([chain.length for chain in traced] or [0]),
             len(unused), traced_at - parsed))
    for problem in problems:
        print("  trace: %s" % problem)
    if problems:
        failed = True
    if not traced:
        print("scan shift %s: FAIL, no chain traced" % args.level)
        return 1

    # patterns, shells for the other flavors, bench
    longest = max(chain.length for chain in traced)
    cycles = 2 * longest + 64
    sequences = patterns(traced, cycles, args.seed)
    width = len(designs[args.level].port_bits("scan_in"))
    pattern_file = os.path.join(out, "patterns.mem")
    with open(pattern_file, "w") as handle:
        for n in range(cycles):
            bits = ["0"] * width
            for chain in traced:
                bits[width - 1 - chain.index] = str(sequences[chain.index][n])
            handle.write("".join(bits) + "\n")
    used_cells = defaultdict(bool)
    for module in designs.values():
        for cell, connections in module.instances.values():
            used_cells[cell] |= any(connections.values())
    shells = os.path.join(out, "cell_shells.v")
    missing = wrappers(used_cells, library, shells)
    if missing:
        print("scan shift %s: FAIL, no model for %s" % (args.level, ", ".join(missing[:8])))
        return 1
    bench_file = os.path.join(out, "scan_shift_tb.sv")
    bench(designs[args.level], args.level, cycles, pattern_file, bench_file)
    used_models = [path for path in macro_models
                   if set(read_modules([path], headers_only=True)) & set(used_cells)]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + used_models + [shells] + files + [bench_file]) + "\n")

    # simulation
    log = os.path.join(out, "simulation.log")
    command = [os.path.join(ROOT, "tools", "simulate.sh"), "scan_shift_tb", str(args.seed)]
    command += os.environ.get("SIM_ARGS", "").split() + ["-f", file_list]
    environment = dict(os.environ, TIMESCALE="1ns/1ps")
    status = None
    with open(log, "w") as handle:
        try:
            status = subprocess.call(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except subprocess.TimeoutExpired:
            pass
    simulated = time.time()
    samples = {}
    finished = False
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^sample (\d+) ([01xzXZ]+)\s*$", line)
            if match:
                samples[int(match.group(1))] = match.group(2).lower()
            elif line.startswith("scan shift: %d samples" % (cycles + 1)):
                finished = True
    if status is None:
        print("scan shift %s: FAIL, simulation stopped after %d s, see %s" % (args.level, args.timeout, log))
        return 1
    if status != 0 or not finished:
        print("scan shift %s: FAIL, simulation ended with status %d%s, see %s"
              % (args.level, status, "" if finished else " before its last sample", log))
        failed = True

    # results
    results = compare(traced, unused, sequences, samples, cycles)
    report = [("chain", "result", "flops", "own", "inverting", "scan_out", "first", "last", "partition chains")]
    for chain in sorted(chains, key=lambda chain: chain.index):
        if chain.error == "unused":
            continue
        if chain.error is not None:
            print("chain %3d  FAIL  not traced: %s" % (chain.index, chain.error))
            report.append((chain.index, "FAIL", "-", "-", "-", "-", "-", "-", chain.error))
            continue
        mismatches, unknown, first, compared = results[chain.index]
        verdict = "PASS" if mismatches == 0 and unknown == 0 else "FAIL"
        failed |= verdict == "FAIL"
        parts = ", ".join("%s chain %d" % part[:2] for part in chain.parts)
        detail = "%3d flops%s, %s, scan_out[%d], %d bits compared" % (
            chain.length, " (%s)" % parts if parts else "",
            "inverting" if chain.parity else "non-inverting", chain.output, compared)
        if verdict == "FAIL":
            detail += ", %d wrong, %d unknown, first after %d shifts (expected %s, got %s)" % (
                mismatches, unknown, *first)
        print("chain %3d  %s  %s" % (chain.index, verdict, detail))
        report.append((chain.index, verdict, chain.length, len(chain.flops), "yes" if chain.parity else "no",
                       chain.output, shown(chain.flops[0]) if chain.flops else "-",
                       shown(chain.flops[-1]) if chain.flops else "-", parts or "-"))
    for index, value in sorted(unused.items()):
        mismatches, unknown, first, compared = results[("unused", index)]
        verdict = "PASS" if mismatches == 0 and unknown == 0 else "FAIL"
        failed |= verdict == "FAIL"
        print("scan_out[%d]  %s  unused, tied to %s%s" % (index, verdict, value,
              "" if verdict == "PASS" else ", %d wrong, %d unknown" % (mismatches, unknown)))
    with open(os.path.join(out, "chains.tsv"), "w") as handle:
        for row in report:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print("scan shift %s: %s, %d chains, %d scan flops, %d shifts, %.0f s (simulation %.0f s)"
          % (args.level, "FAIL" if failed else "PASS", len(traced), flops, cycles,
             time.time() - start, simulated - traced_at))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
