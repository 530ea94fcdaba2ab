#!/usr/bin/env python3
"""Place copies of the cluster abstract as the chip does, and check that they join and close.

Clusters abut east to west with no gap. Above each other they stand with the chip's channel
between them: every cluster's south edge faces a horizontal channel that carries the chip's
stream, clock, reset and test wiring to the pins between the bus lanes, and north-south links and
the pass-through bus cross the channel straight, as wires at each pin's own x and layer. A pin
that meets no partner, no stated tie at the chip's boundary and no channel fails. The links, the
bus and every full loop are then timed with the channel's wire at each height given, and the
static drop at each bump phase given is held to the cluster's share and, with the tile's, to the
flat limit.
"""

import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

TOLERANCE = 0.0005
SHOWN = 12
ROW = 0.27

# abutment, edges of the first and second copy, and the second copy's offset in widths and heights
ABUTMENTS = (("beside", "east", "west", (1, 0)), ("above", "north", "south", (0, 1)))
INSTANCES = {"beside": ("west_cluster", "east_cluster"), "above": ("south_cluster", "north_cluster")}

LINK = re.compile(r"^(east|west|north|south)(\d+)_(net\d+)_(tx|rx)_(clk|valid|data|full)(\[\d+\])?$")
BUS = re.compile(r"^pass_(north|south)_(in|out)(\[\d+\])$")
CHANNEL = re.compile(r"^(clk_cluster|clk_fabric|rst_cluster_n|rst_fabric_n|test_mode|scan_en|scan_in|scan_out|"
                     r"s_axis_t\w+|m_axis_t\w+)(\[\d+\])?$")

# a link with no partner at the chip's west or east boundary: its inputs are tied so that the
# receiver sees an idle link and the sender a full one, its outputs are left open, and the switch
# never selects that direction
TIES = {("rx", "clk"): "tied low", ("rx", "valid"): "tied low", ("rx", "data"): "tied low", ("tx", "full"): "tied high",
        ("tx", "clk"): "open", ("tx", "valid"): "open", ("tx", "data"): "open", ("rx", "full"): "open"}

# escape of the channel pins: each takes a track of its own on a horizontal layer of the channel
ESCAPE_LAYERS = ("M4", "M6")


