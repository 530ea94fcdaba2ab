#!/usr/bin/env python3
"""Hold both levels, as placed and routed, to the targets that sign-off does not measure."""

import argparse
import glob
import gzip
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

PLANNED_CELLS = 209000
PLANNED_MACROS = 8 * 5 + 2
TILE_COUNT = 8
TILE_MACROS = 5
SPINE_MACROS = 2
SLVT_SHARE_MAX = 0.28
START_UTILIZATION = (0.50, 0.56)
CHANNEL_MAX_UM = 10.0
OUTLINE_RATIO = (1.8, 2.2)
PASS_REGISTERS = 2
PASS_WIDTH = 288
TILE_MASTER = "dspc_tile"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_PINS = {"SI", "SE"}

rows = []


def row(target, level, measured, bound, passed, note=""):
    """passed is True, False, or None for a figure that is only reported."""
    result = {True: "pass", False: "FAIL", None: "report"}[passed]
    rows.append((target, level, str(measured), bound, result, note))


def missing(path):
    return not path or not os.path.exists(path)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] in ("MACRO", "SITE"):
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and len(fields) >= 2 and fields[0] == "END" and fields[1] == name:
                    name = None
    return sizes


def read_def(path):
    """Die box, rows and components (name, master, x, y, orientation) in um."""
    units = 1000.0
    die = None
    rows_found = []
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die = tuple(float(value) / units for value in match.groups())
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, lines, step, _ = match.groups()
        rows_found.append((site, float(x) / units, float(y) / units, int(count) * int(lines), float(step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        x, y, orientation = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else (None, None, None)
        components.append((name.replace("\\", ""), master, x, y, orientation))
    return die, rows_found, components


def classify(components, macro_names):
    """Logic cells, physical-only cells, macros and tiles."""
    groups = defaultdict(list)
    for component in components:
        master = component[1]
        if master == TILE_MASTER:
            groups["tiles"].append(component)
        elif master in macro_names:
            groups["macros"].append(component)
        elif PHYSICAL_ONLY.match(master):
            groups["physical"].append(component)
        else:
            groups["cells"].append(component)
    return groups


def row_area(rows_found, sizes):
    return sum(count * step * sizes[site][1] for site, _, _, count, step in rows_found)


def area(components, sizes):
    return sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components if master in sizes)


def slvt_share(cells):
    slvt = sum(1 for _, master, *_ in cells if master.endswith("_SL"))
    return slvt, len(cells)


def read_liberty_cells(paths, macro_names):
    """Pin directions and the kind of each cell: logic, flop, or other (latches, clock gates, memories)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^{}]*?direction\s*:\s*(\w+)", body, re.S):
                pins[pin.group(1)] = pin.group(2)
            if match.group(1) in macro_names or "clock_gating_integrated_cell" in body or re.search(r"\blatch\s*\(", body) or "statetable" in body:
                kind = "other"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            else:
                kind = "logic"
            cells[match.group(1)] = (kind, pins)
    return cells


def read_netlist(path, top):
    """Instances of the top module: name -> (cell, {pin: net}), and its ports with directions."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise ValueError(f"module {top} not in {path}")
    body = re.sub(r"//[^\n]*", "", match.group(1))
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance or instance.group(1) in ("wire", "assign", "module"):
            continue
        cell, name, connections = instance.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if connection.group(2):
                pins[connection.group(1)] = connection.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell.lstrip("\\"), pins)
    return instances, ports


def trace_pass_through(instances, ports, library):
    """For each bit of each direction, the registers between pass_*_in[i] and pass_*_out[i]."""
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        kind, directions = library.get(cell, ("blackbox", {}))
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def clock_sources(net):
        """Ports behind a register clock pin, through logic only (the test-mode clock mux included)."""
        found, frontier, seen = set(), [net], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.add(net)
                continue
            if net not in drivers:
                return found, "undriven clock net " + net
            name, _ = drivers[net]
            cell, pins = instances[name]
            kind, directions = library.get(cell, ("blackbox", {}))
            if kind != "logic":
                return found, f"clock passes {cell} {name}"
            frontier.extend(pins[other] for other, direction in directions.items() if direction == "input" and other in pins)
        return found, None

    def scan_only(name):
        """A cell, such as a lockup latch, whose outputs reach nothing but scan inputs of registers, through
        buffers and other logic."""
        frontier, seen, ends = [name], set(), 0
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            cell, pins = instances[current]
            directions = library.get(cell, ("blackbox", {}))[1]
            for out in [pins[out] for out, direction in directions.items() if direction == "output" and out in pins]:
                if out in ports:
                    return False
                for end, pin in loads.get(out, []):
                    kind = library.get(instances[end][0], ("blackbox", {}))[0]
                    if kind == "logic":
                        frontier.append(end)
                    elif kind == "flop" and pin in SCAN_PINS:
                        ends += 1
                    else:
                        return False
        return ends > 0

    faults = []
    counted = defaultdict(int)
    for way in ("south", "north"):
        for bit in range(PASS_WIDTH):
            source = f"pass_{way}_in[{bit}]"
            target = f"pass_{way}_out[{bit}]"
            if source not in ports or target not in ports:
                faults.append(f"{source} or {target} is not a port")
                continue
            reached = set()
            frontier = [(source, 0)]
            seen = set()
            while frontier:
                net, depth = frontier.pop()
                if (net, depth) in seen:
                    continue
                seen.add((net, depth))
                # the last station flop of a chain also drives its scan output
                if net in ports and ports[net] == "output" and not net.startswith("scan_out"):
                    reached.add((net, depth))
                for name, pin in loads.get(net, []):
                    cell, pins = instances[name]
                    kind, directions = library.get(cell, ("blackbox", {}))
                    if kind == "flop" and pin in SCAN_PINS:
                        continue
                    if kind == "flop" and pin != "CLK":
                        clocks, problem = clock_sources(pins.get("CLK", ""))
                        if problem or "clk_fabric" not in clocks:
                            faults.append(f"{source}: register {name} clocked from {problem or sorted(clocks)}")
                        if depth + 1 > PASS_REGISTERS:
                            faults.append(f"{source}: more than {PASS_REGISTERS} registers, at {name}")
                            continue
                        outputs = [pins[out] for out, direction in directions.items() if direction == "output" and out in pins]
                        frontier.extend((out, depth + 1) for out in outputs)
                    elif kind == "logic":
                        outputs = [pins[out] for out, direction in directions.items() if direction == "output" and out in pins]
                        frontier.extend((out, depth) for out in outputs)
                    elif scan_only(name):
                        continue
                    else:
                        faults.append(f"{source}: reaches {cell} {name} pin {pin}")
            if reached != {(target, PASS_REGISTERS)}:
                faults.append(f"{source}: reaches {sorted(reached)}, wanted {target} after {PASS_REGISTERS} registers")
            else:
                counted[way] += 1
    return counted, faults


PORT_CLOCKS_TCL = r"""
source flow/common/kit.tcl
define_corners $::env(TARGETS_CORNER)
foreach file [kit_libraries $::env(TARGETS_CORNER)] { read_liberty $file }
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
read_verilog $::env(TARGETS_NETLIST)
link_design dspc_tile
read_spef $::env(TARGETS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]

set pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend pins [get_full_name [get_property $end endpoint]]
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
  lappend pins [get_full_name [get_property $end startpoint]]
}
set registers {}
foreach pin [lsort -unique $pins] {
  if {[regsub {/[^/]+$} $pin /CLK clock_pin] && [get_pins -quiet $clock_pin] ne ""} {
    lappend registers $clock_pin
  }
}
foreach name [lsort -unique $registers] {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $name]}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} continue
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    # the constraints stop clk at the write sides, which take the link clocks
    if {$clock eq "clk" && [string match *u_rx.write_pointer* $name]} continue
    puts "ARRIVAL $clock [expr {($early + $late) / 2.0}] $name"
  }
}
"""


def port_register_clocks(args, corner):
    """Mean clock arrival at each port register of the routed tile, by clock."""
    spef = args.tile_spef.replace("CORNER", corner)
    if missing(spef) or missing(args.tile_netlist):
        return None, f"{spef if missing(spef) else args.tile_netlist} is missing"
    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(args.out, "port_clocks.tcl")
    with open(script, "w") as handle:
        handle.write(PORT_CLOCKS_TCL)
    environment = dict(os.environ, TARGETS_CORNER=corner, TARGETS_NETLIST=args.tile_netlist, TARGETS_SPEF=spef,
                       TARGETS_SDC=args.tile_sdc)
    log = os.path.join(args.out, f"port_clocks_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.timer) + [script], env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    arrivals = defaultdict(list)
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "ARRIVAL":
                arrivals[fields[1]].append(float(fields[2]))
    if status or not arrivals:
        return None, f"the timer failed or found no port registers, see {log}"
    return arrivals, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-floorplan-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="path with CORNER in place of the corner name")
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    macro_names = {"fakeram_256x64", "fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_64x64"}
    lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(kit, "lef", f"{macro}.lef") for macro in sorted(macro_names)]
    if not missing(args.tile_lef):
        lefs.append(args.tile_lef)
    sizes = read_lef_sizes(lefs)

    # each level as laid out
    levels = {}
    for level, path in (("tile", args.tile_def), ("cluster", args.cluster_def)):
        if missing(path):
            row("layout", level, "missing", path, False)
            continue
        die, rows_found, components = read_def(path)
        levels[level] = (die, rows_found, classify(components, macro_names))

    # cells and macros as placed
    if "tile" in levels and "cluster" in levels:
        tile, spine = levels["tile"][2], levels["cluster"][2]
        cells = TILE_COUNT * len(tile["cells"]) + len(spine["cells"])
        row("cells", "both", cells, f"about {PLANNED_CELLS}", None,
            f"{TILE_COUNT} x {len(tile['cells'])} + {len(spine['cells'])}, {cells / PLANNED_CELLS:.0%} of the plan; fill, decap and taps aside")
        macros = TILE_COUNT * len(tile["macros"]) + len(spine["macros"])
        row("macros", "both", macros, f"= {PLANNED_MACROS}", macros == PLANNED_MACROS,
            f"{TILE_COUNT} x {len(tile['macros'])} + {len(spine['macros'])}")
        row("tiles", "cluster", len(spine["tiles"]), f"= {TILE_COUNT}", len(spine["tiles"]) == TILE_COUNT)
    if "tile" in levels:
        count = len(levels["tile"][2]["macros"])
        row("macros", "tile", count, f"= {TILE_MACROS}", count == TILE_MACROS)
    if "cluster" in levels:
        count = len(levels["cluster"][2]["macros"])
        row("macros", "spine", count, f"= {SPINE_MACROS}", count == SPINE_MACROS)

    # SLVT share
    shares = {}
    for level, name in (("tile", "tile"), ("cluster", "spine")):
        if level in levels:
            shares[name] = slvt_share(levels[level][2]["cells"])
    if len(shares) == 2:
        slvt = TILE_COUNT * shares["tile"][0] + shares["spine"][0]
        total = TILE_COUNT * shares["tile"][1] + shares["spine"][1]
        shares["both"] = (slvt, total)
    for name, (slvt, total) in shares.items():
        share = slvt / total if total else 0.0
        row("SLVT share", name, f"{share:.1%}", f"<= {SLVT_SHARE_MAX:.0%}", bool(total) and share <= SLVT_SHARE_MAX, f"{slvt} of {total} cells")

    # utilization: standard cells over the rows, which stop at macros and tiles
    if missing(args.tile_floorplan_def):
        row("start utilization", "tile", "missing", args.tile_floorplan_def, False)
    else:
        _, rows_found, components = read_def(args.tile_floorplan_def)
        value = area(classify(components, macro_names)["cells"], sizes) / row_area(rows_found, sizes)
        low, high = START_UTILIZATION
        row("start utilization", "tile", f"{value:.1%}", f"{low:.0%} to {high:.0%}", low <= value <= high, "at the floorplan")
    for level in levels:
        _, rows_found, groups = levels[level]
        value = area(groups["cells"], sizes) / row_area(rows_found, sizes)
        row("utilization", level, f"{value:.1%}", "", None, "as laid out, fill, decap and taps aside")

    # channels between tiles, and the outline
    if "cluster" in levels:
        die, _, groups = levels["cluster"]
        width, height = sizes.get(TILE_MASTER, (None, None))
        if width is None:
            row("channels", "cluster", "no tile LEF", args.tile_lef, False)
        else:
            columns = defaultdict(list)
            for name, _, x, y, _ in groups["tiles"]:
                columns[round(x, 3)].append((y, name))
            gaps = []
            for x, placed in columns.items():
                placed.sort()
                for (y_low, low), (y_high, high) in zip(placed, placed[1:]):
                    gaps.append((y_high - (y_low + height), f"{low} to {high}"))
            if len(groups["tiles"]) != TILE_COUNT or not gaps:
                row("channels", "cluster", "tiles not placed", "", False)
            else:
                widest = max(gaps)
                row("channels", "cluster", f"{widest[0]:.3f} um", f"<= {CHANNEL_MAX_UM:g} um", widest[0] <= CHANNEL_MAX_UM,
                    f"{len(gaps)} channels, narrowest {min(gaps)[0]:.3f} um, widest {widest[1]}")
                edges = sorted(columns)
                if len(edges) == 2:
                    spine_width = edges[1] - (edges[0] + width)
                    row("spine width", "cluster", f"{spine_width:.3f} um", "", None, "between the tile columns")
        x0, y0, x1, y1 = die
        ratio = (y1 - y0) / (x1 - x0)
        low, high = OUTLINE_RATIO
        row("outline", "cluster", f"1:{ratio:.3f}", f"1:{low} to 1:{high}", low <= ratio <= high, f"{x1 - x0:.3f} x {y1 - y0:.3f} um")

    # pass-through latency
    if missing(args.cluster_netlist):
        row("pass-through", "cluster", "missing", args.cluster_netlist, False)
    else:
        liberty = sorted(glob.glob(os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")))
        liberty += [os.path.join(kit, "lib", "NLDM", f"{macro}.lib") for macro in sorted(macro_names)]
        library = read_liberty_cells(liberty, macro_names)
        instances, ports = read_netlist(args.cluster_netlist, "dspc_cluster")
        counted, faults = trace_pass_through(instances, ports, library)
        for way in ("south", "north"):
            row("pass-through", f"pass_{way}", f"{counted[way]} of {PASS_WIDTH} bits", f"{PASS_REGISTERS} registers each",
                counted[way] == PASS_WIDTH and not any(f"pass_{way}_" in fault for fault in faults),
                "; ".join(fault for fault in faults if f"pass_{way}_" in fault)[:200])

    # insertion delay and skew at the tile's port registers
    for corner in args.corners.split():
        arrivals, where = port_register_clocks(args, corner)
        if arrivals is None:
            row("port registers", f"tile {corner}", "not measured", "", False, where)
            continue
        for name, clocks in (("clk", ["clk"]), ("link clocks", sorted(clock for clock in arrivals if clock != "clk"))):
            spreads = {clock: max(arrivals[clock]) - min(arrivals[clock]) for clock in clocks if clock in arrivals}
            if not spreads:
                row("port registers", f"tile {corner} {name}", "not measured", "", False, where)
                continue
            worst = max(spreads, key=spreads.get)
            values = [value for clock in spreads for value in arrivals[clock]]
            row("port registers", f"tile {corner} {name}", f"{spreads[worst]:.1f} ps spread", "", None,
                f"{len(values)} registers, insertion {min(values):.1f} to {max(values):.1f} ps, widest {worst}")

    # table
    widths = [max(len(entry[column]) for entry in rows + [("target", "level", "measured", "bound", "result", "")]) for column in range(5)]
    line = "  ".join(f"{{:<{width}}}" for width in widths) + "  {}"
    print(line.format("target", "level", "measured", "bound", "result", "note"))
    for entry in rows:
        print(line.format(*entry))
    failures = sum(1 for entry in rows if entry[4] == "FAIL")
    if failures:
        print(f"TARGETS FAIL: {failures} of {len(rows)} rows")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
