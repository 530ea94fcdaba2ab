#!/usr/bin/env python3
"""Place copies of the cluster abstract beside and above each other as the chip does, and check that they join."""

import argparse
import bisect
import csv
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

TOLERANCE = 0.0005
SHOWN = 12

# abutment, edges of the first and second copy, and the second copy's offset in widths and heights
ABUTMENTS = (("beside", "east", "west", (1, 0)), ("above", "north", "south", (0, 1)))
INSTANCES = {"beside": ("west_cluster", "east_cluster"), "above": ("south_cluster", "north_cluster")}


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


def partner(name, abutment):
    """The pin of the neighbouring copy that this pin meets, or None for a pin that has no partner."""
    opposite = {"tx": "rx", "rx": "tx"}
    sides = {"beside": {"east": "west", "west": "east"}, "above": {"north": "south", "south": "north"}}[abutment]
    match = re.match(r"^(east|west|north|south)(\d+)_(net\d+)_(tx|rx)_(\w+?)(\[\d+\])?$", name)
    if match and match.group(1) in sides:
        side, index, network, way, signal, bit = match.groups()
        return f"{sides[side]}{index}_{network}_{opposite[way]}_{signal}{bit or ''}"
    if abutment == "above":
        match = re.match(r"^pass_(north|south)_(in|out)(\[\d+\])$", name)
        if match:
            way = {"in": "out", "out": "in"}[match.group(2)]
            return f"pass_{match.group(1)}_{way}{match.group(3)}"
    return None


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


