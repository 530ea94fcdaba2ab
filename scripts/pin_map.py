#!/usr/bin/env python3
"""Map every signal pin of the routed cluster to its edge, layer, place, clock and port budget."""

import argparse
import csv
import fnmatch
import io
import os
import re
import sys
import tomllib

EDGES = ("west", "east", "north", "south")
MODES = ("func", "shift")
COLUMNS = ["pin", "direction", "edge", "layer", "x_um", "y_um",
           "func_timing", "func_clock", "func_reference", "func_min_ns", "func_max_ns",
           "shift_timing", "shift_clock", "shift_reference", "shift_min_ns", "shift_max_ns"]

# In shift every register runs on clk_cluster, so every port but the clocks, the test straps and the
# link inputs is timed against its mean arrival, as the shift constraints set it. The link inputs
# are bounded there as asynchronous, since the tiles' views cannot time their hold in shift.
SHIFT_CLOCKS = ("clk_cluster", "*_tx_clk")
SHIFT_STRAPS = ("test_mode", "scan_en")
SHIFT_ASYNCHRONOUS = ("*_rx_data", "*_rx_valid")

# DEF orientations as (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def read_def_pins(path):
    """Die box and signal pins with their shapes, in um, and the number of supply pins."""
    units = None
    die = None
    pins = []
    supplies = 0
    entry = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text = line.strip()
                if text.startswith("- "):
                    fields = text.split()
                    entry = {"name": fields[1], "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
                    pins.append(entry)
                if entry is None:
                    continue
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match:
                    entry["direction"] = match.group(1)
                match = re.search(r"\+ USE (\w+)", text)
                if match:
                    entry["use"] = match.group(1)
                match = re.search(r"\+ LAYER (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    entry["shapes"].append((match.group(1), *[float(value) / units for value in match.groups()[1:]]))
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    entry["place"] = (float(match.group(1)) / units, float(match.group(2)) / units, match.group(3))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    signals = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
        else:
            signals.append(pin)
    return die, signals, supplies


def placed_shapes(pin):
    x0, y0, orientation = pin["place"]
    a, b, c, d = ORIENTATIONS[orientation]
    shapes = []
    for layer, left, bottom, right, top in pin["shapes"]:
        xs = [a * x + b * y for x, y in ((left, bottom), (right, top))]
        ys = [c * x + d * y for x, y in ((left, bottom), (right, top))]
        shapes.append((layer, x0 + min(xs), y0 + min(ys), x0 + max(xs), y0 + max(ys)))
    return shapes


def edges_touched(box, die, tolerance=1e-6):
    left, bottom, right, top = box
    touched = []
    if abs(left - die[0]) < tolerance:
        touched.append("west")
    if abs(right - die[2]) < tolerance:
        touched.append("east")
    if abs(top - die[3]) < tolerance:
        touched.append("north")
    if abs(bottom - die[1]) < tolerance:
        touched.append("south")
    return touched


def read_config(path, variables=None):
    """[[timing.port]] entries of a sign-off configuration and every file it includes, its [vars] at their defaults."""
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    variables = dict(variables or {})
    variables.update(data.get("vars", {}))
    entries = list(data.get("timing", {}).get("port", []))
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        for name in sorted(variables, key=len, reverse=True):
            include = include.replace(f"${name}", str(variables[name]))
        entries += read_config(include, variables)
    return entries


def rst_tables(lines):
    """Simple tables as (first line number, header cells, rows of cells), cut at the rule's columns."""
    tables = []
    index = 0
    while index < len(lines):
        if re.match(r"^=+( +=+)+\s*$", lines[index]):
            rule = lines[index]
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
            start = index
            body = []
            index += 1
            rules = 1
            while index < len(lines) and rules < 3:
                if lines[index].rstrip() == rule.rstrip():
                    rules += 1
                elif lines[index].strip():
                    body.append(lines[index])
                index += 1
            cut = []
            for line in body:
                cells = []
                for number, (left, right) in enumerate(spans):
                    end = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                    cells.append(line[left:end].strip())
                cut.append(cells)
            if cut:
                tables.append((start, [cell.lower() for cell in cut[0]], cut[1:]))
            continue
        index += 1
    return tables


def read_interface(path):
    """Port rules of the cluster from the interface's port tables, and the link edge rules."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    top = next(number for number, line in enumerate(lines) if line.strip() == "Cluster ports")
    end = next(number for number, line in enumerate(lines) if number > top + 1 and re.match(r"^-+$", line)) - 1
    section = lines[top:end]

    titles = [number for number in range(1, len(section)) if re.match(r"^~+$", section[number])]
    subsections = []
    for position, number in enumerate(titles):
        last = titles[position + 1] - 1 if position + 1 < len(titles) else len(section)
        subsections.append((section[number - 1].strip(), section[number + 1:last]))

    rules = []
    link_edges = []
    for title, body in subsections:
        tables = rst_tables(body)
        table_lines = set()
        for start, header, rows in tables:
            table_lines.update(range(start, start + len(rows) + 4))
        prose = " ".join(line for number, line in enumerate(body) if number not in table_lines)
        section_clocks = sorted(set(re.findall(r"``(clk_\w+)``", prose)))
        for start, header, rows in tables:
            if "port" in header:
                column = {name: header.index(name) for name in header}
                for cells in rows:
                    match = re.match(r"``([^`\[]+)(?:\[(\d+):(\d+)\])?``", cells[0])
                    if not match:
                        continue
                    rule = {"pattern": match.group(1), "section": title,
                            "width": (int(match.group(3)), int(match.group(2))) if match.group(2) else None,
                            "direction": {"in": "INPUT", "out": "OUTPUT"}.get(cells[column["dir"]]) if "dir" in column else None,
                            "edge": cells[column["edge"]] if "edge" in column else None}
                    if "clock" in column:
                        rule["clock"] = cells[column["clock"]].strip("`")
                    elif len(section_clocks) == 1:
                        rule["clock"] = section_clocks[0]
                    else:
                        rule["clock"] = None
                    rules.append(rule)
            elif header[:2] == ["edge", "cluster link"]:
                for cells in rows:
                    link = cells[1].strip("`")
                    link_edges.append((re.sub(r"<\w+>", "*", link) + "_*", cells[0]))
    return rules, link_edges


def base_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_rule(name, rules):
    base, index = base_name(name)
    for rule in rules:
        if fnmatch.fnmatchcase(base, rule["pattern"]):
            return rule, base, index
    return None, base, index


def budget(base, direction, mode, entries):
    """(min, max, reference) of the most specific entry for this mode and direction, or None."""
    key = "input_ns" if direction == "INPUT" else "output_ns"
    found = []
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatchcase(base, name) for name in names):
            found.append((names == ["*"], entry))
    if not found:
        return None
    found.sort(key=lambda item: item[0])
    entry = found[0][1]
    low, high = entry[key]
    return low, high, entry.get("against", "mean")


def map_pins(die, pins, rules, link_edges, entries):
    rows = []
    faults = []
    for pin in pins:
        name = pin["name"]
        if pin["place"] is None or not pin["shapes"]:
            faults.append(f"{name}: no placed shape")
            continue
        shapes = placed_shapes(pin)
        box = (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
               max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))
        touched = edges_touched(box, die)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if len(touched) != 1:
            where = "no edge" if not touched else " and ".join(touched)
            faults.append(f"{name}: at ({x:.3f}, {y:.3f}) um touches {where} of the die {die[2]:.3f} x {die[3]:.3f} um")
            continue
        edge = touched[0]

        rule, base, index = port_rule(name, rules)
        if rule is None:
            faults.append(f"{name}: not in the interface's port tables")
            continue
        if rule["width"] is not None and (index is None or not rule["width"][0] <= index <= rule["width"][1]):
            faults.append(f"{name}: outside {rule['pattern']}[{rule['width'][1]}:{rule['width'][0]}]")
            continue
        if rule["direction"] and rule["direction"] != pin["direction"]:
            faults.append(f"{name}: direction {pin['direction']}, the interface gives {rule['direction']}")
            continue
        expected = rule["edge"]
        for pattern, link_edge in link_edges:
            if fnmatch.fnmatchcase(name, pattern):
                expected = link_edge
        if expected and expected != edge:
            faults.append(f"{name}: on the {edge} edge at ({x:.3f}, {y:.3f}) um, the interface puts it on the {expected} edge")
            continue

        clock = rule["clock"]
        if clock is None:
            faults.append(f"{name}: the interface's {rule['section']} section names no single clock")
            continue
        if "*" in clock:
            prefix = base[:len(base) - len(rule["pattern"]) + 1] if rule["pattern"].startswith("*") else ""
            clock = clock.replace("*", prefix)
        budgets = {mode: budget(base, pin["direction"], mode, entries) for mode in MODES}
        shift_budget = budgets["shift"]
        reference = ""
        if clock == "":
            timing, clock = "clock", base
            budgets = {mode: None for mode in MODES}
        elif clock == "async":
            timing, clock = "asynchronous", ""
        elif clock == "static":
            timing, clock = "static", ""
        else:
            timing = "delay"
            if budgets["func"] is None and budgets["shift"] is None:
                faults.append(f"{name}: timed on {clock} but no [[timing.port]] entry gives it a budget")
                continue
            reference = (budgets["func"] or budgets["shift"])[2]

        if any(fnmatch.fnmatchcase(base, pattern) for pattern in SHIFT_CLOCKS):
            shift = ("clock", base, "")
            budgets["shift"] = None
        elif base in SHIFT_STRAPS:
            shift = ("static", "", "")
            budgets["shift"] = None
        elif any(fnmatch.fnmatchcase(base, pattern) for pattern in SHIFT_ASYNCHRONOUS):
            shift = ("asynchronous", "", "")
            budgets["shift"] = None
        elif shift_budget is None:
            faults.append(f"{name}: no [[timing.port]] entry gives it a budget in shift")
            continue
        else:
            shift = ("delay", "clk_cluster", shift_budget[2])
            budgets["shift"] = shift_budget

        layers = "+".join(sorted({shape[0] for shape in shapes}))
        row = {"pin": name, "direction": pin["direction"].lower(), "edge": edge, "layer": layers,
               "x_um": f"{x:.3f}", "y_um": f"{y:.3f}",
               "func_timing": timing, "func_clock": clock, "func_reference": reference,
               "shift_timing": shift[0], "shift_clock": shift[1], "shift_reference": shift[2]}
        for mode in MODES:
            value = budgets[mode]
            row[f"{mode}_min_ns"] = f"{value[0]:.3f}" if value else ""
            row[f"{mode}_max_ns"] = f"{value[1]:.3f}" if value else ""
        rows.append(row)
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed cluster DEF")
    parser.add_argument("--config", required=True, help="sign-off configuration with the port budgets")
    parser.add_argument("--interface", required=True, help="interface document with the port tables")
    parser.add_argument("--out", required=True, help="CSV to write")
    args = parser.parse_args()

    for path in (args.def_path, args.config, args.interface):
        if not os.path.exists(path):
            print(f"PIN MAP FAIL: {path} is missing")
            return 1
    die, pins, supplies = read_def_pins(args.def_path)
    rules, link_edges = read_interface(args.interface)
    entries = read_config(args.config)
    if not pins or not rules or not entries:
        print(f"PIN MAP FAIL: {len(pins)} pins, {len(rules)} interface rules, {len(entries)} port entries")
        return 1
    rows, faults = map_pins(die, pins, rules, link_edges, entries)
    for fault in faults:
        print(f"fail {fault}")
    if faults:
        print(f"PIN MAP FAIL: {len(faults)} of {len(pins)} pins cannot be mapped, {args.out} left as it was")
        return 1

    along = {"west": "y_um", "east": "y_um", "north": "x_um", "south": "x_um"}
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), float(row[along[row["edge"]]]), row["pin"]))
    text = io.StringIO()
    text.write(f"# generated by scripts/pin_map.py from {args.def_path} "
               f"(die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, supply pins left out)\n")
    writer = csv.DictWriter(text, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    with open(args.out + ".new", "w") as handle:
        handle.write(text.getvalue())
    os.replace(args.out + ".new", args.out)

    counts = {}
    for row in rows:
        counts.setdefault(row["edge"], {}).setdefault(row["layer"], 0)
        counts[row["edge"]][row["layer"]] += 1
    for edge in EDGES:
        layers = counts.get(edge, {})
        detail = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        print(f"{edge:6} {sum(layers.values()):5} pins: {detail}")
    print(f"PIN MAP PASS: {len(rows)} signal pins and {supplies} supply pins, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
