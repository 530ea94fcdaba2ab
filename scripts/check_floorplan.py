#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the plan's floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import UNSCANNED  # noqa: E402

# targets of the plan, by level
TARGETS = {
    "tile": {
        "start_utilization": (0.50, 0.56),
        "placed_utilization_max": 0.70,
        "aspect": None,
        "macro_orientations": {"N", "FN"},
        "macros": {"fakeram_256x64": 1, "fakeram7_256x32": 2, "fakeregfile_32x46": 2},
        "signal_layers": ("M1", "M5"),
        "supply_top": "M5",
        "pin_layers": {"M4", "M5"},
        "chains": 2,
        "chain_max": 1500,
        "unscanned": 12,
        "bank_channel": True,
    },
    "cluster": {
        "start_utilization": None,
        "placed_utilization_max": 0.70,
        "aspect": (1.8, 2.2),
        "macro_orientations": {"N", "FN"},
        "macros": {"dspc_tile": 8, "fakeregfile_64x64": 2},
        "signal_layers": ("M1", "M7"),
        "supply_top": "M9",
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "chains": 24,
        "chain_max": 1500,
        "unscanned": 40,
        "bank_channel": False,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and len(fields) >= 2 and fields[0] == "END" and fields[1] == name:
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            x, y = int(place.group(2)) / units, int(place.group(3)) / units
            components.append((name, master, place.group(1), x, y, place.group(4)))
        else:
            components.append((name, master, "UNPLACED", None, None, None))

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins.append((match.group(1).replace("\\", ""),
                     layer.group(1) if layer else None,
                     int(place.group(2)) / units if place else None,
                     int(place.group(3)) / units if place else None))

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for rect in re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           section.group(1) if section else "", re.S):
        blockages.append([int(v) / units for v in rect])

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count * step / units))

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", re.search(
        r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0))) if "SPECIALNETS" in text else set()
    signal_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section.group(1)))
    return die, components, pins, blockages, rows, special_layers, signal_layers


def side_of(pin_x, pin_y, die):
    tolerance = 0.5
    if abs(pin_y - die[3]) < tolerance:
        return "north"
    if abs(pin_y - die[1]) < tolerance:
        return "south"
    if abs(pin_x - die[0]) < tolerance:
        return "west"
    if abs(pin_x - die[2]) < tolerance:
        return "east"
    return "inside"


def expected_side(level, name):
    if level == "tile":
        for prefix, side in (("north_", "north"), ("south_", "south"), ("outer_", "west"), ("spine_", "east")):
            if name.startswith(prefix):
                return side
        return "east"
    for prefix, side in (("west", "west"), ("east", "east"), ("north0_", "north"), ("north1_", "north"),
                         ("south0_", "south"), ("south1_", "south"), ("pass_south_in", "north"),
                         ("pass_north_out", "north"), ("pass_north_in", "south"), ("pass_south_out", "south")):
        if name.startswith(prefix):
            return side
    return "south"


