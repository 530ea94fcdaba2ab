#!/usr/bin/env python3
"""Hold the tile's port budget table to the tile's sign-off limits and to the constraints that carry them."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

SIDES = ("north", "south", "spine", "outer")
NETWORKS = ("1", "2")

# The constraints run in a plain Tcl interpreter against the tile's port list. Each timing command is
# recorded, and every other command does nothing.
RECORDER = r"""
set ::records {}
proc unknown {args} { return "" }
proc base {pattern} { regsub {\[[^\]]*\]$} $pattern "" }
proc get_ports {args} {
  set found {}
  foreach pattern [lindex $args end] {
    set hits 0
    foreach {port direction} $::ports {
      if {[string match [base $pattern] $port]} { lappend found $port; incr hits }
    }
    if {!$hits} { lappend ::records [list unmatched $pattern] }
  }
  lsort -unique $found
}
proc all_inputs {args} { set found {}; foreach {port direction} $::ports { if {$direction eq "in"} { lappend found $port } }; set found }
proc all_outputs {args} { set found {}; foreach {port direction} $::ports { if {$direction eq "out"} { lappend found $port } }; set found }
proc get_clocks {args} { lindex $args end }
proc all_clocks {} { return {} }
proc at_mean_arrival {clock} { list -clock $clock -mean }
proc options {arguments flags} {
  set found [dict create]
  set rest {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      dict set found $word 1
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set found $word [lindex $arguments [incr index]]
    } else {
      lappend rest $word
    }
  }
  list $found $rest
}
proc external {kind arguments} {
  lassign [options $arguments {-max -min -mean -add_delay -rise -fall}] found rest
  lassign $rest value targets
  set reference [expr {[dict exists $found -mean] ? "mean" : "pin"}]
  set sides {}
  if {[dict exists $found -max]} { lappend sides max }
  if {[dict exists $found -min]} { lappend sides min }
  if {![llength $sides]} { set sides {max min} }
  foreach port $targets {
    foreach side $sides {
      lappend ::records [list $kind $port [dict get $found -clock] $reference $side $value]
    }
  }
}
proc set_input_delay {args} { external input $args }
proc set_output_delay {args} { external output $args }
proc set_max_delay {args} {
  lassign [options $args {-ignore_clock_latency}] found rest
  foreach key {-from -to} {
    if {[dict exists $found $key]} {
      foreach port [dict get $found $key] {
        if {[dict exists $::ports $port]} { lappend ::records [list bound $port [lindex $rest 0]] }
      }
    }
  }
}
proc set_false_path {args} {
  lassign [options $args {-hold -setup}] found rest
  if {![dict exists $found -hold]} return
  foreach key {-from -to} {
    if {[dict exists $found $key]} {
      foreach port [dict get $found $key] {
        if {[dict exists $::ports $port]} { lappend ::records [list unheld $port] }
      }
    }
  }
}
proc create_clock {args} {
  lassign [options $args {}] found rest
  foreach port [lindex $rest 0] { lappend ::records [list clock $port [dict get $found -period]] }
}
proc create_generated_clock {args} {
  lassign [options $args {}] found rest
  foreach port [lindex $rest 0] { lappend ::records [list generated $port [dict get $found -source]] }
}
proc set_case_analysis {value ports} { foreach port $ports { lappend ::records [list case $port $value] } }
proc set_load {value ports} { lappend ::records [list load $value [llength $ports]] }
proc set_driving_cell {args} {
  lassign [options $args {}] found rest
  lappend ::records [list driver [dict get $found -lib_cell] [llength [lindex $rest 0]]]
}
rename source tcl_source
proc source {path} { if {[file tail $path] ne "sdc.tcl"} { uplevel 1 [list tcl_source $path] } }
"""


def tile_ports(interface):
    """(name, direction) of every tile port, from the interface's tile port table."""
    with open(interface) as handle:
        text = handle.read()
    start = text.index("\nTile ports\n")
    end = text.index("\nTile core\n")
    ports = []
    for match in re.finditer(r"^``([^`]+)``\s+(in|out)\s", text[start:end], re.M):
        name = re.sub(r"\[\d+:\d+\]$", "", match.group(1))
        if "<side>" in name:
            ports += [(name.replace("<side>", side).replace("<k>", network), match.group(2))
                      for side in SIDES for network in NETWORKS]
        else:
            ports.append((name, match.group(2)))
    return ports


def run_sdc(path, ports):
    script = RECORDER + "set ::ports {" + " ".join(f"{name} {direction}" for name, direction in ports) + "}\n"
    script += f"tcl_source {{{path}}}\n"
    script += "foreach record $::records { puts $record }\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        name = handle.name
    try:
        result = subprocess.run(["tclsh", name], capture_output=True, text=True)
    finally:
        os.unlink(name)
    if result.returncode:
        raise RuntimeError(f"{path} did not run: {result.stderr.strip()}")
    return [line.split() for line in result.stdout.splitlines() if line.strip()]


