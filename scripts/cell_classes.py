#!/usr/bin/env python3
"""Standard cells of one level by the step of the flow that added them, with their area."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEF = re.compile(r"^fake(ram|regfile)\w*\.lef$")

CLASSES = ["synthesized logic", "rebuilt logic", "tie copies", "scan", "clock tree", "hold buffers", "repeaters"]
PHYSICAL = [("taps and endcaps", re.compile(r"^TAPCELL_")), ("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP"))]

# new instances by the names that the layout steps give them
NAMED = [
    ("scan", re.compile(r"^scan_lockup_\d+_\d+$")),
    ("clock tree", re.compile(r"^clkbuf_\w+$")),
    ("clock tree", re.compile(r"^\w+_clk_port\d*$")),
    ("clock tree", re.compile(r"^memory_clock_buffer\d*$")),
    ("clock tree", re.compile(r"^test_clock_buffer$")),
    ("clock tree", re.compile(r"^test_delay_\d+$")),
    ("clock tree", re.compile(r"^fabric_delay_\d+$")),
    ("clock tree", re.compile(r"^tile_clock_delay_\d+$")),
    ("hold buffers", re.compile(r"^(hold|receive_delay_)\d+$")),
    ("repeaters", re.compile(r"^(rebuffer|load_slew|max_length|input|output)\d+$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
]
WIRE_BUFFER = re.compile(r"^wire\d+$")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
TIE_COPY = re.compile(r"^(.+)_\d+$")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_PIN = re.compile(r"(^clk|_clk)$|^clk_")
UNNAMED = re.compile(r"^_\d+_$")
INDEX = re.compile(r"\[\d+\]")

TRACE_LIMIT = 400


def fail(message):
    sys.exit(f"cell_classes: {message}")


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    masters[name] = {"size": None, "block": False, "pins": {}}
                elif name is None:
                    continue
                elif fields[0] == "CLASS":
                    masters[name]["block"] = fields[1] == "BLOCK"
                elif fields[0] == "SIZE":
                    masters[name]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == name:
                        name = None
    return masters


def read_netlist(path):
    """Instances of a flat gate-level netlist, by name."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no instances in {path}")
    return cells


def read_def(path):
    """Components, nets with their pins and clock use, and port directions."""
    components = {}
    nets = {}
    clock_nets = set()
    ports = {}
    section = None
    net = port = None
    joining = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("END "):
                section = None
                continue
            head = text.split(" ", 1)[0]
            if head in ("COMPONENTS", "NETS", "PINS"):
                section = head
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "PINS":
                if text.startswith("- "):
                    port = text.split()[1].replace("\\", "")
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match and port:
                    ports[port] = match.group(1)
            elif section == "NETS":
                if text.startswith("- "):
                    name = text.split()[1]
                    net = name.replace("\\", "")
                    nets[net] = []
                    joining = True
                    text = text[2 + len(name):]
                if net is None:
                    continue
                if joining:
                    end = re.search(r"(^|\s)\+(\s|$)|;", text)
                    if end:
                        joining = False
                    for inst, pin in connection.findall(text[:end.start()] if end else text):
                        nets[net].append((inst.replace("\\", ""), pin.replace("\\", "")))
                if "+ USE CLOCK" in text:
                    clock_nets.add(net)
    if not components:
        fail(f"no components in {path}")
    return components, nets, clock_nets, ports