def check_abutment(macro, abutment, tracks):
    _, edge_first, edge_second, (columns, rows) = next(item for item in ABUTMENTS if item[0] == abutment)
    dx, dy = columns * macro["width"], rows * macro["height"]
    axis = "y" if abutment == "beside" else "x"
    line = dx if abutment == "beside" else dy
    faults = []
    notes = []

    def signal_pins(edge):
        return {pin_name: pin for pin_name, pin in macro["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and any(on_edge(shape, edge, macro) for shape in pin["shapes"])}

    first = signal_pins(edge_first)
    second = signal_pins(edge_second)
    pairs = []
    unmatched = []
    for pin_name, pin in sorted(first.items()):
        other_name = partner(pin_name, abutment)
        if other_name is None or other_name not in second:
            unmatched.append(f"{pin_name} on the {edge_first} edge" + ("" if other_name else " (no partner by name)"))
            continue
        pairs.append((pin_name, other_name))
    paired = {other for _, other in pairs}
    for pin_name in sorted(second):
        if pin_name not in paired:
            other_name = partner(pin_name, abutment)
            unmatched.append(f"{pin_name} on the {edge_second} edge" + ("" if other_name else " (no partner by name)"))

    rows = []
    for pin_name, other_name in pairs:
        pin, other = macro["pins"][pin_name], macro["pins"][other_name]
        shape = next(box for box in pin["shapes"] if on_edge(box, edge_first, macro))
        other_shape = shifted(next(box for box in other["shapes"] if on_edge(box, edge_second, macro)), dx, dy)
        index = 2 if axis == "y" else 1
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
                     "faults": " ".join(problems)})

    # misplaced pairs by link direction or bus
    groups = {}
    for row in rows:
        if row["faults"]:
            key = re.sub(r"_(data|valid|clk|full)$", "_*", re.sub(r"\[\d+\]$", "", row["pin"]))
            groups.setdefault(key, []).append(row)
    misplaced = []
    for key, members in sorted(groups.items()):
        offsets = sorted(float(row["offset_um"]) for row in members if "place" in row["faults"]) or [0.0]
        spread = f"{offsets[0]:+.3f} um" if offsets[0] == offsets[-1] else f"{offsets[0]:+.3f} to {offsets[-1]:+.3f} um"
        layers = sum(1 for row in members if "layer" in row["faults"])
        tracks_off = sum(1 for row in members if "track" in row["faults"])
        directions = sum(1 for row in members if "direction" in row["faults"])
        partner_key = re.sub(r"_(data|valid|clk|full)$", "_*", re.sub(r"\[\d+\]$", "", members[0]["partner"]))
        placed = sum(1 for row in members if "place" in row["faults"])
        text = f"{key} ({len(members)} pins) meets {partner_key}"
        if placed:
            text += f", {placed} of them {spread} away in {axis}"
        for count, what in ((layers, "on another layer"), (tracks_off, "off track"), (directions, "with the same direction")):
            if count:
                text += f", {count} {what}"
        misplaced.append(text)

    # shapes of both copies near the shared edge
    # A touch between two pins joins them, and an obstruction that overlaps anything is a collision.
    band = 0.5
    def near(box):
        index = 1 if abutment == "beside" else 2
        return box[index] <= line + band and box[index + 2] >= line - band

    def shapes_of(offset_x, offset_y, copy):
        found = []
        for pin_name, pin in macro["pins"].items():
            for box in pin["shapes"]:
                moved = shifted(box, offset_x, offset_y)
                if near(moved):
                    found.append((moved, copy, pin_name, pin["use"]))
        for box in macro["obstructions"]:
            moved = shifted(box, offset_x, offset_y)
            if near(moved):
                found.append((moved, copy, None, "OBS"))
        return found

    first_shapes = shapes_of(0, 0, 0)
    second_shapes = shapes_of(dx, dy, 1)
    partners = set(pairs)
    shorts = []
    collisions = {}
    along = 1 if abutment == "above" else 2
    by_layer = {}
    for item in second_shapes:
        by_layer.setdefault(item[0][0], []).append(item)
    longest = {}
    starts = {}
    for layer, layer_items in by_layer.items():
        layer_items.sort(key=lambda item: item[0][along])
        longest[layer] = max(item[0][along + 2] - item[0][along] for item in layer_items)
        starts[layer] = [item[0][along] for item in layer_items]
    for box, _, pin_name, use in first_shapes:
        candidates = by_layer.get(box[0], [])
        first_candidate = bisect.bisect_left(starts.get(box[0], []), box[along] - longest.get(box[0], 0.0))
        for other_box, _, other_name, other_use in candidates[first_candidate:]:
            if other_box[along] > box[along + 2]:
                break
            across, lengthwise = overlap(box, other_box) if abutment == "beside" else overlap(box, other_box)[::-1]
            if across < -TOLERANCE or lengthwise <= TOLERANCE:
                continue
            if use == "OBS" or other_use == "OBS":
                if across > TOLERANCE:
                    key = ("the first copy's obstruction" if use == "OBS" else "the first copy's pins",
                           "the second copy's obstruction" if other_use == "OBS" else "the second copy's pins")
                    entry = collisions.setdefault(key, [set(), 0, 0.0])
                    entry[0].add(box[0])
                    entry[1] += 1
                    entry[2] = max(entry[2], across)
                continue
            if use in ("POWER", "GROUND") or other_use in ("POWER", "GROUND"):
                if pin_name != other_name:
                    shorts.append((box[0], pin_name, other_name))
                continue
            if (pin_name, other_name) not in partners:
                shorts.append((box[0], pin_name, other_name))

    beyond = {}
    for box in macro["obstructions"] + [shape for pin in macro["pins"].values() for shape in pin["shapes"]]:
        layer, left, bottom, right, top = box
        reach = max(-left, right - macro["width"]) if abutment == "beside" else max(-bottom, top - macro["height"])
        if reach > TOLERANCE:
            beyond[layer] = max(beyond.get(layer, 0.0), reach)
    if beyond:
        reaches = {}
        for layer, reach in beyond.items():
            reaches.setdefault(round(reach * 1000), []).append(layer)
        notes.append(f"the abstract reaches past its {edge_second} and {edge_first} edges by " +
                     ", ".join(f"{reach} nm on {', '.join(sorted(layers))}" for reach, layers in sorted(reaches.items())))

    lonely = {}
    for text in unmatched:
        name, _, rest = text.partition(" on the ")
        edge = rest.split()[0]
        lonely.setdefault(edge, []).append(re.sub(r"\[\d+\]$", "", name))
    for edge, names in sorted(lonely.items()):
        counts = {}
        for name in names:
            counts[name] = counts.get(name, 0) + 1
        listed = ", ".join(name if count == 1 else f"{name} ({count})" for name, count in counts.items())
        faults.append(("unmatched", f"{len(names)} pins on the {edge} edge face no partner: {listed}"))
    for text in misplaced:
        faults.append(("misplaced", text))
    touching = {}
    for layer, pin_name, other_name in shorts:
        key = tuple(re.sub(r"_(data|valid|clk|full)$", "_*", re.sub(r"\[\d+\]$", "", name)) for name in (pin_name, other_name))
        touching.setdefault(key, []).append((layer, pin_name, other_name))
    for (one, other), members in sorted(touching.items()):
        layers = ", ".join(sorted({layer for layer, _, _ in members}))
        faults.append(("short", f"{len(members)} pins of {one} touch {other} of the second copy on {layers}, "
                                f"such as {members[0][1]} and {members[0][2]}"))
    for (one, other), (layers, count, depth) in sorted(collisions.items()):
        faults.append(("overlap", f"{one} over {count} shapes of {other} on {', '.join(sorted(layers))}, "
                                  f"by up to {depth * 1000:.0f} nm"))
    return pairs, faults, notes, rows


