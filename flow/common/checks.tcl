# stage gate
# Each check prints what it finds and stops the stage with an error, so that a make call fails.

proc check_unconstrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set stream [open $report]
  set names [lmap line [split [read $stream] "\n"] {
    if {![string match "  *" $line]} continue
    string trim $line
  }]
  close $stream

  # A forwarded clock's own port carries a clock, and a crossing is bounded by set_max_delay alone,
  # which the timer does not count as a constraint here.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set loose {}
  foreach name $names {
    if {$name in $clock_ports} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
      continue
    }
    lappend loose $name
  }
  foreach name $loose {
    puts "unconstrained endpoint: $name"
  }
  if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints"
  }
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set faults 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name: placement status [$macro getPlacementStatus]"
      incr faults
    }
    if {[$macro getOrient] ni $orientations} {
      puts "macro $name: orientation [$macro getOrient], allowed $orientations"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} {
        continue
      }
      set against [$other getBBox]
      if {[$box xMin] < [$against xMax] && [$against xMin] < [$box xMax] && [$box yMin] < [$against yMax] && [$against yMin] < [$box yMax]} {
        puts "macro $name: overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro faults"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$pin getSigType]} {
        puts "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a [string tolower [$pin getSigType]] net"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
}