def read_lef(path):
    """Size, pins with their shapes and the obstructions of the first macro, in um."""
    macro = {"pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "MACRO" and "name" not in macro:
                macro["name"] = fields[1]
            elif key == "SIZE":
                macro["width"], macro["height"] = float(fields[1]), float(fields[3])
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][fields[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif key == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif key == "OBS":
                in_obstructions = True
                pin = None
            elif key == "LAYER":
                layer = fields[1]
            elif key == "RECT":
                box = tuple(float(value) for value in fields[-4:])
                if in_obstructions:
                    macro["obstructions"].append((layer, *box))
                elif pin is not None:
                    pin["shapes"].append((layer, *box))
            elif key == "END" and len(fields) > 1 and fields[1] == macro.get("name"):
                break
            elif key == "END" and in_obstructions and len(fields) == 1:
                in_obstructions = False
    if "width" not in macro:
        raise ValueError(f"{path}: no macro with a SIZE")
    return macro



def read_tracks(path):
    """{layer: {axis: (offset, pitch)}} from make_tracks commands, the first one of each layer."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", line)
            if match and match.group(1) not in tracks:
                values = [float(value) for value in match.groups()[1:]]
                tracks[match.group(1)] = {"x": (values[0], values[1]), "y": (values[2], values[3])}
    return tracks



def on_edge(box, edge, macro):
    _, left, bottom, right, top = box
    return {"west": abs(left) < TOLERANCE, "east": abs(right - macro["width"]) < TOLERANCE,
            "south": abs(bottom) < TOLERANCE, "north": abs(top - macro["height"]) < TOLERANCE}[edge]



def shifted(box, dx, dy):
    layer, left, bottom, right, top = box
    return (layer, left + dx, bottom + dy, right + dx, top + dy)



def overlap(one, other):
    """Overlap of two boxes on one layer along x and along y, negative where they are apart."""
    return (min(one[3], other[3]) - max(one[1], other[1]), min(one[4], other[4]) - max(one[2], other[2]))



def write_netlist(path, top, macro, pairs, abutment):
    first, second = INSTANCES[abutment]
    widths = {}
    for name in macro["pins"]:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    connections = {first: {}, second: {}}
    wires = []
    done = set()
    for pin_name, other_name in pairs:
        base = re.sub(r"\[\d+\]$", "", pin_name)
        other_base = re.sub(r"\[\d+\]$", "", other_name)
        if base in done:
            continue
        done.add(base)
        wire = f"{base}_to_{other_base}" if macro["pins"][pin_name]["direction"] == "OUTPUT" else f"{other_base}_to_{base}"
        width = widths.get(base)
        wires.append(f"  wire [{width - 1}:0] {wire};" if width else f"  wire {wire};")
        connections[first][base] = wire
        connections[second][other_base] = wire
    lines = [f"module {top} (clk_cluster_{first}, clk_cluster_{second}, clk_fabric);",
             f"  input clk_cluster_{first};", f"  input clk_cluster_{second};", "  input clk_fabric;"] + wires
    for instance in (first, second):
        ports = [f".clk_cluster(clk_cluster_{instance})", ".clk_fabric(clk_fabric)"]
        ports += [f".{port}({wire})" for port, wire in sorted(connections[instance].items())]
        lines.append(f"  {macro['name']} {instance} (\n    " + ",\n    ".join(ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")



def timed_pairs(pairs, abutment):
    """(group, receiving pin, its clock pin) of every data pin that the pairs carry."""
    first, second = INSTANCES[abutment]
    found = []
    for pin_name, other_name in pairs:
        for sender, receiver, into in ((pin_name, other_name, second), (other_name, pin_name, first)):
            match = re.match(r"^(\w+_net\d+)_rx_(data|valid)(\[\d+\])?$", receiver)
            if match:
                group = " to ".join(re.sub(r"\d+$", "", name.split("_")[0]) for name in (sender, receiver)) + " links"
                found.append((group, f"{into}/{receiver}", f"{into}/{match.group(1)}_rx_clk"))
            elif re.match(r"^pass_\w+_in\[\d+\]$", receiver):
                found.append((f"{receiver.split('[')[0]} bus", f"{into}/{receiver}", f"{into}/clk_fabric"))
    return found



def read_clocks(limits):
    """Period and setup and hold uncertainty in ps of clk_cluster and clk_fabric in func."""
    with open(limits, "rb") as handle:
        data = tomllib.load(handle)
    clocks = {}
    for entry in data.get("timing", {}).get("clock", []):
        if "func" in entry.get("modes", ["func"]) and entry["name"] not in clocks:
            hold, setup = entry["uncertainty_ns"]
            clocks[entry["name"]] = (entry["period_ns"] * 1000, setup * 1000, hold * 1000)
    return clocks, data.get("limits", {}).get("ir_drop_pct")




def read_rc(path):
    """{layer: (kohm per um, fF per um)} from the kit's set_layer_rc lines."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def read_pin_caps(path):
    """{pin: largest input capacitance in fF} of a Liberty view."""
    caps = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\s*\(\s*"?([^"\)]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if pin and re.match(r"\s*timing\s*\(", line):
                pin = None
                continue
            match = re.match(r"\s*(rise_|fall_)?capacitance(_range)?\s*[:(]\s*([-0-9.eE]+)(?:\s*,\s*([-0-9.eE]+))?", line)
            if pin and match:
                found = [float(value) for value in match.groups()[2:] if value]
                caps[pin] = max([caps.get(pin, 0.0)] + found)
    return caps


def partner(name, abutment):
    """The pin of the neighbouring copy that this pin meets, or None for a pin that has no partner."""
    opposite = {"tx": "rx", "rx": "tx"}
    sides = {"beside": {"east": "west", "west": "east"}, "above": {"north": "south", "south": "north"}}[abutment]
    match = LINK.match(name)
    if match and match.group(1) in sides:
        side, index, network, way, signal, bit = match.groups()
        return f"{sides[side]}{index}_{network}_{opposite[way]}_{signal}{bit or ''}"
    if abutment == "above":
        match = BUS.match(name)
        if match:
            way = {"in": "out", "out": "in"}[match.group(2)]
            return f"pass_{match.group(1)}_{way}{match.group(3)}"
    return None


def signal_pins(macro, edge):
    return {pin_name: pin for pin_name, pin in macro["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and any(on_edge(shape, edge, macro) for shape in pin["shapes"])}


def edge_shape(pin, edge, macro):
    return next(box for box in pin["shapes"] if on_edge(box, edge, macro))


def pair_rows(macro, abutment, pairs, tracks, dx, dy):
    """A row for each pair: layers, centres along the shared edge and what is wrong with them."""
    _, edge_first, edge_second, _ = next(item for item in ABUTMENTS if item[0] == abutment)
    axis = "y" if abutment == "beside" else "x"
    index = 2 if axis == "y" else 1
    rows = []
    for pin_name, other_name in pairs:
        pin, other = macro["pins"][pin_name], macro["pins"][other_name]
        shape = edge_shape(pin, edge_first, macro)
        other_shape = shifted(edge_shape(other, edge_second, macro), dx, dy)
        centre = (shape[index] + shape[index + 2]) / 2
        other_centre = (other_shape[index] + other_shape[index + 2]) / 2
        width = shape[index + 2] - shape[index]
        other_width = other_shape[index + 2] - other_shape[index]
        problems = []
        if shape[0] != other_shape[0]:
            problems.append("layer")
        if abs(centre - other_centre) > TOLERANCE:
            problems.append("place")
        elif abs(width - other_width) > TOLERANCE:
            problems.append("width")
        if {pin["direction"], other["direction"]} != {"INPUT", "OUTPUT"}:
            problems.append("direction")
        for value, layer in ((centre, shape[0]), (other_centre, other_shape[0])):
            if layer in tracks:
                offset, pitch = tracks[layer][axis]
                steps = (value - offset) / pitch
                if abs(steps - round(steps)) * pitch > TOLERANCE:
                    problems.append("track")
        rows.append({"abutment": abutment, "pin": pin_name, "partner": other_name, "layer": shape[0],
                     "partner_layer": other_shape[0], "axis": axis, "at_um": f"{centre:.3f}",
                     "partner_at_um": f"{other_centre:.3f}", "offset_um": f"{other_centre - centre:+.3f}",
                     "width_um": f"{width:.3f}", "faults": " ".join(problems)})
    return rows


def group_name(name):
    return re.sub(r"_(data|valid|clk|full)$", "_*", re.sub(r"\[\d+\]$", "", name))


def misplaced(rows):
    groups = {}
    for row in rows:
        if row["faults"]:
            groups.setdefault(group_name(row["pin"]), []).append(row)
    texts = []
    for key, members in sorted(groups.items()):
        axis = members[0]["axis"]
        offsets = sorted(float(row["offset_um"]) for row in members if "place" in row["faults"]) or [0.0]
        spread = f"{offsets[0]:+.3f} um" if offsets[0] == offsets[-1] else f"{offsets[0]:+.3f} to {offsets[-1]:+.3f} um"
        text = f"{key} ({len(members)} pins) meets {group_name(members[0]['partner'])}"
        placed = sum(1 for row in members if "place" in row["faults"])
        if placed:
            text += f", {placed} of them {spread} away in {axis}"
        for fault, what in (("layer", "on another layer"), ("width", "of another width"), ("track", "off track"),
                            ("direction", "with the same direction")):
            count = sum(1 for row in members if fault in row["faults"].split())
            if count:
                text += f", {count} {what}"
        texts.append(text)
    return texts


def summarize(names):
    counts = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        counts[base] = counts.get(base, 0) + 1
    return ", ".join(name if count == 1 else f"{name} ({count})" for name, count in counts.items())


def check_beside(macro, tracks):
    """East edge of one copy against the west edge of the copy beside it, with no gap."""
    dx = macro["width"]
    first, second = signal_pins(macro, "east"), signal_pins(macro, "west")
    pairs, faults, notes = [], [], []
    lonely = {"east": [], "west": []}
    for pin_name in sorted(first):
        other_name = partner(pin_name, "beside")
        if other_name in second:
            pairs.append((pin_name, other_name))
        else:
            lonely["east"].append(pin_name)
    paired = {other for _, other in pairs}
    lonely["west"] = [name for name in sorted(second) if name not in paired]
    for edge, names in lonely.items():
        if names:
            faults.append(("unmatched", f"{len(names)} pins on the {edge} edge face no partner: {summarize(names)}"))
    rows = pair_rows(macro, "beside", pairs, tracks, dx, 0.0)
    faults += [("misplaced", text) for text in misplaced(rows)]

    # shapes of both copies at the shared edge: a touch between two pins joins them, and an
    # obstruction that overlaps anything is a collision
    band = 0.5

    def near(box):
        return box[1] <= dx + band and box[3] >= dx - band

    def shapes_of(offset_x):
        found = []
        for pin_name, pin in macro["pins"].items():
            for box in pin["shapes"]:
                moved = shifted(box, offset_x, 0.0)
                if near(moved):
                    found.append((moved, pin_name, pin["use"]))
        for box in macro["obstructions"]:
            moved = shifted(box, offset_x, 0.0)
            if near(moved):
                found.append((moved, None, "OBS"))
        return found

    partners = set(pairs)
    shorts, collisions = [], {}
    by_layer = {}
    for item in shapes_of(dx):
        by_layer.setdefault(item[0][0], []).append(item)
    for box, pin_name, use in shapes_of(0.0):
        for other_box, other_name, other_use in by_layer.get(box[0], []):
            across, lengthwise = overlap(box, other_box)
            if across < -TOLERANCE or lengthwise <= TOLERANCE:
                continue
            if use == "OBS" or other_use == "OBS":
                if across > TOLERANCE:
                    entry = collisions.setdefault(box[0], [0, 0.0])
                    entry[0] += 1
                    entry[1] = max(entry[1], across)
                continue
            if use in ("POWER", "GROUND") or other_use in ("POWER", "GROUND"):
                if pin_name != other_name:
                    shorts.append((box[0], pin_name, other_name))
                continue
            if (pin_name, other_name) not in partners:
                shorts.append((box[0], pin_name, other_name))
    for layer, pin_name, other_name in shorts[:SHOWN]:
        faults.append(("short", f"{pin_name} touches {other_name} of the copy beside it on {layer}"))
    if len(shorts) > SHOWN:
        faults.append(("short", f"and {len(shorts) - SHOWN} more pins touch a pin that is not their partner"))
    for layer, (count, depth) in sorted(collisions.items()):
        faults.append(("overlap", f"{count} shapes of the two copies overlap an obstruction on {layer}, by up to {depth * 1000:.0f} nm"))
    reach = max([max(-box[1], box[3] - macro["width"]) for box in macro["obstructions"]
                 + [shape for pin in macro["pins"].values() for shape in pin["shapes"]]] + [0.0])
    if reach > TOLERANCE:
        notes.append(f"the abstract reaches {reach * 1000:.0f} nm past its west or east edge")
    return pairs, faults, notes, rows


def escape_tracks(height, tracks):
    """Horizontal tracks that a channel of this height offers the channel pins' escape."""
    return sum(int(math.floor(height / tracks[layer]["y"][1] + TOLERANCE)) for layer in ESCAPE_LAYERS)


def least_rows(count, tracks):
    rows = 1
    while escape_tracks(rows * ROW, tracks) < count:
        rows += 1
    return rows


def check_channel(macro, tracks, channel):
    """North edge of one copy against the south edge of the copy above it, across the channel."""
    dy = macro["height"] + channel
    first, second = signal_pins(macro, "north"), signal_pins(macro, "south")
    pairs, faults, notes = [], [], []
    unmatched_north = []
    for pin_name in sorted(first):
        other_name = partner(pin_name, "above")
        if other_name in second:
            pairs.append((pin_name, other_name))
        else:
            unmatched_north.append(pin_name)
    paired = {other for _, other in pairs}
    facing = [name for name in sorted(second) if name not in paired and CHANNEL.match(name)]
    unmatched_south = [name for name in sorted(second) if name not in paired and not CHANNEL.match(name)]
    if unmatched_north:
        faults.append(("unmatched", f"{len(unmatched_north)} pins on the north edge face no partner across the channel: "
                                    f"{summarize(unmatched_north)}"))
    if unmatched_south:
        faults.append(("unmatched", f"{len(unmatched_south)} pins on the south edge meet no partner and are no channel pins: "
                                    f"{summarize(unmatched_south)}"))
    rows = pair_rows(macro, "above", pairs, tracks, 0.0, dy)
    faults += [("misplaced", text) for text in misplaced(rows)]

    # lanes: each crossing runs straight at its pin's x and layer, and each channel pin drops from
    # the upper copy into the channel at its own x; two of them on one layer that are not partners
    # must not come within a track of each other
    lanes = []
    for pin_name, pin in first.items():
        box = edge_shape(pin, "north", macro)
        lanes.append((box[0], box[1], box[3], pin_name, partner(pin_name, "above")))
    for pin_name in facing:
        box = edge_shape(macro["pins"][pin_name], "south", macro)
        lanes.append((box[0], box[1], box[3], pin_name, None))
    crowded = []
    by_layer = {}
    for lane in lanes:
        by_layer.setdefault(lane[0], []).append(lane)
    for layer, members in by_layer.items():
        members.sort(key=lambda lane: lane[1])
        pitch = tracks.get(layer, {"x": (0.0, 0.0)})["x"][1]
        for one, other in zip(members, members[1:]):
            if one[4] == other[3] or other[4] == one[3]:
                continue
            if (other[1] + other[2]) / 2 - (one[1] + one[2]) / 2 < pitch - TOLERANCE:
                crowded.append(f"{one[3]} and {other[3]} on {layer}")
    for text in crowded[:SHOWN]:
        faults.append(("lanes", f"{text} come within a track of each other in the channel"))

    # escape of the channel pins
    needed = least_rows(len(facing), tracks)
    offered = escape_tracks(channel, tracks)
    if offered < len(facing):
        faults.append(("height", f"a {channel:.3f} um channel offers {offered} tracks on {' and '.join(ESCAPE_LAYERS)} "
                                 f"to {len(facing)} channel pins, which need at least {needed} rows ({needed * ROW:.2f} um)"))
    span = [edge_shape(macro["pins"][name], "south", macro) for name in facing]
    if span:
        notes.append(f"{len(facing)} channel pins between x = {min(box[1] for box in span):.3f} and "
                     f"{max(box[3] for box in span):.3f} um, on {', '.join(sorted({box[0] for box in span}))}; their escape "
                     f"needs {needed} rows ({needed * ROW:.2f} um) and {offered} tracks are offered")
    return pairs, faults, notes, rows, facing


def check_boundary(macro):
    """Pins at the chip's boundary: ties on the west and east, media engines on the north and south."""
    faults = []
    counts = {}
    for edge in ("west", "east", "north", "south"):
        for pin_name in sorted(signal_pins(macro, edge)):
            link = LINK.match(pin_name)
            if edge in ("west", "east"):
                tie = TIES.get((link.group(4), link.group(5))) if link and link.group(1) == edge else None
                if tie is None:
                    faults.append(("boundary", f"{pin_name} on the {edge} edge has no stated tie at the chip's {edge} boundary"))
                    continue
                counts[(edge, tie)] = counts.get((edge, tie), 0) + 1
            else:
                if (link and link.group(1) == edge) or BUS.match(pin_name):
                    counts[(edge, "meets the media engines")] = counts.get((edge, "meets the media engines"), 0) + 1
                elif edge == "south" and CHANNEL.match(pin_name):
                    counts[(edge, "faces the channel")] = counts.get((edge, "faces the channel"), 0) + 1
                else:
                    faults.append(("boundary", f"{pin_name} on the {edge} edge meets neither a media engine nor the channel"))
    notes = [f"{edge}: " + ", ".join(f"{count} {what}" for (where, what), count in sorted(counts.items()) if where == edge)
             for edge in ("west", "east", "north", "south")]
    return faults, notes


def crossing_loads(macro, pairs, rc, caps, channel):
    """{output pin: (load in fF, layer, partner)} of every output that crosses the channel."""
    loads = {}
    for pin_name, other_name in pairs:
        for sender, receiver in ((pin_name, other_name), (other_name, pin_name)):
            if macro["pins"][sender]["direction"] != "OUTPUT":
                continue
            layer = edge_shape(macro["pins"][sender], "north" if sender == pin_name else "south", macro)[0]
            loads[sender] = (rc[layer][1] * channel + caps.get(receiver, math.nan), layer, receiver)
    return loads


def greatest_rows(macro, pairs, rc, caps, limit):
    """Rows of channel at which the first crossing output reaches the load limit."""
    worst = None
    for sender, (load, layer, receiver) in crossing_loads(macro, pairs, rc, caps, 0.0).items():
        length = (limit - load) / rc[layer][1]
        if worst is None or length < worst[0]:
            worst = (length, sender, layer, receiver)
    return int(math.floor(worst[0] / ROW + TOLERANCE)), worst


def write_spef(path, top, pairs, macro, rc, channel, segments=4):
    """Parasitics of the channel's wires between two copies, one distributed RC per crossing."""
    first, second = INSTANCES["above"]
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{top}"', '*DATE "0"', '*VENDOR "Ottawa-DSPC"',
             '*PROGRAM "scripts/drop_in.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for pin_name, other_name in pairs:
        out_first = macro["pins"][pin_name]["direction"] == "OUTPUT"
        driver = f"{first}:{pin_name}" if out_first else f"{second}:{other_name}"
        load = f"{second}:{other_name}" if out_first else f"{first}:{pin_name}"
        base, bit = re.match(r"^(.*?)(\[\d+\])?$", pin_name).groups()
        other_base, _ = re.match(r"^(.*?)(\[\d+\])?$", other_name).groups()
        net = (f"{base}_to_{other_base}" if out_first else f"{other_base}_to_{base}") + (bit or "")
        layer = edge_shape(macro["pins"][pin_name], "north", macro)[0]
        resistance, capacitance = rc[layer][0] * channel, rc[layer][1] * channel
        nodes = [driver] + [f"{net}:{index}" for index in range(1, segments)] + [load]
        lines += [f"*D_NET {net} {capacitance:.6f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
        for index, node in enumerate(nodes):
            share = capacitance / segments / (2 if index in (0, len(nodes) - 1) else 1)
            lines.append(f"{index + 1} {node} {share:.6f}")
        lines.append("*RES")
        for index in range(segments):
            lines.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {resistance / segments:.6f}")
        lines += ["*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_timer(args, clocks, top, netlist, pair_file, liberty, spef, result_file, log):
    environment = dict(os.environ)
    for name, prefix in (("clk_cluster", "CLUSTER"), ("clk_fabric", "FABRIC")):
        period, setup, hold = clocks[name]
        environment[f"DROP_IN_{prefix}_PERIOD"] = f"{period:g}"
        environment[f"DROP_IN_{prefix}_SETUP"] = f"{setup:g}"
        environment[f"DROP_IN_{prefix}_HOLD"] = f"{hold:g}"
    environment.update(DROP_IN_LIBERTY=liberty, DROP_IN_NETLIST=netlist, DROP_IN_TOP=top, DROP_IN_PAIRS=pair_file,
                       DROP_IN_RESULTS=result_file, DROP_IN_SPEF=spef or "")
    if os.path.exists(result_file):
        os.remove(result_file)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.timer) + [args.script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(result_file):
        return None
    results = {}
    with open(result_file) as handle:
        for line in handle:
            match = re.match(r"^\{?(.+?)\}? (\S+) (max|min) (\S+)$", line.strip())
            if not match:
                continue
            group, pin, delay, slack = match.groups()
            entry = results.setdefault(group, {"max": [], "min": [], "untimed": []})
            if slack == "untimed":
                entry["untimed"].append(f"{pin.strip('{}')} ({delay})")
            else:
                entry[delay].append((float(slack), pin.strip("{}")))
    return results


def read_segments(paths):
    """{(link, way, segment): largest delay in ps} over the flat timing sessions' edge segments."""
    found = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["link"], row["way"], row["segment"])
                found[key] = max(found.get(key, -math.inf), float(row["delay_ps"]))
    return found


def full_loops(macro, checks, segments, rc, caps, channel, own_limit, loop_limit):
    """Rows of every full loop between two abutted clusters: both clusters' parts and both crossings."""
    rows = []
    for abutment, pairs in checks.items():
        links = set()
        for pin_name, other_name in pairs:
            for sender, receiver in ((pin_name, other_name), (other_name, pin_name)):
                send, receive = LINK.match(sender), LINK.match(receiver)
                if send and receive and send.group(4) == "tx" and send.group(5) == "clk":
                    links.add((f"{send.group(1)}{send.group(2)}_{send.group(3)}", f"{receive.group(1)}{receive.group(2)}_{receive.group(3)}"))
        for sender, receiver in sorted(links):
            length = channel if abutment == "above" else 0.0
            crossings = 0.0
            for pin, load in ((f"{sender}_tx_clk", f"{receiver}_rx_clk"), (f"{receiver}_rx_full", f"{sender}_tx_full")):
                layer = edge_shape(macro["pins"][pin], LINK.match(pin).group(1), macro)[0]
                resistance, capacitance = rc[layer][0] * length, rc[layer][1] * length
                crossings += resistance * (capacitance / 2 + caps.get(load, math.nan))
            parts = {}
            missing = []
            for link, way in ((sender, "send"), (receiver, "receive")):
                values = [segments.get((link, way, segment)) for segment in ("full", "clock")]
                if None in values:
                    missing.append(f"{link} {way}")
                else:
                    parts[way] = sum(values)
            row = {"abutment": abutment, "sender": sender, "receiver": receiver, "channel_um": length,
                   "crossings": crossings, "missing": missing}
            if not missing:
                row.update(send=parts["send"], receive=parts["receive"], total=parts["send"] + parts["receive"] + crossings)
                row["passed"] = (parts["send"] <= own_limit and parts["receive"] <= own_limit and row["total"] <= loop_limit)
            else:
                row["passed"] = False
            rows.append(row)
    return rows


def check_ir(reports, tile_report, limits, tile_limits, total):
    """Each phase's drop against the cluster's share, and its sum with the tile's against the flat limit."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import ir_sum
    faults, lines = [], []
    share = ir_sum.share_limit(limits)
    tile_share = ir_sum.share_limit(tile_limits)
    tile, reason = ir_sum.drops(tile_report)
    if reason:
        return [("ir", f"tile: {reason}")], lines, None
    worst = None
    for path in reports:
        found, reason = ir_sum.drops(path)
        name = os.path.basename(os.path.dirname(path))
        if reason:
            faults.append(("ir", f"{name}: {reason}"))
            continue
        for rail, value in sorted(found.items()):
            tile_value = tile.get(rail)
            passed = value <= share and tile_value is not None and tile_value <= tile_share and value + tile_value <= total
            lines.append(f"{'pass' if passed else 'FAIL':4}  IR {name} {rail}: cluster {value:.3f}% (share {share:g}%), "
                         f"with the tile {value + (tile_value or math.nan):.3f}% (at most {total:g}%)")
            if not passed:
                faults.append(("ir", f"{name} {rail}"))
            if worst is None or value > worst[0]:
                worst = (value, name, rail, value + (tile_value or math.nan))
    return faults, lines, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the cluster's abstract")
    parser.add_argument("--liberty", help="the cluster's timing view, with CORNER for the corner's name")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tracks", required=True, help="the kit's make_tracks script")
    parser.add_argument("--rc", help="the kit's wire resistance and capacitance per layer (set_layer_rc lines)")
    parser.add_argument("--limits", required=True, help="the cluster's limits, with its clocks, load and drop share")
    parser.add_argument("--tile-limits", default="signoff/tile.limits.toml")
    parser.add_argument("--channel-rows", nargs="+", default=["least", "greatest"],
                        help="channel heights in rows of 0.27 um, or least and greatest for the derived ones")
    parser.add_argument("--segments", nargs="*", default=[], help="edge segments of the flat timing sessions")
    parser.add_argument("--own-limit", type=float, default=1150.0, help="a cluster's part of a full loop, in ps")
    parser.add_argument("--loop-limit", type=float, default=2500.0, help="a full loop between two clusters, in ps")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--ir-report", nargs="*", default=[], help="sign-off reports of the drop at each bump phase")
    parser.add_argument("--tile-report", help="the tile's sign-off report, for the sum of the drops")
    parser.add_argument("--ir-total", type=float, default=3.0, help="the flat drop limit, percent of the supply")
    parser.add_argument("--timer", help="command that runs a timing script")
    parser.add_argument("--script", default="scripts/drop_in.tcl")
    parser.add_argument("--geometry-only", action="store_true", help="leave timing, loops and drop out")
    parser.add_argument("--out", required=True, help="folder for the netlists, parasitics, logs and slacks")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    needed = [args.lef, args.tracks, args.limits] + ([] if args.geometry_only else [args.rc or "--rc"])
    for path in needed:
        if not os.path.exists(path):
            print(f"DROP-IN FAIL: {path} is missing")
            return 1
    macro = read_lef(args.lef)
    tracks = read_tracks(args.tracks)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    load_limit = max(float(port["load_ff"]) for port in limits.get("timing", {}).get("port", []) if "load_ff" in port)
    print(f"{macro['name']}: {macro['width']:.3f} x {macro['height']:.3f} um, {len(macro['pins'])} pins")

    faults = []
    rows_out = []

    def show(verdict_faults, title, notes=()):
        kinds = {}
        for kind, text in verdict_faults:
            kinds.setdefault(kind, []).append(text)
        print(f"{'pass' if not verdict_faults else 'FAIL':4}  {title}" + "".join(f", {len(texts)} {kind}" for kind, texts in kinds.items()))
        for kind, texts in kinds.items():
            for text in texts[:SHOWN]:
                print(f"        {kind}: {text}")
            if len(texts) > SHOWN:
                print(f"        {kind}: ... and {len(texts) - SHOWN} more")
        for note in notes:
            print(f"        note: {note}")

    # beside, with no gap
    pairs_beside, beside_faults, notes, rows = check_beside(macro, tracks)
    rows_out += rows
    show(beside_faults, f"beside: {len(pairs_beside)} pin pairs between the east and west edges, no gap", notes)
    faults += beside_faults

    # the channel's heights
    channel_pins = [name for name in signal_pins(macro, "south") if CHANNEL.match(name)]
    least = least_rows(len(channel_pins), tracks)
    pairs_probe = check_channel(macro, tracks, least * ROW)[0]
    caps = {}
    rc = {}
    greatest = None
    if not args.geometry_only:
        rc = read_rc(args.rc)
        for corner in args.corners:
            liberty = args.liberty.replace("CORNER", corner) if args.liberty else ""
            if not os.path.exists(liberty):
                faults.append(("timing", f"{liberty or 'the timing view'} is missing"))
                print(f"FAIL  timing view {liberty or '(none given)'} is missing")
                continue
            for pin, value in read_pin_caps(liberty).items():
                caps[pin] = max(caps.get(pin, 0.0), value)
        if caps and pairs_probe:
            greatest, (length, sender, layer, receiver) = greatest_rows(macro, pairs_probe, rc, caps, load_limit)
            print(f"note  channel: least {least} rows ({least * ROW:.2f} um) for the escape of {len(channel_pins)} pins "
                  f"on {' and '.join(ESCAPE_LAYERS)}; greatest {greatest} rows ({greatest * ROW:.2f} um), where {sender} "
                  f"on {layer} reaches {load_limit:g} fF with {receiver} ({length:.1f} um of wire)")
    heights = []
    for value in args.channel_rows:
        if value == "least":
            heights.append(least)
        elif value == "greatest":
            if args.geometry_only:
                print("note  channel: the greatest height needs the timing views, which --geometry-only leaves out")
                continue
            if greatest is None:
                faults.append(("height", "the greatest height is not derived (no timing view or wire data)"))
                print("FAIL  channel: the greatest height is not derived")
                continue
            heights.append(greatest)
        else:
            heights.append(int(value))

    checks_by_height = {}
    for rows_count in heights:
        channel = rows_count * ROW
        pairs, channel_faults, notes, rows, facing = check_channel(macro, tracks, channel)
        for row in rows:
            row["channel_um"] = f"{channel:.2f}"
        rows_out += rows
        if caps:
            loads = crossing_loads(macro, pairs, rc, caps, channel)
            over = {sender: entry for sender, entry in loads.items() if not entry[0] <= load_limit + TOLERANCE}
            heaviest = max(loads.items(), key=lambda item: item[1][0])
            notes = list(notes) + [f"heaviest crossing load {heaviest[1][0]:.2f} fF on {heaviest[0]} ({heaviest[1][1]})"]
            for sender, (load, layer, receiver) in sorted(over.items())[:SHOWN]:
                channel_faults.append(("load", f"{sender} drives {load:.2f} fF across the channel to {receiver}, over {load_limit:g} fF"))
        show(channel_faults, f"above, channel {rows_count} rows ({channel:.2f} um): {len(pairs)} pin pairs across it, "
                             f"{len(facing)} pins facing it", notes)
        faults += channel_faults
        checks_by_height[rows_count] = pairs

    boundary_faults, notes = check_boundary(macro)
    show(boundary_faults, "chip boundary: ties on the west and east, media engines on the north and south", notes)
    faults += boundary_faults

    with open(os.path.join(args.out, "pairs.csv"), "w", newline="") as handle:
        fields = ["abutment", "channel_um", "pin", "partner", "layer", "partner_layer", "axis", "at_um", "partner_at_um",
                  "offset_um", "width_um", "faults"]
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n", restval="")
        writer.writeheader()
        writer.writerows(rows_out)

    if args.geometry_only:
        return finish(faults)

    # the outline against the bump grid in x
    remainder = macro["width"] % args.bump_pitch
    if min(remainder, args.bump_pitch - remainder) > TOLERANCE:
        faults.append(("bumps", "width off the bump pitch"))
        print(f"FAIL  bumps: the width of {macro['width']:.3f} um is not a multiple of the {args.bump_pitch:g} um pitch, "
              "so copies beside each other see the bumps at different phases in x")
    else:
        print(f"pass  bumps: the width of {macro['width']:.3f} um is {macro['width'] / args.bump_pitch:g} pitches, "
              "so every column sees the bumps at one phase in x")

    # drop at each bump phase
    if not args.ir_report or not args.tile_report:
        faults.append(("ir", "no drop report given"))
        print("FAIL  IR: no sign-off drop report at the bump phases, or no tile report")
    else:
        ir_faults, lines, worst = check_ir(args.ir_report, args.tile_report, args.limits, args.tile_limits, args.ir_total)
        for line in lines:
            print(line)
        for _, text in ir_faults:
            if not any(text in line for line in lines):
                print(f"FAIL  IR: {text}")
        if worst:
            print(f"note  IR: the worst phase is {worst[1]}, {worst[2]} at {worst[0]:.3f}% ({worst[3]:.3f}% with the tile)")
        faults += ir_faults

    if not args.timer or not args.liberty:
        faults.append(("timing", "no timer or timing view given"))
        print("FAIL  timing: no timer or timing view given")
        return finish(faults)

    # links and bus, beside and across the channel at each height and corner
    clocks, _ = read_clocks(args.limits)
    margins = {}
    jobs = [("beside", 0, pairs_beside)] + [("above", rows_count, pairs) for rows_count, pairs in checks_by_height.items()]
    for abutment, rows_count, pairs in jobs:
        top = f"drop_in_{abutment}"
        tag = top if abutment == "beside" else f"{top}_{rows_count}"
        netlist = os.path.join(args.out, f"{top}.v")
        write_netlist(netlist, top, macro, pairs, abutment)
        pair_file = os.path.join(args.out, f"{tag}.pairs")
        with open(pair_file, "w") as handle:
            for group, pin, clock_pin in timed_pairs(pairs, abutment):
                handle.write(f"{{{group}}} {{{pin}}} {{{clock_pin}}}\n")
        spef = None
        if abutment == "above":
            spef = os.path.join(args.out, f"{tag}.spef")
            write_spef(spef, top, pairs, macro, rc, rows_count * ROW)
        where = "no gap" if abutment == "beside" else f"channel {rows_count} rows"
        for corner in args.corners:
            liberty = args.liberty.replace("CORNER", corner)
            log = os.path.join(args.out, f"{tag}_{corner}.log")
            results = run_timer(args, clocks, top, netlist, pair_file, liberty, spef,
                                os.path.join(args.out, f"{tag}_{corner}.slack"), log)
            if results is None:
                faults.append(("timing", f"the timer failed at {corner} on {tag}"))
                print(f"FAIL  timing: the timer failed at {corner} on {tag}, see {log}")
                continue
            for group, entry in sorted(results.items()):
                setup = min(entry["max"]) if entry["max"] else None
                hold = min(entry["min"]) if entry["min"] else None
                passed = not entry["untimed"] and setup and hold and setup[0] >= 0 and hold[0] >= 0
                if setup and hold:
                    print(f"{'pass' if passed else 'FAIL':4}  {corner} {where}, {group}: {len(entry['max'])} pins, "
                          f"setup {setup[0]:+.1f} ps at {setup[1]}, hold {hold[0]:+.1f} ps at {hold[1]}")
                    margins.setdefault(group, []).append((corner, rows_count, setup[0], hold[0]))
                else:
                    print(f"FAIL  {corner} {where}, {group}: no timed path")
                for text in entry["untimed"][:SHOWN]:
                    print(f"        untimed: {text}")
                if not passed:
                    faults.append(("timing", f"{corner} {where} {group}"))

    # fabric clock skew that the bus's margins leave between two clusters
    bus = [value for group, values in margins.items() if group.endswith(" bus") for value in values]
    if bus:
        setup = min(bus, key=lambda value: value[2])
        hold = min(bus, key=lambda value: value[3])
        print(f"note  bus: the fabric clock of two abutted clusters may differ by up to {min(setup[2], hold[3]):.1f} ps "
              f"(least setup {setup[2]:+.1f} ps at {setup[0]} with {setup[1]} rows, least hold {hold[3]:+.1f} ps at "
              f"{hold[0]} with {hold[1]} rows)")

    # full loops
    missing = [path for path in args.segments if not os.path.exists(path)]
    if not args.segments or missing:
        faults.append(("full", "edge segments missing"))
        print(f"FAIL  full loops: the flat timing's edge segments are missing ({', '.join(missing) or 'none given'})")
        return finish(faults)
    segments = read_segments(args.segments)
    for rows_count, pairs in checks_by_height.items():
        loops = full_loops(macro, {"beside": pairs_beside, "above": pairs}, segments, rc, caps, rows_count * ROW,
                           args.own_limit, args.loop_limit)
        bad = [row for row in loops if not row["passed"]]
        timed = [row for row in loops if not row["missing"]]
        worst = max(timed, key=lambda row: row["total"]) if timed else None
        text = (f"{len(loops)} full loops with the channel at {rows_count} rows, at most {args.own_limit:g} ps in each "
                f"cluster and {args.loop_limit:g} ps in all")
        if worst:
            text += (f"; worst {worst['total']:.1f} ps, {worst['sender']} to {worst['receiver']} ({worst['abutment']}): "
                     f"sender {worst['send']:.1f}, receiver {worst['receive']:.1f}, crossings {worst['crossings']:.1f} ps")
        print(f"{'pass' if not bad and loops else 'FAIL':4}  {text}")
        for row in bad[:SHOWN]:
            if row["missing"]:
                print(f"        no edge segment for {', '.join(row['missing'])}")
            else:
                print(f"        {row['sender']} to {row['receiver']}: sender {row['send']:.1f}, receiver {row['receive']:.1f}, "
                      f"crossings {row['crossings']:.1f}, in all {row['total']:.1f} ps")
        if bad or not loops:
            faults.append(("full", f"{len(bad)} loops at {rows_count} rows"))
    return finish(faults)


def finish(faults):
    if faults:
        print(f"DROP-IN FAIL: {len(faults)} faults")
        return 1
    print("DROP-IN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