def read_table(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    rules = [number for number, line in enumerate(lines) if re.match(r"^=+( +=+)+\s*$", line)]
    if len(rules) < 3:
        raise ValueError(f"{path}: no budget table")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[left:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                for index, (left, right) in enumerate(spans)]

    header = [cell.lower() for cell in cells(lines[rules[0] + 1])]
    rows = []
    for number in range(rules[1] + 1, rules[2]):
        if lines[number].strip():
            rows.append(dict(zip(header, cells(lines[number]))) | {"line": number + 1})
    return rows, "\n".join(lines)


def figure(text):
    return None if text == "none" else float(text)


def row_ports(row, ports):
    """{port: star} of the ports that a row names, where star is what its pattern's * stood for."""
    text = row["ports"]
    include, _, exclude = text.partition(" but ")
    patterns = ["*"] if include.strip() == "all" else re.findall(r"``([^`]+)``", include)
    excluded = re.findall(r"``([^`]+)``", exclude)
    direction = row["dir"]
    found = {}
    for port, port_direction in ports:
        if port_direction != direction or any(fnmatch.fnmatchcase(port, pattern) for pattern in excluded):
            continue
        for pattern in patterns:
            if fnmatch.fnmatchcase(port, pattern):
                star = port[:len(port) - len(pattern) + 1] if pattern.startswith("*") and pattern != "*" else ""
                found[port] = star
                break
    return found


def expectation(row, star):
    """What the constraints must set on one port of a row, as a key and a value."""
    against = row["against"]
    low, high = figure(row["min (ns)"]), figure(row["max (ns)"])
    if against == "bound":
        return "bound", (high, low is None)
    match = re.match(r"clock, ([\d.]+) ns$", against)
    if match:
        return "clock", float(match.group(1))
    match = re.match(r"generated from ``(\w+)``$", against)
    if match:
        return "generated", match.group(1)
    match = re.match(r"held at (\d)$", against)
    if match:
        return "case", match.group(1)
    match = re.match(r"``([^`]+)``(?:, mean arrival| at the pin)$", against)
    if match:
        clock = match.group(1).replace("*", star)
        return "input" if row["dir"] == "in" else "output", (clock, "mean" if "mean" in against else "pin", low, high)
    raise ValueError(f"line {row['line']}: cannot read '{against}'")


def measured(records):
    """{(kind, port): value} in the table's terms, from one constraint file's records, and its faults."""
    found = {}
    faults = []
    delays = {}
    for record in records:
        kind = record[0]
        if kind == "unmatched":
            faults.append(f"the pattern {record[1]} matches no tile port")
        elif kind in ("input", "output"):
            _, port, clock, reference, side, value = record
            entry = delays.setdefault((kind, port), {"clock": clock, "reference": reference, "min": None, "max": None})
            if (entry["clock"], entry["reference"]) != (clock, reference):
                faults.append(f"{port}: {kind} delays against both {entry['clock']} and {clock}")
            entry[side] = float(value) / 1000
        elif kind == "bound":
            found[("bound", record[1])] = (float(record[2]) / 1000, False)
        elif kind == "clock":
            found[("clock", record[1])] = float(record[2]) / 1000
        elif kind == "generated":
            found[("generated", record[1])] = record[2]
        elif kind == "case":
            found[("case", record[1])] = record[2]
    for record in records:
        if record[0] == "unheld" and ("bound", record[1]) in found:
            found[("bound", record[1])] = (found[("bound", record[1])][0], True)
        elif record[0] == "unheld":
            faults.append(f"{record[1]}: hold is cut without a bound")
    for (kind, port), entry in delays.items():
        found[(kind, port)] = (entry["clock"], entry["reference"], entry["min"], entry["max"])
    return found, faults


def config_modes(config):
    """The configuration's port entries, its own and its includes', and {constraint file: mode}."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    entries = list(data.get("timing", {}).get("port", []))
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        with open(include, "rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("port", [])
    return entries, {os.path.basename(path): mode["name"] for mode in data.get("mode", []) for path in mode["sdc"]}


def limit(port, direction, mode, entries):
    """(entry, min, max, reference) of the most specific [[timing.port]] budget, or None."""
    key = "input_ns" if direction == "in" else "output_ns"
    found = []
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            found.append((names == ["*"], entry))
    if not found:
        return None
    entry = sorted(found, key=lambda item: item[0])[0][1]
    return entry, entry[key][0], entry[key][1], entry.get("against", "mean")


def close(one, other):
    if one is None or other is None:
        return one is other
    if isinstance(one, tuple):
        return len(one) == len(other) and all(close(a, b) for a, b in zip(one, other))
    if isinstance(one, float) or isinstance(other, float):
        return abs(float(one) - float(other)) < 1e-9
    return one == other


def show(value):
    if isinstance(value, tuple) and len(value) == 2:
        return f"{value[0]} ns" + (" with hold cut" if value[1] else " with hold checked")
    if isinstance(value, tuple):
        clock, reference, low, high = value
        return f"{low if low is not None else 'none'} to {high} ns against {clock} ({reference})"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="document with the budget table")
    parser.add_argument("--config", required=True, help="the tile's sign-off configuration")
    parser.add_argument("--interface", required=True, help="interface document with the tile port table")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the constraint files that the table names")
    args = parser.parse_args()

    faults = []
    ports = tile_ports(args.interface)
    rows, text = read_table(args.table)
    entries, modes = config_modes(args.config)

    expected = {}
    for row in rows:
        sdc = row["sdc"]
        if modes.get(sdc) != row["mode"]:
            faults.append(f"line {row['line']}: {sdc} is not the {row['mode']} constraint file of {args.config}")
            continue
        named = row_ports(row, ports)
        if not named:
            faults.append(f"line {row['line']}: '{row['ports']}' names no {row['dir']}put of the tile")
        for port, star in named.items():
            kind, value = expectation(row, star)
            key = (sdc, kind, port)
            if key in expected:
                faults.append(f"line {row['line']}: {port} is already given on line {expected[key][1]}")
            expected[key] = (value, row["line"])

    found = {}
    electrical = {}
    for sdc, mode in modes.items():
        path = os.path.join(args.sdc_dir, sdc)
        try:
            records = run_sdc(path, ports)
        except RuntimeError as error:
            faults.append(str(error))
            continue
        values, sdc_faults = measured(records)
        faults += [f"{sdc}: {fault}" for fault in sdc_faults]
        for (kind, port), value in values.items():
            found[(sdc, kind, port)] = value
        electrical[sdc] = [record for record in records if record[0] in ("driver", "load")]

    for key in sorted(set(expected) | set(found)):
        sdc, kind, port = key
        want = expected.get(key, (None, None))[0]
        have = found.get(key)
        if key not in found:
            faults.append(f"{sdc}: {port} has no {kind} setting, the table gives {show(want)} (line {expected[key][1]})")
        elif key not in expected:
            faults.append(f"{sdc}: {port} has the {kind} setting {show(have)}, which the table does not list")
        elif not close(want, have):
            faults.append(f"{sdc}: {port} {kind} is {show(have)}, the table gives {show(want)} (line {expected[key][1]})")

    used = set()
    for (sdc, kind, port), value in found.items():
        if kind not in ("input", "output"):
            continue
        bound = limit(port, "in" if kind == "input" else "out", modes[sdc], entries)
        if bound is None:
            faults.append(f"{args.config}: no [[timing.port]] budget for {port} in {modes[sdc]}")
            continue
        entry, low, high, reference = bound
        used.add(id(entry))
        if not close((reference, low, high), (value[1], value[2], value[3])):
            faults.append(f"{args.config}: {port} in {modes[sdc]} is {low} to {high} ns ({reference}), "
                          f"{sdc} sets {show(value)}")
    for entry in entries:
        if ("input_ns" in entry or "output_ns" in entry) and id(entry) not in used:
            faults.append(f"{args.config}: the budget for {entry['name']} binds no delay of the constraints")

    drivers = {entry["driver"] for entry in entries if "driver" in entry}
    loads = {float(entry["load_ff"]) for entry in entries if "load_ff" in entry}
    for sdc, records in electrical.items():
        set_drivers = {record[1] for record in records if record[0] == "driver"}
        set_loads = {float(record[1]) for record in records if record[0] == "load"}
        if set_drivers != drivers or set_loads != loads:
            faults.append(f"{sdc}: drivers {sorted(set_drivers)} and loads {sorted(set_loads)} fF, "
                          f"{args.config} gives {sorted(drivers)} and {sorted(loads)} fF")
    for driver in drivers:
        for load in loads:
            if f"``{driver}``" not in text or not re.search(rf"\b{load:g} fF", text):
                faults.append(f"{args.table}: does not state the {driver} driver and the {load:g} fF load")

    for fault in faults:
        print(f"fail {fault}")
    checked = len(expected)
    if faults:
        print(f"TILE BUDGETS FAIL: {len(faults)} differences over {checked} port settings of {len(rows)} rows")
        return 1
    print(f"TILE BUDGETS PASS: {len(rows)} rows, {checked} port settings in {len(modes)} modes match "
          f"{args.config} and the constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
