#!/usr/bin/env python3
"""Hold the tile's port budget and clock exception tables to the tile's sign-off limits and to the constraints
that carry them."""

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

# Clocks are returned as clock:name, so that an exception can tell a clock from a port of the same name.
set ::clocks {}
proc get_clocks {args} {
  set found {}
  foreach pattern [lindex $args end] {
    set hits 0
    foreach clock $::clocks {
      if {[string match $pattern $clock]} { lappend found clock:$clock; incr hits }
    }
    if {!$hits} { lappend ::records [list unclocked $pattern] }
  }
  lsort -unique $found
}
proc all_clocks {} { return {} }
proc clock_name {object} { regsub {^clock:} $object "" }
proc clock_side {found key} {
  if {![dict exists $found $key]} { return {} }
  set names {}
  foreach object [dict get $found $key] {
    if {![string match clock:* $object]} { return {} }
    lappend names [clock_name $object]
  }
  return $names
}
proc clock_exception {command found checks form value} {
  set from [clock_side $found -from]
  set to [clock_side $found -to]
  set clocked [string match *clock:* [dict values $found]]
  if {[llength $from] && [llength $to] && ![dict exists $found -through]} {
    foreach launch $from {
      foreach capture $to {
        foreach check $checks { lappend ::records [list exception $check $launch $capture $form $value] }
      }
    }
  } elseif {$clocked && !([dict exists $found -from] && [dict exists $found -to] && ![dict exists $found -through])} {
    lappend ::records [list unread $command]
  }
}
proc unstated {command found} {
  foreach key {-from -to} {
    if {[dict exists $found $key]} {
      foreach port [dict get $found $key] {
        if {[dict exists $::ports $port]} { lappend ::records [list unstated $command $port] }
      }
    }
  }
}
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
      lappend ::records [list $kind $port [clock_name [dict get $found -clock]] $reference $side $value]
    }
  }
}
proc set_input_delay {args} { external input $args }
proc set_output_delay {args} { external output $args }
proc set_max_delay {args} {
  lassign [options $args {-ignore_clock_latency}] found rest
  clock_exception set_max_delay $found setup max [lindex $rest 0]
  foreach key {-from -to} {
    if {[dict exists $found $key]} {
      foreach port [dict get $found $key] {
        if {[dict exists $::ports $port]} { lappend ::records [list bound $port [lindex $rest 0]] }
      }
    }
  }
}
proc set_min_delay {args} {
  lassign [options $args {-ignore_clock_latency}] found rest
  clock_exception set_min_delay $found hold min [lindex $rest 0]
  unstated set_min_delay $found
}
proc set_multicycle_path {args} {
  lassign [options $args {-setup -hold -start -end}] found rest
  set checks {}
  foreach check {setup hold} { if {[dict exists $found -$check]} { lappend checks $check } }
  if {![llength $checks]} { set checks setup }
  clock_exception set_multicycle_path $found $checks multicycle [lindex $rest 0]
  unstated set_multicycle_path $found
}
proc set_false_path {args} {
  lassign [options $args {-hold -setup}] found rest
  set checks {}
  foreach check {setup hold} { if {[dict exists $found -$check]} { lappend checks $check } }
  if {![llength $checks]} { set checks {setup hold} }
  clock_exception set_false_path $found $checks false -
  if {"setup" in $checks} { unstated set_false_path $found }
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
  name_clock $found [lindex $rest 0]
}
proc create_generated_clock {args} {
  lassign [options $args {-invert}] found rest
  foreach port [lindex $rest 0] { lappend ::records [list generated $port [dict get $found -source]] }
  name_clock $found [lindex $rest 0]
}
proc name_clock {found ports} {
  set name [expr {[dict exists $found -name] ? [dict get $found -name] : [lindex $ports 0]}]
  if {$name ni $::clocks} { lappend ::clocks $name }
  lappend ::records [list named $name]
}
proc set_clock_groups {args} {
  set groups {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    if {[lindex $args $index] eq "-group"} {
      lappend groups [lmap object [lindex $args [incr index]] { clock_name $object }]
    }
  }
  if {[llength $groups] < 2} { lappend ::records [list unread set_clock_groups] }
  foreach group $groups {
    foreach other $groups {
      if {$other eq $group} continue
      foreach launch $group {
        foreach capture $other {
          foreach check {setup hold} { lappend ::records [list exception $check $launch $capture false -] }
        }
      }
    }
  }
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


def read_tables(path):
    """Every simple table of the document, as a list of rows, and the document's text."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    rules = [number for number, line in enumerate(lines) if re.match(r"^=+( +=+)+\s*$", line)]
    if len(rules) % 3:
        raise ValueError(f"{path}: a table with other than one header row")
    tables = []
    for top, middle, bottom in zip(rules[0::3], rules[1::3], rules[2::3]):
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[top])]

        def cells(line):
            return [line[left:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                    for index, (left, right) in enumerate(spans)]

        header = [cell.lower() for cell in cells(lines[top + 1])]
        rows = []
        for number in range(middle + 1, bottom):
            if lines[number].strip():
                rows.append(dict(zip(header, cells(lines[number]))) | {"line": number + 1})
        tables.append((header, rows))
    return tables, "\n".join(lines)


def read_table(path):
    """The port rows and the clock exception rows of the budget document, and its text."""
    tables, text = read_tables(path)
    ports = [rows for header, rows in tables if "ports" in header]
    exceptions = [rows for header, rows in tables if "from" in header and "to" in header]
    if len(ports) != 1 or len(exceptions) > 1:
        raise ValueError(f"{path}: needs one budget table and at most one clock exception table")
    columns = {"from", "to", "mode", "setup", "hold", "sdc"}
    if any(columns - set(header) for header, rows in tables if "from" in header and "to" in header):
        raise ValueError(f"{path}: the clock exception table needs the columns {', '.join(sorted(columns))}")
    return ports[0], (exceptions[0] if exceptions else []), text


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
        elif kind == "unclocked":
            faults.append(f"the pattern {record[1]} matches no clock")
        elif kind == "unstated":
            faults.append(f"{record[2]}: a {record[1]} on a port is not a setting that the table can state")
        elif kind == "unread":
            faults.append(f"a {record[1]} on clocks is not from clocks to clocks, which the table cannot state")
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


def exceptions(records):
    """{(check, from, to): (form, value)} of the clock-to-clock exceptions, the clock names, and faults."""
    found = {}
    faults = []
    for record in records:
        if record[0] != "exception":
            continue
        _, check, launch, capture, form, value = record
        if form == "multicycle":
            setting = (form, float(value))
        elif form in ("max", "min"):
            setting = (form, float(value) / 1000)
        else:
            setting = (form, None)
        key = (check, launch, capture)
        if key in found and not close(found[key], setting):
            faults.append(f"{check} from {launch} to {capture} is set as both {show_check(found[key])} "
                          f"and {show_check(setting)}")
        found[key] = setting
    clocks = sorted({record[1] for record in records if record[0] == "named"})
    return found, clocks, faults


def check_setting(text, line):
    """(form, value) of a setup or hold cell of the exception table, or None where the check stays."""
    if text == "checked":
        return None
    if text == "not checked":
        return ("false", None)
    match = re.match(r"multicycle (\d+)$", text)
    if match:
        return ("multicycle", float(match.group(1)))
    match = re.match(r"(max|min) ([\d.]+) ns$", text)
    if match:
        return (match.group(1), float(match.group(2)))
    raise ValueError(f"line {line}: cannot read '{text}'")


def show_check(setting):
    if setting is None:
        return "checked"
    form, value = setting
    if form == "false":
        return "not checked"
    if form == "multicycle":
        return f"multicycle {value:g}"
    return f"{form} {value:g} ns"


def row_clocks(row, clocks):
    """[(from, to)] of the clock pairs that an exception row names."""
    launches = [clock for clock in clocks
                if any(fnmatch.fnmatchcase(clock, pattern) for pattern in re.findall(r"``([^`]+)``", row["from"]))]
    others = row["to"].startswith("another ")
    captures = [clock for clock in clocks
                if any(fnmatch.fnmatchcase(clock, pattern) for pattern in re.findall(r"``([^`]+)``", row["to"]))]
    return [(launch, capture) for launch in launches for capture in captures if not (others and launch == capture)]


def row_name(row):
    return f"from {row['from'].replace('``', '')} to {row['to'].replace('``', '')}"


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


FIELDS = {
    "bound": ("max", "hold"),
    "input": ("clock", "reference", "min", "max"),
    "output": ("clock", "reference", "min", "max"),
    "clock": ("period",),
    "generated": ("source",),
    "case": ("value",),
}


def show(value):
    if isinstance(value, tuple) and len(value) == 2:
        return f"{value[0]} ns" + (" with hold cut" if value[1] else " with hold checked")
    if isinstance(value, tuple):
        clock, reference, low, high = value
        return f"{low if low is not None else 'none'} to {high} ns against {clock} ({reference})"
    return str(value)


def show_field(field, value):
    if field == "hold":
        return "cut" if value else "checked"
    if value is None:
        return "none"
    if isinstance(value, float):
        return f"{value:g} ns"
    return str(value)


def pairs_text(pairs):
    launch, capture = pairs[0]
    if len(pairs) == 1:
        return f"1 clock pair ({launch} to {capture})"
    return f"{len(pairs)} clock pairs (first {launch} to {capture})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="document with the budget table")
    parser.add_argument("--config", required=True, help="the tile's sign-off configuration")
    parser.add_argument("--interface", required=True, help="interface document with the tile port table")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the constraint files that the table names")
    args = parser.parse_args()

    faults = []
    ports = tile_ports(args.interface)
    rows, exception_rows, text = read_table(args.table)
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
    clock_found = {}
    clocks = {}
    for sdc, mode in modes.items():
        path = os.path.join(args.sdc_dir, sdc)
        try:
            records = run_sdc(path, ports)
        except RuntimeError as error:
            faults.append(str(error))
            continue
        values, sdc_faults = measured(records)
        settings, clocks[sdc], clock_faults = exceptions(records)
        faults += [f"{sdc}: {fault}" for fault in sdc_faults + clock_faults]
        for (kind, port), value in values.items():
            found[(sdc, kind, port)] = value
        for (check, launch, capture), setting in settings.items():
            clock_found[(sdc, check, launch, capture)] = setting
        electrical[sdc] = [record for record in records if record[0] in ("driver", "load")]

    # port settings
    for key in sorted(set(expected) | set(found)):
        sdc, kind, port = key
        want = expected.get(key, (None, None))[0]
        have = found.get(key)
        if key not in found:
            faults.append(f"{sdc}: {port} has no {kind} setting, the table gives {show(want)} (line {expected[key][1]})")
        elif key not in expected:
            faults.append(f"{sdc}: {port} has the {kind} setting {show(have)}, which the table does not list")
        else:
            wants = want if isinstance(want, tuple) else (want,)
            haves = have if isinstance(have, tuple) else (have,)
            for field, one, other in zip(FIELDS[kind], haves, wants):
                if not close(one, other):
                    faults.append(f"{sdc}: {port} {kind} {field} is {show_field(field, one)}, "
                                  f"the table gives {show_field(field, other)} (line {expected[key][1]})")

    # clock exceptions
    clock_expected = {}
    compared = []
    for row in exception_rows:
        sdc = row["sdc"]
        if modes.get(sdc) != row["mode"]:
            faults.append(f"line {row['line']}: {sdc} is not the {row['mode']} constraint file of {args.config}")
            continue
        pairs = row_clocks(row, clocks.get(sdc, []))
        if not pairs:
            faults.append(f"line {row['line']}: {row_name(row)} names no pair of clocks of {sdc}")
        for check in ("setup", "hold"):
            setting = check_setting(row[check], row["line"])
            for launch, capture in pairs:
                key = (sdc, check, launch, capture)
                if key in clock_expected:
                    faults.append(f"line {row['line']}: {check} from {launch} to {capture} is already given "
                                  f"on line {clock_expected[key][1]['line']}")
                clock_expected[key] = (setting, row)
        compared.append((row, len(pairs)))

    differences = {}
    unlisted = {}
    for key in sorted(set(clock_expected) | set(clock_found)):
        sdc, check, launch, capture = key
        have = clock_found.get(key)
        if key in clock_expected:
            want, row = clock_expected[key]
            if not close(want, have):
                differences.setdefault((sdc, row["line"], check, have, want), []).append((launch, capture))
        else:
            unlisted.setdefault((sdc, check, have), []).append((launch, capture))
    for (sdc, line, check, have, want), pairs in differences.items():
        row = next(row for row in exception_rows if row["line"] == line)
        total = sum(1 for key in clock_expected if key[:2] == (sdc, check) and clock_expected[key][1] is row)
        share = pairs_text(pairs) if len(pairs) < total else f"{total} clock pairs"
        faults.append(f"{sdc}: {check} {row_name(row)} is {show_check(have)} on {share}, "
                      f"the table gives {show_check(want)} (line {line})")
    for (sdc, check, have), pairs in unlisted.items():
        faults.append(f"{sdc}: {check} {show_check(have)} on {pairs_text(pairs)}, which the table does not list")

    # sign-off limits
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

    # summary
    for sdc, mode in modes.items():
        settings = sum(1 for key in expected if key[0] == sdc)
        port_rows = sum(1 for row in rows if row["sdc"] == sdc)
        print(f"{mode}: {port_rows} port rows, {settings} port settings against {sdc}")
    for row, count in compared:
        print(f"{row['mode']}: {row_name(row)}, setup {row['setup']}, hold {row['hold']}, "
              f"{count} clock pairs against {row['sdc']}")
    for index, fault in enumerate(faults, 1):
        print(f"fail {index}/{len(faults)} {fault}")
    checked = len(expected)
    pairs = sum(count for row, count in compared)
    if faults:
        print(f"TILE BUDGETS FAIL: {len(faults)} difference{'s' if len(faults) > 1 else ''} over {checked} port "
              f"settings of {len(rows)} port rows and {pairs} clock pairs of {len(exception_rows)} exception "
              f"row{'s' if len(exception_rows) != 1 else ''}")
        return 1
    print(f"TILE BUDGETS PASS: {len(rows)} port rows with {checked} port settings and {len(exception_rows)} exception "
          f"row{'s' if len(exception_rows) != 1 else ''} with {pairs} clock pairs, in {len(modes)} modes, "
          f"match {args.config} and the constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
