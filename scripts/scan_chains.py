#!/usr/bin/env python3
"""Trace the scan chains of a structural Verilog netlist."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# ASAP7 cell classes
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])"
)

DECLARATIONS = {"wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1", "tri0", "tri1"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass

# The Gray write pointers of the link receive FIFOs take the receiver's reset asynchronously, because
# their clock is the sender's gated clock, and the kit has no scan flop with an asynchronous reset.
# They are the only flops left off the chains: six bits for each tile FIFO, five for each gateway one.
UNSCANNED = r"(^|[/.])(u_rx|u_receiver)\.write_pointer_gray\[\d+\]"



def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "number":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a Verilog number, most significant first."""
    if "'" not in text:
        value = int(text)
        return ["const1" if value >> bit & 1 else "const0" for bit in reversed(range(32))]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if any(digit in "xz?" for digit in digits):
        return ["constx"] * width
    value = int(digits, base)
    return ["const1" if value >> bit & 1 else "const0" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name: (direction, bits, most significant first)
        self.port_order = []
        self.ranges = {}       # vector name: (msb, lsb)
        self.instances = []    # (instance name, cell, {pin: bits})
        self.aliases = []
        self.parent = {}

    # nets
    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # a constant stays the root, so a tied net reads as a constant
        if second.startswith("const"):
            first, second = second, first
        self.parent[second] = first


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            value = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                modules[module.name] = module
            elif value == "primitive":
                while self.take() != "endprimitive":
                    pass
        return modules

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction):
        while self.peek()[1] in DECLARATIONS or self.peek()[1] == "signed":
            self.take()
        width = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if direction is not None:
                module.ports[name] = (direction, None)
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.peek()[1] == "=":
                self.take()
                bits = self.expression(module)
                for net, source in zip(reversed(module.bits(name)), reversed(bits)):
                    module.aliases.append((net, source))
            separator = self.take()
            if separator == ";" or separator == ")":
                return separator
            if self.peek()[1] in DIRECTIONS:
                return separator

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            if self.peek()[1] in DIRECTIONS:
                while True:
                    direction = self.take()
                    if self.declaration(module, direction) == ")":
                        break
            else:
                while self.peek()[1] != ")":
                    name = self.take()
                    if name != ",":
                        module.port_order.append(name)
                self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if kind is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
            elif value in DECLARATIONS:
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    for net, source in zip(reversed(left), reversed(right)):
                        module.aliases.append((net, source))
                    if self.take() == ";":
                        break
            elif value in ("specify", "generate"):
                end = "end" + value
                while self.take() != end:
                    pass
            elif value in ("parameter", "localparam", "defparam", "timeunit", "timeprecision", "genvar", "integer"):
                self.skip_statement()
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"module {module.name}: unexpected '{value}'")

        for name in module.port_order:
            direction = module.ports.get(name, ("inout", None))[0]
            module.ports[name] = (direction, module.bits(name))
        return module

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        while True:
            name = self.take()
            if self.peek()[1] == "[":
                self.skip_balanced("[", "]")
            self.take("(")
            pins = {}
            position = 0
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.take()
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                else:
                    pins[f"#{position}"] = self.expression(module)
                position += 1
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            module.instances.append((name, cell, pins))
            if self.take() == ";":
                return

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
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if kind == "escaped":
            return [name]
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.indexes = {}
        self.counts = {}
        self.visited = set()
        self.errors = []

    def error(self, message):
        self.errors.append(message)

    def pin_bits(self, cell, pin, bits):
        """Pin bit names of one connection, aligned with the bits of the port."""
        if cell in self.modules:
            port = self.modules[cell].ports.get(pin)
            if port is not None and len(port[1]) == len(bits):
                return list(zip(port[1], bits))
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]

    def index(self, module):
        if module.name in self.indexes:
            return self.indexes[module.name]
        for net, source in module.aliases:
            module.union(net, source)
        sinks = defaultdict(list)
        drivers = defaultdict(list)
        pins = []
        for number, (name, cell, connections) in enumerate(module.instances):
            pin_nets = {}
            for pin, bits in connections.items():
                for pin_bit, net in self.pin_bits(cell, pin, bits):
                    root = module.find(net)
                    pin_nets[pin_bit] = root
                    sinks[root].append((number, pin_bit))
            pins.append(pin_nets)
            if BUFFER.match(cell) or INVERTER.match(cell):
                if "Y" in pin_nets:
                    drivers[pin_nets["Y"]].append(number)
        outputs = {}
        inputs = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "output":
                    outputs.setdefault(module.find(bit), []).append(bit)
                else:
                    inputs[module.find(bit)] = bit
        index = {"sinks": sinks, "drivers": drivers, "pins": pins, "outputs": outputs, "inputs": inputs}
        self.indexes[module.name] = index
        return index

    def scan_pin(self, cell, pin_bit):
        return cell in self.modules and re.match(r"^scan_in(\[\d+\])?$", pin_bit) is not None

    def endpoints(self, module, root):
        """Chain elements reached from a net through buffers and inverters, with the inversions on the way."""
        index = self.index(module)
        found = []
        queue = [(root, 0)]
        seen = {root}
        while queue:
            net, inversions = queue.pop()
            if net.startswith("const"):
                continue
            for port_bit in index["outputs"].get(net, []):
                if re.match(r"^scan_out(\[\d+\])?$", port_bit):
                    found.append(("port", port_bit, inversions))
            for number, pin_bit in index["sinks"].get(net, []):
                cell = module.instances[number][1]
                output = index["pins"][number].get("Y")
                if pin_bit == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
                elif pin_bit == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", number, inversions))
                elif pin_bit == "D" and LATCH.match(cell):
                    found.append(("latch", number, inversions))
                elif self.scan_pin(cell, pin_bit):
                    found.append(("block", (number, pin_bit), inversions))
        return found

    def trace(self, module, root, path, label):
        """Follow one chain inside a module until it leaves by an output port."""
        index = self.index(module)
        chain = {"flops": [], "inversions": 0, "lockups": 0}
        net = root
        last = None
        while True:
            found = self.endpoints(module, net)
            if not found:
                if last is None and not path:
                    raise NetlistError(f"{label}: missing, {net} reaches no scan flop")
                raise NetlistError(f"{label}: broken after {last or path + net}, net {path}{net} reaches no scan flop or scan output")
            if len(found) > 1:
                names = ", ".join(self.describe(module, path, item) for item in found[:4])
                raise NetlistError(f"{label}: forks at net {path}{net} into {names}")
            kind, item, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["exit"] = item
                return chain
            if kind == "block":
                number, pin_bit = item
                name, cell, _ = module.instances[number]
                block = self.modules[cell]
                self.index(block)
                inner = self.trace(block, block.find(pin_bit), f"{path}{name}/", label)
                chain["flops"] += inner["flops"]
                chain["inversions"] += inner["inversions"]
                chain["lockups"] += inner["lockups"]
                net = index["pins"][number].get(inner["exit"])
                last = f"{path}{name}.{inner['exit']}"
                if net is None:
                    raise NetlistError(f"{label}: {path}{name} pin {inner['exit']} is not connected")
                continue
            name, cell, _ = module.instances[item]
            pins = index["pins"][item]
            full_name = f"{path}{name}"
            if full_name in self.visited:
                raise NetlistError(f"{label}: {full_name} is passed twice")
            self.visited.add(full_name)
            last = full_name
            if kind == "latch":
                chain["lockups"] += 1
                net = pins.get("Q")
            else:
                edge = SCAN_FLOP.match(cell).group(1)
                if edge != "H":
                    raise NetlistError(f"{label}: {full_name} ({cell}) shifts on the falling edge, which this check does not model")
                chain["flops"].append(full_name)
                if "QN" in pins:
                    chain["inversions"] += 1
                    net = pins["QN"]
                else:
                    net = pins.get("Q")
            if net is None:
                raise NetlistError(f"{label}: output of {full_name} is not connected")

    def describe(self, module, path, item):
        kind, value, _ = item
        if kind == "port":
            return f"port {value}"
        if kind == "block":
            number, pin_bit = value
            return f"{path}{module.instances[number][0]}.{pin_bit}"
        return f"{path}{module.instances[value][0]}"

    # scan enable
    def enable_source(self, module, root):
        """Input port that drives a net through buffers and inverters, with the inversions."""
        index = self.index(module)
        inversions = 0
        seen = set()
        while root not in seen:
            seen.add(root)
            if root in index["inputs"]:
                return index["inputs"][root], inversions
            drivers = index["drivers"].get(root, [])
            if len(drivers) != 1:
                return None, inversions
            number = drivers[0]
            cell = module.instances[number][1]
            if INVERTER.match(cell):
                inversions += 1
            root = index["pins"][number].get("A")
            if root is None:
                return None, inversions
        return None, inversions

    def check_enables(self, module, path, checked):
        index = self.index(module)
        for number, (name, cell, _) in enumerate(module.instances):
            pins = index["pins"][number]
            if SCAN_FLOP.match(cell):
                pin = "SE"
            elif cell in self.modules and self.count(self.modules[cell]) > 0:
                pin = "scan_en"
            else:
                continue
            source, inversions = (None, 0)
            if pin in pins:
                source, inversions = self.enable_source(module, pins[pin])
            if source != "scan_en" or inversions % 2:
                self.error(f"{path}{name}.{pin} is not driven from scan_en through buffers")
            if cell in self.modules and (cell, pin) not in checked:
                checked.add((cell, pin))
                self.check_enables(self.modules[cell], f"{path}{name}/", checked)

    # flop census
    def count(self, module):
        if module.name not in self.counts:
            total = 0
            for _, cell, _ in module.instances:
                if SCAN_FLOP.match(cell):
                    total += 1
                elif cell in self.modules:
                    total += self.count(self.modules[cell])
            self.counts[module.name] = total
        return self.counts[module.name]

    def census(self, module, path, scan, other, plain):
        for name, cell, _ in module.instances:
            if SCAN_FLOP.match(cell):
                scan.append(f"{path}{name}")
            elif SEQUENTIAL.match(cell) and not LATCH.match(cell):
                other[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
                plain.append(f"{path}{name}")
            elif cell in self.modules:
                self.census(self.modules[cell], f"{path}{name}/", scan, other, plain)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top and any lower blocks it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains, scan_in[0] to scan_in[N-1]")
    parser.add_argument("--max-length", type=int, default=1500)
    parser.add_argument("--table", help="write 'chain length parity' lines for the shift testbench")
    parser.add_argument("--json", help="write every chain with its flops in order")
    parser.add_argument("--unscanned", default=UNSCANNED,
                        help="regular expression for the flops that may stay off the chains, matched in their full names")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            with open(path) as netlist:
                modules.update(Parser(tokenize(netlist.read())).parse())
    except (OSError, NetlistError, ValueError) as problem:
        print(f"scan_chains: cannot read the netlist: {problem}", file=sys.stderr)
        return 1
    if arguments.top not in modules:
        print(f"scan_chains: module {arguments.top} is not in the netlist", file=sys.stderr)
        return 1

    design = Design(modules)
    top = modules[arguments.top]
    index = design.index(top)
    chains = []
    for number in range(arguments.chains):
        label = f"chain {number}"
        start = f"scan_in[{number}]" if "scan_in" in top.ranges else "scan_in"
        if top.ports.get("scan_in") is None or start not in top.ports["scan_in"][1]:
            design.error(f"{label}: no port {start}")
            continue
        try:
            chain = design.trace(top, top.find(start), "", label)
        except NetlistError as problem:
            design.error(str(problem))
            continue
        expected = f"scan_out[{number}]"
        if chain["exit"] != expected:
            design.error(f"{label}: leaves at {chain['exit']}, expected {expected}")
            continue
        length = len(chain["flops"])
        if length == 0:
            design.error(f"{label}: no scan flop between {start} and {expected}")
            continue
        if length > arguments.max_length:
            design.error(f"{label}: {length} flops, more than {arguments.max_length}")
        chain["index"] = number
        chain["length"] = length
        chain["parity"] = chain["inversions"] % 2
        chains.append(chain)

    design.check_enables(top, "", set())

    # every scan flop on exactly one chain
    scan_flops = []
    other = Counter()
    plain_flops = []
    design.census(top, "", scan_flops, other, plain_flops)
    named = re.compile(arguments.unscanned)
    unnamed = [name for name in plain_flops if not named.search(name.replace("\\", ""))]
    if unnamed:
        shown = ", ".join(unnamed[:5])
        design.error(f"{len(unnamed)} flops without scan outside the named registers: {shown}{' ...' if len(unnamed) > 5 else ''}")
    missed = [name for name in scan_flops if name not in design.visited]
    if missed:
        shown = ", ".join(missed[:5])
        design.error(f"{len(missed)} scan flops are on no chain: {shown}{' ...' if len(missed) > 5 else ''}")
    traced = len(scan_flops) - len(missed)

    # report
    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'output':>8}  {'lockups':>7}  first, last")
    for chain in chains:
        output = "inverted" if chain["parity"] else "true"
        print(f"{chain['index']:>5}  {chain['length']:>6}  {chain['inversions']:>10}  {output:>8}  {chain['lockups']:>7}  "
              f"{chain['flops'][0]}, {chain['flops'][-1]}")
    print(f"scan flops: {len(scan_flops)}, on chains: {traced}")
    for cell, number in sorted(other.items()):
        print(f"not scanned: {number} {cell}")
    print(f"not scanned and named: {len(plain_flops) - len(unnamed)}")

    if arguments.table:
        with open(arguments.table, "w") as table:
            for chain in chains:
                table.write(f"{chain['index']} {chain['length']} {chain['parity']}\n")
    if arguments.json:
        with open(arguments.json, "w") as report:
            json.dump({"top": arguments.top, "chains": chains, "errors": design.errors}, report, indent=1)

    for message in design.errors:
        print(f"error: {message}", file=sys.stderr)
    if design.errors or len(chains) != arguments.chains:
        print(f"scan_chains: {len(design.errors)} errors", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