def bump_holes(size, phase, pitch, pad):
    """Largest distance from any point of [0, size] to the nearest bump centre whose pad lies inside."""
    first = phase % pitch
    centres = []
    position = first
    while position <= size:
        if position - pad / 2 >= -TOLERANCE and position + pad / 2 <= size + TOLERANCE:
            centres.append(position)
        position += pitch
    if not centres:
        return math.inf, centres
    gaps = [centres[0], size - centres[-1]] + [(b - a) / 2 for a, b in zip(centres, centres[1:])]
    return max(gaps), centres


def straps(macro, rail):
    """Centres and half widths of a rail's M9 straps (in x) and M8 straps (in y) from its abstract."""
    pin = macro["pins"].get(rail)
    if pin is None:
        return [], []
    vertical = sorted({((box[1] + box[3]) / 2, (box[3] - box[1]) / 2) for box in pin["shapes"]
                       if box[0] == "M9" and box[4] - box[2] > macro["height"] / 2})
    horizontal = sorted({((box[2] + box[4]) / 2, (box[4] - box[2]) / 2) for box in pin["shapes"]
                         if box[0] == "M8" and box[3] - box[1] > macro["width"] / 2})
    return vertical, horizontal


def feed_points(macro, rail, phase, pitch, pad, shift=(0.0, 0.0)):
    """Crossings of a rail's M9 and M8 straps under each of its bump pads that lie whole on the die."""
    vertical, horizontal = straps(macro, rail)
    _, columns = bump_holes(macro["width"], phase + shift[0], pitch, pad)
    _, rows = bump_holes(macro["height"], phase + shift[1], pitch, pad)
    points = set()
    for x in columns:
        for y in rows:
            for centre_x, half_x in vertical:
                if centre_x - half_x < x - pad / 2 - TOLERANCE or centre_x + half_x > x + pad / 2 + TOLERANCE:
                    continue
                for centre_y, half_y in horizontal:
                    if centre_y - half_y < y - pad / 2 - TOLERANCE or centre_y + half_y > y + pad / 2 + TOLERANCE:
                        continue
                    points.add((round(centre_x, 3), round(centre_y, 3)))
    return points