class Layout:
    def __init__(self, components, nets, clock_nets, ports, masters):
        self.master = components
        self.masters = masters
        self.clock_nets = clock_nets
        self.ports = ports
        self.pin_net = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    fail(f"net {net} names {inst}, which is not a component")
                self.pin_net[inst][pin] = net
                direction = masters[components[inst]]["pins"].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def direction(self, inst, pin):
        return self.masters[self.master[inst]]["pins"].get(pin)

    def input_nets(self, inst):
        return [net for pin, net in self.pin_net[inst].items() if self.direction(inst, pin) == "INPUT"]

    def output_nets(self, inst):
        return [net for pin, net in self.pin_net[inst].items() if self.direction(inst, pin) == "OUTPUT"]

    def is_block(self, inst):
        return self.masters[self.master[inst]]["block"]

    def is_sequential(self, inst):
        return "CLK" in self.masters[self.master[inst]]["pins"]

    def drives_clock(self, inst):
        return any(net in self.clock_nets for net in self.output_nets(inst))

    def clock_fed(self, inst):
        """A buffer fed through buffers and inverters alone from a clock net, a clock port or a block's clock pin."""
        for _ in range(200):
            inputs = self.input_nets(inst)
            if len(inputs) != 1 or inputs[0] not in self.driver:
                return False
            if inputs[0] in self.clock_nets:
                return True
            inst, pin = self.driver[inputs[0]]
            if inst == "PIN" or self.is_block(inst):
                return bool(CLOCK_PIN.search(pin))
            if not BUFFER.match(self.master[inst]):
                return False
        return False

    def clock_root(self, inst):
        """Port or cell at the root of a register's clock, through buffers, inverters and clock gates."""
        net = self.pin_net[inst].get("CLK")
        for _ in range(200):
            if net is None or net not in self.driver:
                return "undriven"
            cell, pin = self.driver[net]
            if cell == "PIN":
                return pin
            master = self.master[cell]
            if BUFFER.match(master):
                net = self.pin_net[cell].get("A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net[cell].get("CLK")
            else:
                return cell
        return "loop"


def classify(layout, synthesized, masters):
    """Class of every standard cell, and the physical-only cells apart."""
    classes = {}
    physical = {}
    for inst, master in layout.master.items():
        if master not in masters:
            fail(f"{inst}: master {master} is in no LEF")
        if masters[master]["block"]:
            continue
        found = [kind for kind, pattern in PHYSICAL if pattern.match(master)]
        if found:
            physical[inst] = found[0]
            continue

        found = []
        if inst in synthesized:
            found.append("synthesized logic")
        found += [kind for kind, pattern in NAMED if pattern.match(inst)]
        if inst not in synthesized and CLOCK_GATE.match(master):
            found.append("clock tree")
        if TIE.match(master):
            match = TIE_COPY.match(inst)
            if match and match.group(1) in layout.master:
                found.append("tie copies")

        # Electrical repair and the clock-net repair of the clock tree stage name their buffers alike, so
        # a wire buffer is told apart by the net that it drives.
        if WIRE_BUFFER.match(inst):
            clock = any(net in layout.clock_nets for net in layout.output_nets(inst))
            found.append("clock tree" if clock else "repeaters")

        if not found:
            fail(f"{inst} ({master}) fits no class")
        if len(found) > 1:
            fail(f"{inst} ({master}) fits {', '.join(found)}")
        classes[inst] = found[0]
    return classes, physical


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def module_of(name):
    if "." not in name:
        return "(top)"
    return INDEX.sub("[*]", name.rsplit(".", 1)[0])


class Endpoints:
    """Named cells, registers, blocks and ports that a buffer drives, past other buffers and unnamed logic."""

    def __init__(self, layout, classes, synthesized):
        self.layout = layout
        self.classes = classes
        self.synthesized = synthesized

    def named(self, inst):
        return inst in self.synthesized and not UNNAMED.match(inst)

    def passed(self, inst):
        if self.layout.is_block(inst) or self.layout.is_sequential(inst) or self.layout.drives_clock(inst):
            return False
        return self.classes.get(inst) in ("hold buffers", "repeaters", "rebuilt logic") or not self.named(inst)

    def reach(self, start):
        found = set()
        frontier = [start]
        seen = {start}
        while frontier and len(seen) <= TRACE_LIMIT:
            following = []
            for inst in frontier:
                for net in self.layout.output_nets(inst):
                    for cell, pin in self.layout.loads[net]:
                        if cell == "PIN":
                            found.add(("port", pin))
                        elif cell in seen:
                            continue
                        elif self.passed(cell):
                            seen.add(cell)
                            following.append(cell)
                        else:
                            seen.add(cell)
                            found.add((cell, pin))
            frontier = following
        return found, bool(frontier)

    def labels(self, inst):
        found, cut = self.reach(inst)
        modules = set()
        domains = set()
        pins = {"port" if cell == "port" else pin for cell, pin in found}
        for cell, pin in found:
            if cell == "port":
                modules.add(f"port {INDEX.sub('[*]', pin)}")
                domains.add("output port")
            elif self.layout.is_block(cell):
                modules.add(INDEX.sub("[*]", cell))
                domains.add(f"block {self.layout.master[cell]}")
            else:
                modules.add(module_of(cell))
                if self.layout.is_sequential(cell):
                    domains.add(INDEX.sub("[*]", self.layout.clock_root(cell)))
                else:
                    domains.add("gate, no register")
        if not found:
            return ("not traced",) * 3 if cut else ("no load",) * 3
        module = modules.pop() if len(modules) == 1 else "several modules"
        domain = domains.pop() if len(domains) == 1 else "several"
        pin = INDEX.sub("[*]", pins.pop()) if len(pins) == 1 else "several"
        return module, domain, pin


def hold_paths(layout, classes):
    """Most hold buffers on one path from a register, block or port to the next, for every end pin."""
    # paths end at registers and at the gates of the clock network (clock mux selects)
    def combinational(inst):
        return inst in classes and not layout.is_sequential(inst) and not layout.drives_clock(inst)

    def source(net):
        driver = layout.driver.get(net)
        if driver is None:
            return None, "undriven"
        cell, pin = driver
        if cell == "PIN":
            return None, f"port {pin}"
        if combinational(cell):
            return cell, None
        return None, f"{cell}/{pin}"

    best = {}
    for first in classes:
        if first in best or not combinational(first):
            continue
        stack = [(first, False)]
        open_cells = set()
        while stack:
            inst, expanded = stack.pop()
            if inst in best:
                continue
            if not expanded:
                open_cells.add(inst)
                stack.append((inst, True))
                for net in layout.input_nets(inst):
                    cell, _ = source(net)
                    if cell in open_cells:
                        fail(f"combinational loop through {cell}")
                    if cell and cell not in best:
                        stack.append((cell, False))
                continue
            open_cells.discard(inst)
            holds, buffers, start = 0, 0, "no input"
            for net in layout.input_nets(inst):
                cell, outside = source(net)
                candidate = best[cell] if cell else (0, 0, outside)
                if candidate[:2] > (holds, buffers) or start == "no input":
                    holds, buffers, start = candidate
            kind = classes[inst]
            best[inst] = (holds + (kind == "hold buffers"), buffers + (kind in ("hold buffers", "repeaters")), start)

    ends = []
    for net, loads in layout.loads.items():
        cell, outside = source(net)
        if not cell or not best[cell][0]:
            continue
        for inst, pin in loads:
            if inst == "PIN":
                ends.append((*best[cell], f"port {pin}"))
            elif not combinational(inst):
                ends.append((*best[cell], f"{inst}/{pin}"))
    ends.sort(key=lambda end: (-end[0], -end[1], end[3]))
    return ends, best


def table(rows, headings):
    number = re.compile(r"^[\d,.%]+$")
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [value.rjust(width) if number.match(value) else value.ljust(width) for value, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name printed with the tables")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block beside the kit's (the tile's abstract)")
    parser.add_argument("--rows", type=int, default=10, help="rows of each cause table")
    parser.add_argument("--at-most", action="append", default=[], metavar="CLASS=CELLS",
                        help="goal: the class has at most this many cells; the script fails when one is missed")
    args = parser.parse_args()

    goals = []
    for goal in args.at_most:
        kind, _, number = goal.partition("=")
        if kind not in CLASSES or not number.isdigit():
            fail(f"goal {goal!r} is not CLASS=CELLS with a class of {', '.join(CLASSES)}")
        goals.append((kind, int(number)))

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in KIT_LEFS]
    lefs += [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if MACRO_LEF.match(name)]
    masters = read_lefs(lefs + args.lef)
    for path in (args.synth, args.layout):
        if not os.path.exists(path):
            fail(f"no file {path}")

    synthesized = read_netlist(args.synth)
    unknown = sorted({master for master in synthesized.values() if master not in masters})
    if unknown:
        fail(f"synthesized masters in no LEF: {', '.join(unknown[:5])}")
    layout = Layout(*read_def(args.layout), masters)
    classes, physical = classify(layout, synthesized, masters)

    # classes
    print(f"{args.level}: {args.layout} against {args.synth}")
    print()
    synthesized_cells = [inst for inst, master in synthesized.items() if not masters[master]["block"]]
    total_area = sum(area(masters, layout.master[inst]) for inst in classes)
    rows = []
    for kind in CLASSES:
        members = [inst for inst, found in classes.items() if found == kind]
        cell_area = sum(area(masters, layout.master[inst]) for inst in members)
        rows.append([kind, f"{len(members):,}", f"{cell_area:,.1f}", f"{100 * cell_area / total_area:.1f}%"])
    rows.append(["placed standard cells", f"{len(classes):,}", f"{total_area:,.1f}", "100.0%"])
    for kind, _ in PHYSICAL:
        members = [inst for inst, found in physical.items() if found == kind]
        cell_area = sum(area(masters, layout.master[inst]) for inst in members)
        rows.append([f"{kind} (apart)", f"{len(members):,}", f"{cell_area:,.1f}", ""])
    blocks = [inst for inst in layout.master if masters[layout.master[inst]]["block"]]
    rows.append(["blocks (apart)", f"{len(blocks):,}", "", ""])
    print(table(rows, ["class", "cells", "area um2", "share"]))
    print()

    # goals
    missed = []
    if goals:
        rows = []
        for kind, limit in goals:
            count = sum(1 for found in classes.values() if found == kind)
            rows.append([kind, f"{count:,}", f"{limit:,}", "met" if count <= limit else "missed"])
            if count > limit:
                missed.append(f"{kind} {count:,} over {limit:,}")
        print(table(rows, ["goal", "cells", "at most", ""]))
        print()

    # added cells by the name that their step gives them
    stems = defaultdict(list)
    for inst, kind in classes.items():
        if kind != "synthesized logic":
            stem = "(tie load)_#" if kind == "tie copies" else re.sub(r"\d+", "#", inst)
            stem = re.sub(r"^clkbuf_.*", "clkbuf_*", stem)
            stems[(CLASSES.index(kind), kind, stem)].append(inst)
    rows = []
    for (_, kind, stem), members in sorted(stems.items(), key=lambda item: (item[0][0], -len(item[1]))):
        cell_area = sum(area(masters, layout.master[inst]) for inst in members)
        rows.append([kind, stem, f"{len(members):,}", f"{cell_area:,.1f}"])
    print(table(rows, ["added cells", "name", "cells", "area um2"]))
    print()

    kept = [inst for inst in synthesized_cells if inst in classes]
    gone = [inst for inst in synthesized_cells if inst not in layout.master]
    swapped = sum(1 for inst in kept if synthesized[inst].startswith("DFFHQN") and layout.master[inst].startswith("SDFH"))
    print(f"synthesized standard cells: {len(synthesized_cells):,}, of which {len(kept):,} are placed "
          f"({swapped:,} flops rebuilt as scan flops) and {len(gone):,} were removed by the layout")
    if len(classes) + len(physical) + len(blocks) != len(layout.master):
        fail("the classes do not add up to the components")
    print()

    # The forwarded clocks from the tiles are signal nets in the DEF, so repeaters on clocks are found
    # from the pins that feed them.
    on_clock = sum(1 for inst, kind in classes.items() if kind == "repeaters" and layout.clock_fed(inst))
    print(f"repeaters fed by a clock: {on_clock:,}")
    print()

    # hold buffers and repeaters by the ends that they drive
    endpoints = Endpoints(layout, classes, synthesized)
    for kind in ("hold buffers", "repeaters"):
        members = sorted(inst for inst, found in classes.items() if found == kind)
        if not members:
            continue
        by_module = Counter()
        by_domain = Counter()
        by_pin = Counter()
        for inst in members:
            module, domain, pin = endpoints.labels(inst)
            by_module[module] += 1
            by_domain[domain] += 1
            by_pin[pin] += 1
        for title, counts in (("module of the end", by_module), ("clock of the end", by_domain), ("pin of the end", by_pin)):
            rows = [[label, f"{number:,}"] for label, number in counts.most_common(args.rows)]
            rest = sum(counts.values()) - sum(number for _, number in counts.most_common(args.rows))
            if rest:
                rows.append([f"{len(counts) - args.rows} others", f"{rest:,}"])
            print(table(rows, [f"{kind} by {title}", "cells"]))
            print()

    # hold buffers on one path
    ends, best = hold_paths(layout, classes)
    if not ends:
        return

    def clock_of(pin):
        cell = pin.split("/")[0]
        if cell in layout.master and layout.is_sequential(cell) and not layout.is_block(cell):
            return INDEX.sub("[*]", layout.clock_root(cell))
        return ""

    starts = Counter()
    for inst, kind in classes.items():
        if kind == "hold buffers":
            starts[INDEX.sub("[*]", best[inst][2])] += 1
    rows = [[start, f"{number:,}"] for start, number in starts.most_common(args.rows)]
    print(table(rows, ["hold buffers by the start of their longest path", "cells"]))
    print()

    print(f"most hold buffers on one path ({len(ends):,} end pins behind a hold buffer)")
    rows = [[end, clock_of(end), f"{holds}", f"{buffers}", start, clock_of(start)] for holds, buffers, start, end in ends[:args.rows]]
    print(table(rows, ["end", "clock", "hold", "buffers", "start", "clock"]))
    print()
    into = {}
    for holds, buffers, start, end in ends:
        cell = end.split("/")[0]
        if cell in layout.master and layout.is_block(cell) and cell not in into:
            into[cell] = [end, f"{holds}", f"{buffers}", start, clock_of(start)]
    if into:
        print(table([into[cell] for cell in sorted(into)], ["most into each block", "hold", "buffers", "start", "clock"]))
        print()

    if missed:
        fail(f"{args.level}: goals missed: {'; '.join(missed)}")


if __name__ == "__main__":
    main()