def utilization(components, sizes, die, rows, blockages, cells_only):
    core_area = sum(width * 0.27 for (_, _, width) in rows)
    cell_area = 0.0
    for name, master, status, x, y, orientation in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if height > 0.27 * 1.5:
            continue
        if cells_only and re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        cell_area += width * height
    return cell_area / core_area if core_area else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=TARGETS)
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", help="layout at the floorplan, for the start utilization")
    parser.add_argument("--netlist", action="append", default=[],
                        help="stitched netlist, for the scan chains, then those of the blocks it holds")
    parser.add_argument("--top", default=None, help="top module of the netlist")
    parser.add_argument("--flow", required=True, help="folder of the level's layout scripts")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    targets = TARGETS[arguments.level]
    arguments.top = arguments.top or {"tile": "dspc_tile", "cluster": "dspc_cluster"}[arguments.level]
    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    lefs = arguments.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef/*.lef")))
    sizes = read_lef_sizes(lefs)
    die, components, pins, blockages, rows, special_layers, signal_layers = read_def(arguments.def_path)
    check(len(components) > 0 and len(pins) > 0, f"layout read: {len(components)} instances, {len(pins)} pins")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if targets["aspect"]:
        low, high = targets["aspect"]
        check(low <= height / width <= high, f"outline {width:.1f} x {height:.1f} um, height/width {height / width:.2f} in [{low}, {high}]")

    # utilization
    if targets["start_utilization"]:
        low, high = targets["start_utilization"]
        if arguments.floorplan_def:
            start = read_def(arguments.floorplan_def)
            value = utilization(start[1], sizes, start[0], start[4], start[3], True)
            check(low <= value <= high, f"start utilization {value:.1%} in [{low:.0%}, {high:.0%}]")
        else:
            check(False, "start utilization: no floorplan layout given")
    value = utilization(components, sizes, die, rows, blockages, True)
    check(0 < value <= targets["placed_utilization_max"],
          f"placed utilization {value:.1%} at most {targets['placed_utilization_max']:.0%}")

    # placement status
    unplaced = [c[0] for c in components if c[2] == "UNPLACED"]
    check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # macros
    macros = [c for c in components if c[1] in targets["macros"]]
    for master, count in targets["macros"].items():
        found = [c for c in macros if c[1] == master]
        check(len(found) == count, f"{count} x {master} placed ({len(found)} found)")
    for name, master, status, x, y, orientation in macros:
        check(orientation in targets["macro_orientations"] and status == "FIXED",
              f"{name} is {status} in {orientation}")

    # keep-out between the data banks
    if targets["bank_channel"]:
        banks = sorted((c for c in macros if c[1] == "fakeram7_256x32"), key=lambda c: c[3])
        if len(banks) == 2:
            left = banks[0][3] + sizes[banks[0][1]][0]
            right = banks[1][3]
            covered = [b for b in blockages if b[0] <= left + 0.01 and b[2] >= right - 0.01 and
                       b[1] <= banks[0][4] + 0.01 and b[3] >= banks[0][4] + sizes[banks[0][1]][1] - 0.01]
            check(right > left and covered, f"placement keep-out over the bank channel {left:.2f} to {right:.2f} um")
            inside = [c[0] for c in components if c[3] is not None and c[1] not in targets["macros"]
                      and left < c[3] < right and banks[0][4] < c[4] < banks[0][4] + 42.0
                      and not c[1].startswith("TAPCELL")]
            check(not inside, f"no cell inside the bank channel ({len(inside)} found)")
        else:
            check(False, "bank channel: two data banks expected")

    # pins on their sides and layers
    wrong_side = []
    wrong_layer = []
    for name, layer, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        side = side_of(x, y, die) if x is not None else "unplaced"
        if side != expected_side(arguments.level, name):
            wrong_side.append(f"{name}:{side}")
        if layer not in targets["pin_layers"]:
            wrong_layer.append(f"{name}:{layer}")
    check(not wrong_side, f"every pin on its edge ({len(wrong_side)} wrong: {' '.join(wrong_side[:6])})")
    check(not wrong_layer, f"every pin on {'/'.join(sorted(targets['pin_layers']))} ({len(wrong_layer)} wrong: {' '.join(wrong_layer[:6])})")
    if arguments.level == "tile":
        position = {name: (x, y) for name, layer, x, y in pins}
        misaligned = []
        for name, (x, y) in position.items():
            for mine, theirs in (("north_", "south_"),):
                if name.startswith(mine):
                    partner = theirs + name[len(mine):]
                    partner = partner.replace("_rx_", "_XX_").replace("_tx_", "_rx_").replace("_XX_", "_tx_")
                    if partner in position and abs(position[partner][0] - x) > 0.001:
                        misaligned.append(name)
        check(not misaligned, f"north pins above their south partners ({len(misaligned)} misaligned)")

    # routing layers
    lowest, highest = targets["signal_layers"]
    settings = " ".join(open(path).read() for path in sorted(glob.glob(os.path.join(arguments.flow, "*.tcl"))))
    layer_settings = re.findall(r"set_routing_layers\s+(?:-\w+\s+\S+\s+)*?-signal\s+(\S+)", settings)
    check(bool(layer_settings) and all(s.split("-")[-1] == highest for s in layer_settings),
          f"flow routes signals up to {highest} ({' '.join(layer_settings) or 'no set_routing_layers'})")
    above = [layer for layer in signal_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(highest)]
    check(not above, f"no signal wire above {highest} ({' '.join(sorted(above))})")
    above = [layer for layer in special_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(targets["supply_top"])]
    check(bool(special_layers) and not above,
          f"supply on {'/'.join(sorted(special_layers))}, none above {targets['supply_top']}")

    # scan chains
    scan_flops = [c for c in components if c[1].startswith("SDFH")]
    plain_flops = [c for c in components if re.match(r"(DFF|ASYNC_DFF)", c[1])]
    named = [c for c in plain_flops if re.search(UNSCANNED, c[0].replace("\\", ""))]
    unnamed = [c[0].replace("\\", "") for c in plain_flops if c not in named]
    check(not unnamed, f"no flop without scan but the write pointers ({len(unnamed)} others"
          f"{': ' + ', '.join(unnamed[:3]) if unnamed else ''}{' ...' if len(unnamed) > 3 else ''})")
    check(len(named) == targets["unscanned"],
          f"{len(named)} write pointer flops without scan, {targets['unscanned']} expected")
    check(len(scan_flops) <= targets["chains"] * targets["chain_max"],
          f"{len(scan_flops)} scan flops fit {targets['chains']} chains of {targets['chain_max']}")
    if arguments.netlist:
        tracer = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_chains.py")
        result = subprocess.run([sys.executable, tracer, *arguments.netlist, "--top", arguments.top,
                                 "--chains", str(targets["chains"]),
                                 "--max-length", str(targets["chain_max"]), "--unscanned", UNSCANNED],
                                capture_output=True, text=True)
        print(result.stdout.rstrip())
        check(result.returncode == 0, f"scan chains traced in {' '.join(arguments.netlist)}")
    else:
        check(False, "scan chains: no stitched netlist given")

    print(f"{'FAIL' if failures else 'PASS'} floorplan and scan targets of the {arguments.level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