def check_bumps(macro, args):
    """Faults and notes on the outline against the bump grid, and the worst phase when it matters."""
    faults = []
    notes = []
    phases = dict(item.split("=") for item in args.bump_phase)
    phases = {rail: float(value) for rail, value in phases.items()}
    with open(args.feed_points, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})

    width, height = macro["width"], macro["height"]
    for size, name, placing in ((width, "width", "beside each other"), (height, "height", "one above the other")):
        remainder = size % args.bump_pitch
        if min(remainder, args.bump_pitch - remainder) > TOLERANCE:
            faults.append(("bumps", f"the {name} of {size:.3f} um is not a multiple of the {args.bump_pitch:g} um bump pitch, "
                                    f"so copies {placing} see the bumps at different phases"))
    for rail, phase in phases.items():
        for size, line, edges in ((width, "column at x", ("west", "east")), (height, "row at y", ("south", "north"))):
            position = phase % args.bump_pitch
            while position <= size + args.pad / 2:
                for edge, at in zip(edges, (0.0, size)):
                    if abs(position - at) < args.pad / 2 - TOLERANCE:
                        faults.append(("bumps", f"the {rail} bump {line} = {position:g} um puts its pads across the {edge} edge"))
                position += args.bump_pitch
        # the abstract shows the M9 straps alone, so each feed point is held to a pad and an M9 strap
        vertical, _ = straps(macro, rail)
        _, columns = bump_holes(width, phase, args.bump_pitch, args.pad)
        _, rows = bump_holes(height, phase, args.bump_pitch, args.pad)
        pads = [(x, y) for x in columns for y in rows]
        given = {(round(point[1], 3), round(point[2], 3)) for point in sources.get(rail, [])}

        def under(point, pad):
            return abs(point[0] - pad[0]) <= args.pad / 2 + TOLERANCE and abs(point[1] - pad[1]) <= args.pad / 2 + TOLERANCE

        on_strap = {point for point in given
                    if any(abs(point[0] - centre) <= half + TOLERANCE for centre, half in vertical)}
        stray = [point for point in given if point not in on_strap or not any(under(point, pad) for pad in pads)]
        bare = [pad for pad in pads if not any(under(point, pad) for point in on_strap)]
        if not pads or not vertical:
            faults.append(("bumps", f"{rail} has no whole pad over an M9 strap at phase {phase:g} um"))
        elif stray or bare:
            faults.append(("bumps", f"{args.feed_points} gives {len(given)} {rail} feed points, {len(stray)} of them off the "
                                    f"pads at {phase:g} + {args.bump_pitch:g}i um or off the M9 straps, and {len(bare)} of "
                                    f"{len(pads)} pads with none"))
        else:
            notes.append(f"{rail}: {len(pads)} whole pads, every one over {len(given) / len(pads):.1f} feed points on average")
    if not faults:
        notes.append(f"outline {width:.3f} x {height:.3f} um on the {args.bump_pitch:g} um bump pitch, "
                     + ", ".join(f"{rail} at {phase:g} + {args.bump_pitch:g}i um" for rail, phase in phases.items()))
        return faults, notes, None

    # worst phase
    # The chip's grid may stand at any offset, both rails moving together. The worst offset leaves some
    # point of the die farthest from a whole bump of either rail.
    steps = int(round(args.bump_pitch / 0.5))
    worst = None
    for step_x in range(steps):
        for step_y in range(steps):
            offset = (step_x * 0.5, step_y * 0.5)
            distance = 0.0
            for rail, phase in phases.items():
                hole_x, _ = bump_holes(width, phase + offset[0], args.bump_pitch, args.pad)
                hole_y, _ = bump_holes(height, phase + offset[1], args.bump_pitch, args.pad)
                distance = max(distance, math.hypot(hole_x, hole_y))
            if worst is None or distance > worst[0] + TOLERANCE:
                worst = (distance, offset)
    distance, offset = worst
    lines = ["# feed points at the worst bump phase, from scripts/drop_in.py", "[power]"]
    counts = []
    for rail, phase in phases.items():
        points = sorted(feed_points(macro, rail, phase, args.bump_pitch, args.pad, offset))
        counts.append(f"{len(points)} {rail}")
        lines.append(f"sources.{rail} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
    worst_file = os.path.join(args.out, "worst_feed_points.toml")
    with open(worst_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    notes.append(f"worst phase: grid moved by ({offset[0]:g}, {offset[1]:g}) um, "
                 + ", ".join(f"{rail} at {(phase + offset[0]) % args.bump_pitch:g} um in x and "
                             f"{(phase + offset[1]) % args.bump_pitch:g} um in y" for rail, phase in phases.items())
                 + f", with a point of the die {distance:.1f} um from its nearest bump, and {' and '.join(counts)} feed points in {worst_file}")
    return faults, notes, worst_file


def ir_at_worst(report_path, limit):
    """The drop figure of a sign-off report, as the figure that counts, and whether it passes."""
    if not report_path or not os.path.exists(report_path):
        return None, "the IR drop at the worst phase is not measured: run sign-off's power and ir with its feed points and give the report"
    with open(report_path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"][5:]] = float(match.group(1))
    if not drops:
        return None, f"{report_path} has no drop figure"
    text = ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(drops.items()))
    return max(drops.values()) <= limit, f"IR drop at the worst phase, the figure that counts: {text} (at most {limit:g}%)"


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


def run_timing(args, macro, checks):
    clocks, _ = read_clocks(args.limits)
    environment = dict(os.environ)
    for name, prefix in (("clk_cluster", "CLUSTER"), ("clk_fabric", "FABRIC")):
        period, setup, hold = clocks[name]
        environment[f"DROP_IN_{prefix}_PERIOD"] = f"{period:g}"
        environment[f"DROP_IN_{prefix}_SETUP"] = f"{setup:g}"
        environment[f"DROP_IN_{prefix}_HOLD"] = f"{hold:g}"
    results = {}
    faults = []
    for corner in args.corners:
        liberty = args.liberty.replace("CORNER", corner)
        if not os.path.exists(liberty):
            faults.append(("timing", f"{liberty} is missing"))
            continue
        for abutment, pairs in checks.items():
            top = f"drop_in_{abutment}"
            netlist = os.path.join(args.out, f"{top}.v")
            write_netlist(netlist, top, macro, pairs, abutment)
            pair_file = os.path.join(args.out, f"{top}.pairs")
            with open(pair_file, "w") as handle:
                for group, pin, clock_pin in timed_pairs(pairs, abutment):
                    handle.write(f"{{{group}}} {{{pin}}} {{{clock_pin}}}\n")
            result_file = os.path.join(args.out, f"{top}_{corner}.slack")
            log = os.path.join(args.out, f"{top}_{corner}.log")
            environment.update(DROP_IN_LIBERTY=liberty, DROP_IN_NETLIST=netlist, DROP_IN_TOP=top,
                               DROP_IN_PAIRS=pair_file, DROP_IN_RESULTS=result_file)
            if os.path.exists(result_file):
                os.remove(result_file)
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.timer) + [args.script], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            if status or not os.path.exists(result_file):
                faults.append(("timing", f"the timer failed at {corner} on {top}, see {log}"))
                continue
            with open(result_file) as handle:
                for line in handle:
                    match = re.match(r"^\{?(.+?)\}? (\S+) (max|min) (\S+)$", line.strip())
                    if not match:
                        continue
                    group, pin, delay, slack = match.groups()
                    pin = pin.strip("{}")
                    entry = results.setdefault((corner, group), {"max": [], "min": [], "untimed": []})
                    if slack == "untimed":
                        entry["untimed"].append(f"{pin} ({delay})")
                    else:
                        entry[delay].append((float(slack), pin))
    return results, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the cluster's abstract")
    parser.add_argument("--liberty", help="the cluster's timing view, with CORNER for the corner's name")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tracks", required=True, help="the kit's make_tracks script")
    parser.add_argument("--limits", required=True, help="the cluster's limits, with its clocks and drop limit")
    parser.add_argument("--feed-points", required=True, help="the cluster's feed points")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-phase", nargs="+", required=True, help="RAIL=OFFSET of each rail's bumps, in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--ir-report", help="sign-off report of a power and ir run at the worst bump phase")
    parser.add_argument("--timer", help="command that runs a timing script")
    parser.add_argument("--script", default="scripts/drop_in.tcl")
    parser.add_argument("--geometry-only", action="store_true", help="leave timing and bumps out")
    parser.add_argument("--out", required=True, help="folder for the netlists, logs and slacks")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in (args.lef, args.tracks, args.limits, args.feed_points):
        if not os.path.exists(path):
            print(f"DROP-IN FAIL: {path} is missing")
            return 1
    macro = read_lef(args.lef)
    tracks = read_tracks(args.tracks)
    print(f"{macro['name']}: {macro['width']:.3f} x {macro['height']:.3f} um, {len(macro['pins'])} pins")

    faults = []
    checks = {}
    pair_rows = []
    for abutment, edge_first, edge_second, _ in ABUTMENTS:
        pairs, abutment_faults, notes, rows = check_abutment(macro, abutment, tracks)
        pair_rows += rows
        checks[abutment] = pairs
        kinds = {}
        for kind, text in abutment_faults:
            kinds.setdefault(kind, []).append(text)
        verdict = "pass" if not abutment_faults else "FAIL"
        print(f"{verdict:4}  {abutment}: {len(pairs)} pin pairs between the {edge_first} and {edge_second} edges"
              + "".join(f", {len(texts)} {kind}" for kind, texts in kinds.items()))
        for kind, texts in kinds.items():
            for text in texts[:SHOWN]:
                print(f"        {kind}: {text}")
            if len(texts) > SHOWN:
                print(f"        {kind}: ... and {len(texts) - SHOWN} more")
        for note in notes:
            print(f"        note: {note}")
        faults += abutment_faults

    with open(os.path.join(args.out, "pairs.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(pair_rows[0]) if pair_rows else ["pin"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(pair_rows)

    if not args.geometry_only:
        bump_faults, notes, worst_file = check_bumps(macro, args)
        print(f"{'pass' if not bump_faults else 'FAIL':4}  bumps")
        for _, text in bump_faults:
            print(f"        {text}")
        for note in notes:
            print(f"        note: {note}")
        faults += bump_faults
        if worst_file:
            _, limit = read_clocks(args.limits)
            passed, text = ir_at_worst(args.ir_report, limit)
            print(f"{'pass' if passed else 'FAIL':4}  IR drop: {text}")
            if not passed:
                faults.append(("ir", text))

        if not args.timer or not args.liberty:
            faults.append(("timing", "no timer or timing view given"))
            print("FAIL  timing: no timer or timing view given")
        else:
            results, timing_faults = run_timing(args, macro, checks)
            for _, text in timing_faults:
                print(f"FAIL  timing: {text}")
            faults += timing_faults
            for (corner, group), entry in sorted(results.items()):
                setup = min(entry["max"]) if entry["max"] else None
                hold = min(entry["min"]) if entry["min"] else None
                passed = not entry["untimed"] and setup and hold and setup[0] >= 0 and hold[0] >= 0
                print(f"{'pass' if passed else 'FAIL':4}  {corner} {group}: {len(entry['max'])} pins, "
                      f"setup {setup[0]:+.1f} ps at {setup[1]}, hold {hold[0]:+.1f} ps at {hold[1]}"
                      if setup and hold else f"FAIL  {corner} {group}: no timed path")
                for text in entry["untimed"][:SHOWN]:
                    print(f"        untimed: {text}")
                if not passed:
                    faults.append(("timing", f"{corner} {group}"))

    if faults:
        print(f"DROP-IN FAIL: {len(faults)} faults")
        return 1
    print("DROP-IN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
