#!/usr/bin/env python3
"""Feed points of the cluster's grid under the chip's bump pads, at a given bump phase in y.

A feed point is a crossing of an M9 strap and an M8 strap of a rail that lies wholly under a pad
of that rail. A pad that lands only partly on the cluster, at its north or south edge, feeds the
crossings under the part that lands. The bump columns stand at a fixed phase in x, since the
cluster's width is a whole number of pitches; the phase in y moves from row to row of clusters,
by the height of the chip's channel.

With --survey the script goes over one pitch of the y phase, groups the phases that give the same
feed points, and ranks the groups of each rail by the largest distance from a point of a region
(the south and north edge strips, and the mid-height rows of the macros given) to its nearest
feed point. The distance is a proxy for the drop, so every group within a band of the worst is
named, and the drop is run at each.
"""

import argparse
import math
import re
import sys

TOLERANCE = 0.0005


def read_def(path, layers=("M8", "M9")):
    """Die box and {net: {layer: [(x0, y0, x1, y1)]}} of the straight special wires, in um."""
    die = None
    units = 1000.0
    wires = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and "MICRONS" in fields:
                units = float(fields[fields.index("MICRONS") + 1])
            elif fields[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif fields[0] == "SPECIALNETS":
                in_special = True
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == "SPECIALNETS":
                in_special = False
            elif in_special and fields[0] == "-":
                net = fields[1]
            elif in_special and net and fields[0] in ("+", "NEW"):
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if not match or match.group(1) not in layers:
                    continue
                layer = match.group(1)
                width = float(match.group(2)) / units
                x0, y0 = float(match.group(3)) / units, float(match.group(4)) / units
                x1 = x0 if match.group(5) == "*" else float(match.group(5)) / units
                y1 = y0 if match.group(6) == "*" else float(match.group(6)) / units
                half = width / 2
                if abs(x0 - x1) < TOLERANCE:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                elif abs(y0 - y1) < TOLERANCE:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    continue
                wires.setdefault(net, {}).setdefault(layer, []).append(box)
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, wires


def read_macros(path, name):
    """(x, y) placements of every component of one master in a DEF, in um."""
    units = 1000.0
    found = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["UNITS"] and "MICRONS" in fields:
                units = float(fields[fields.index("MICRONS") + 1])
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(2) == name:
                found.append((float(match.group(3)) / units, float(match.group(4)) / units))
    return found


def straps(wires, die):
    """Long straps of a rail: M9 running in y, M8 running in x, over at least half the die."""
    width, height = die[2] - die[0], die[3] - die[1]
    vertical = [box for box in wires.get("M9", []) if box[3] - box[1] > height / 2]
    horizontal = [box for box in wires.get("M8", []) if box[2] - box[0] > width / 2]
    return vertical, horizontal


def pads(die, origin, pitch, pad, shift_y):
    """Pads of one rail that land on the die, each clipped to the die, with the pad's centre."""
    found = []
    first_x = origin[0] % pitch
    first_y = (origin[1] + shift_y) % pitch
    x = first_x - pitch * math.ceil((first_x - die[0] + pad / 2) / pitch)
    while x - pad / 2 < die[2]:
        y = first_y - pitch * math.ceil((first_y - die[1] + pad / 2) / pitch)
        while y - pad / 2 < die[3]:
            box = (max(x - pad / 2, die[0]), max(y - pad / 2, die[1]), min(x + pad / 2, die[2]), min(y + pad / 2, die[3]))
            if box[2] - box[0] > TOLERANCE and box[3] - box[1] > TOLERANCE:
                found.append(((round(x, 4), round(y, 4)), box))
            y += pitch
        x += pitch
    return found


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def feed_points(die, wires, origin, pitch, pad, shift_y):
    """Sorted (x, y) crossings of the rail's M9 and M8 straps wholly under a landed part of a pad."""
    vertical, horizontal = straps(wires, die)
    points = set()
    for _, box in pads(die, origin, pitch, pad, shift_y):
        for v in vertical:
            for h in horizontal:
                crossing = (v[0], h[1], v[2], h[3])
                if v[1] > h[1] + TOLERANCE or v[3] < h[3] - TOLERANCE or h[0] > v[0] + TOLERANCE or h[2] < v[2] - TOLERANCE:
                    continue
                if inside(crossing, box):
                    points.add((round((v[0] + v[2]) / 2, 3), round((h[1] + h[3]) / 2, 3)))
    return sorted(points)


def farthest(points, region, step=1.0):
    """Largest distance from a point of the region (on a grid of step um) to its nearest feed point.

    A region is a box, or a list of boxes whose worst point counts."""
    if isinstance(region, list):
        return max((farthest(points, box, step) for box in region), key=lambda worst: worst[0])
    if not points:
        return math.inf, None
    worst = (0.0, None)
    reach = max(region[3] - region[1], 1.0) + 100.0
    x = region[0]
    while x <= region[2] + TOLERANCE:
        y = region[1]
        while y <= region[3] + TOLERANCE:
            distance = min(math.hypot(x - px, y - py) for px, py in points if abs(y - py) < reach)
            if distance > worst[0]:
                worst = (distance, (round(x, 3), round(y, 3)))
            y += step
        x += step
    return worst


def parse_rails(items):
    rails = {}
    for item in items:
        name, _, value = item.partition("=")
        x, _, y = value.partition(",")
        rails[name] = (float(x), float(y))
    return rails


def write_toml(path, points_by_rail, header):
    lines = [f"# {text}" for text in header] + ["[power]"]
    for rail, points in points_by_rail.items():
        lines.append(f"sources.{rail} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="the cluster's DEF with its supply straps")
    parser.add_argument("--rail", nargs="+", default=["VDD=12.5,12.5", "VSS=37.5,37.5"],
                        help="RAIL=X,Y of one bump of each rail at the hand-off phase, in um from the south-west corner")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--shift-y", type=float, default=0.0, help="the chip's bump phase in y against the hand-off phase, in um")
    parser.add_argument("--out", help="feed point file to write at --shift-y")
    parser.add_argument("--survey", action="store_true", help="go over one pitch of the phase and name the bounding phases")
    parser.add_argument("--strip", type=float, default=50.0, help="depth of the edge strips that the survey judges, in um")
    parser.add_argument("--grid", type=float, default=1.0, help="spacing of the points that the survey judges, in um")
    parser.add_argument("--band", type=float, default=0.05,
                        help="the survey names every set whose distance is within this share of the worst")
    parser.add_argument("--macro", nargs="*", default=[], metavar="NAME=WxH",
                        help="macros that draw their current along their mid-height row, judged as regions of the survey")
    args = parser.parse_args()

    die, wires = read_def(args.def_path)
    rails = parse_rails(args.rail)
    for rail in rails:
        vertical, horizontal = straps(wires.get(rail, {}), die)
        if not vertical or not horizontal:
            print(f"FEED POINTS FAIL: {rail} has {len(vertical)} M9 and {len(horizontal)} M8 straps in {args.def_path}")
            return 1

    if args.out:
        found = {rail: feed_points(die, wires[rail], origin, args.pitch, args.pad, args.shift_y) for rail, origin in rails.items()}
        for rail, points in found.items():
            if not points:
                print(f"FEED POINTS FAIL: {rail} has no feed point at a y phase of {args.shift_y:g} um")
                return 1
        phases = ", ".join(f"{rail} at {origin[0] % args.pitch:g} + {args.pitch:g}i um in x and "
                           f"{(origin[1] + args.shift_y) % args.pitch:g} + {args.pitch:g}j um in y"
                           for rail, origin in rails.items())
        write_toml(args.out, found, [
            f"generated by scripts/feed_points.py from the cluster's supply straps, bump phase moved {args.shift_y:g} um in y:",
            f"{phases}; {args.pad:g} um pads, partly landed pads included"])
        print(", ".join(f"{len(points)} {rail}" for rail, points in found.items()) + f" feed points in {args.out}")

    if args.survey:
        regions = {"south": (die[0], die[1], die[2], die[1] + args.strip),
                   "north": (die[0], die[3] - args.strip, die[2], die[3])}
        # a macro that draws its current along one row at its mid-height, such as the tiles
        for item in args.macro:
            name, _, size = item.partition("=")
            width, _, height = size.partition("x")
            rows = [(x, y + float(height) / 2, x + float(width), y + float(height) / 2)
                    for x, y in read_macros(args.def_path, name)]
            if not rows:
                print(f"FEED POINTS FAIL: no {name} in {args.def_path}")
                return 1
            regions[name] = rows
        bounding = {}
        for rail, origin in rails.items():
            # the feed points change only where a pad's edge passes an M8 strap's edge
            _, horizontal = straps(wires[rail], die)
            events = sorted({round((edge - origin[1] + side * args.pad / 2) % args.pitch, 4)
                             for box in horizontal for edge in (box[1], box[3]) for side in (1, -1)})
            groups = []
            for first, last in zip(events, events[1:] + [events[0] + args.pitch]):
                shift = (first + last) / 2
                points = tuple(feed_points(die, wires[rail], origin, args.pitch, args.pad, shift))
                if groups and groups[-1]["points"] == points:
                    groups[-1]["last"] = last
                else:
                    groups.append({"first": first, "last": last, "points": points})
            if len(groups) > 1 and groups[0]["points"] == groups[-1]["points"]:
                groups[0]["first"] = groups[-1]["first"] - args.pitch
                groups.pop()
            print(f"{rail}: {len(groups)} feed point sets over one pitch of the y phase")
            print(f"  {'phase moved, um':>20}  {'points':>6}  " + "  ".join(f"{edge + ', um':>12}" for edge in regions))
            for group in groups:
                group["holes"] = {edge: farthest(group["points"], region, args.grid) for edge, region in regions.items()}
                print(f"  {group['first']:8.3f} to {group['last']:7.3f}  {len(group['points']):6}  "
                      + "  ".join(f"{group['holes'][edge][0]:12.2f}" for edge in regions))
            # the distance only ranks the sets, so every set within the band of the worst is named
            for edge in regions:
                worst = max(group["holes"][edge][0] for group in groups)
                for group in sorted(groups, key=lambda group: -group["holes"][edge][0]):
                    if group["holes"][edge][0] < worst * (1 - args.band):
                        break
                    middle = round(((group["first"] + group["last"]) / 2) % args.pitch, 2)
                    bounding.setdefault(middle, []).append(f"{rail} {edge}")
                    print(f"  {'worst' if group['holes'][edge][0] == worst else 'near the worst'} at {edge}: "
                          f"{group['holes'][edge][0]:.2f} um from {group['holes'][edge][1]} to the nearest feed point, "
                          f"phase moved {group['first']:.3f} to {group['last']:.3f} um")
        print("bounding phases: " + "; ".join(f"{shift:g} um ({', '.join(names)})" for shift, names in sorted(bounding.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
