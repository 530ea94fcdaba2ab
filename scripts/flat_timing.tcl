set tiles {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}
set sides {north south spine outer}

proc fail_early {text} {
  puts "FLAT TIMING FAIL: $text"
  exit 1
}

# rows: check, item, value, limit, sense, where, session
proc row {check item value limit sense where} {
  global rows session
  lappend rows [list $check $item $value $limit $sense $where $session]
}

proc failed {value limit sense} {
  if {$sense eq "note"} {
    return 0
  }
  if {![string is double -strict $value]} {
    return 1
  }
  expr {$sense eq "max" ? $value > $limit : $value < $limit}
}

proc print_table {rows} {
  set format "%-8s %-34s %10s %9s  %-6s %-18s %s"
  puts [format $format check item value limit result session where]
  foreach entry $rows {
    lassign $entry check item value limit sense where session
    set shown [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
    set bound [dict get {max "<= " min ">= " note ""} $sense]$limit
    set result [expr {[failed $value $limit $sense] ? "FAIL" : "pass"}]
    puts [format $format $check $item $shown $bound $result $session $where]
  }
}

# the worst row of each check and item; a value that was not measured counts as the worst
proc worst_rows {rows} {
  set worst {}
  foreach entry $rows {
    lassign $entry check item value limit sense
    set key [list $check $item]
    if {[dict exists $worst $key]} {
      set kept [lindex [dict get $worst $key] 2]
      if {![string is double -strict $kept]} continue
      if {[string is double -strict $value] && ($sense eq "max" ? $value <= $kept : $value >= $kept)} continue
    }
    dict set worst $key $entry
  }
  dict values $worst
}

proc count_failures {rows} {
  set count 0
  foreach entry $rows {
    incr count [failed {*}[lrange $entry 2 4]]
  }
  return $count
}

# summary of every session
if {[info exists ::env(FLAT_SUMMARY)]} {
  set folder $::env(FLAT_SUMMARY)
  set rows {}
  set missing 0
  foreach session $::env(FLAT_SESSIONS) {
    set file $folder/$session/rows.tsv
    if {![file exists $file]} {
      puts "FLAT TIMING FAIL: session $session wrote no results ($file)"
      incr missing
      continue
    }
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
      lappend rows [split $line \t]
    }
    close $stream
  }
  set worst [worst_rows $rows]
  set stream [open $folder/summary.tsv w]
  foreach entry $worst {
    puts $stream [join $entry \t]
  }
  close $stream
  print_table $worst
  set failures [count_failures $rows]
  if {$failures || $missing} {
    puts "FLAT TIMING FAIL: $failures rows out of bounds or not measured, $missing sessions missing; every row is in $folder/*/rows.tsv"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set direction [expr {[info exists ::env(FLAT_DIRECTION)] ? $::env(FLAT_DIRECTION) : ""}]
set session [string trim "$mode $corner $direction"]
set out $::env(FLAT_OUT)
set rows {}
file mkdir $out

# inputs
foreach file [list $::env(TILE_NETLIST) $::env(CLUSTER_NETLIST) $::env(TILE_SPEF) $::env(CLUSTER_SPEF) $::env(FLAT_SDC) $::env(TILE_BUDGETS)] {
  if {![file exists $file]} {
    fail_early "$file is missing"
  }
}

# libraries
# sign-off reads the kit's sequential cells without the enable condition on the clock gates' clock arc, and so does this run, so that both time the same clock network
source flow/common/kit.tcl
define_corners $corner
file mkdir $::env(FLAT_LIBERTY)
foreach file [kit_libraries $corner] {
  if {[string match *_SEQ_* $file]} {
    set copy $::env(FLAT_LIBERTY)/[file tail $file]
    if {![file exists $copy]} {
      set stream [open $file]
      set text [read $stream]
      close $stream
      set stream [open $copy.[pid] w]
      puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $stream
      file rename -force $copy.[pid] $copy
    }
    set file $copy
  }
  read_liberty $file
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design dspc_cluster -hier
foreach tile $tiles {
  if {[get_cells -quiet $tile] eq ""} {
    fail_early "$tile is not in $::env(CLUSTER_NETLIST)"
  }
}

# parasitics
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
read_spef $::env(CLUSTER_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set stream [open $out/annotation.txt w]
puts $stream $annotation
close $stream

# a driver whose net has no load has no wire to extract
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [expr {[get_ports -quiet $name] ne "" ? [get_ports $name] : [get_pins -quiet $name]}]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {$pin eq "" || [llength $loads]} {
    lappend unannotated $name
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  set unannotated {annotation not reported}
}
row parasitics "unannotated loaded drivers" [llength $unannotated] 0 max [join [lrange $unannotated 0 3] " "]

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# tile memories
# the tile's memories have only a typical view, so they keep the tile's 10% derate, which the cluster's constraints leave out
set tile_memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $tile_memories
set_timing_derate -cell_delay -late 1.10 $tile_memories

# write clocks
# test_mode selects one input of every write-clock mux: the link clock in func and the register clock in shift. The other input's arc is cut, as the tile's constraints do with set_sense, so that one clock reaches each write side.
set write_muxes [get_cells {*u_write_clock_mux.u_mux u_tile_*/*u_write_clock_mux.u_mux}]
if {$mode eq "func"} {
  set_disable_timing -from B1 -to Y $write_muxes
} else {
  set_disable_timing -from A1 -to Y $write_muxes
}

# tile resets
# rst_n is asynchronous at each tile and enters only its reset synchronizer, so the path from the spine keeps the tile's bound and has no hold check
set_max_delay 1250 -ignore_clock_latency -through [get_pins u_tile_*/rst_n]
set_false_path -hold -through [get_pins u_tile_*/rst_n]

# full synchronizers
# the tiles' constraints take no hold check on full in either mode, since the first synchronizer stage samples it asynchronously
set full_synchronizers [get_pins u_tile_*/*u_full_sync.stage_1*/D]
set_false_path -hold -to $full_synchronizers

if {$mode eq "func"} {
  # full wires into the tiles
  # full is asynchronous at both ends of a link. The cluster's bounds end at the tile pins, which are no endpoints in a flat netlist, so both levels' parts are added here, from the receiver's full register to the sender's synchronizer: 0.40 + 0.50 + 0.40 ns from a tile, 0.90 + 0.40 ns from the gateway, and 0.25 + 0.40 ns from a tx_full port. In shift every register runs on clk_cluster, and the setup of these paths is timed as it stands.
  set_max_delay 1300 -ignore_clock_latency -to $full_synchronizers
  set_max_delay 650 -ignore_clock_latency -from [get_ports *_tx_full] -to $full_synchronizers

  # scan inputs into the tiles
  # in func the cluster bounds a scan input to the tile pin, which is no endpoint in a flat netlist, so the tile's share behind its 600 ps input delay is added: 1000 + 1250 - 600 ps
  set_max_delay 1650 -ignore_clock_latency -from [get_ports scan_in*] -through [get_pins u_tile_*/scan_in*]

  # tile receive FIFOs
  # the Gray write pointer crosses from the link clock into the read side's synchronizer, and the write side leaves reset while every link clock is stopped
  set_max_delay 1250 -ignore_clock_latency -from [get_cells u_tile_*/*write_pointer_gray*] -to [get_pins u_tile_*/*u_pointer_sync.stage_1*/D]
  set_false_path -hold -from [get_cells u_tile_*/*write_pointer_gray*] -to [get_pins u_tile_*/*u_pointer_sync.stage_1*/D]
  set_max_delay 1250 -ignore_clock_latency -from [get_cells {u_tile_*/*write_hold$*}] -to [get_cells u_tile_*/*write_pointer*]
  set_false_path -hold -from [get_cells {u_tile_*/*write_hold$*}] -to [get_cells u_tile_*/*write_pointer*]

  # switch selection
  # every tile and network takes its input from one side in this session. The select registers are held at that side, which leaves one link clock on each write side and one word path into each FIFO, as in operation.
  set code [lsearch -exact $sides $direction]
  if {$code < 0} {
    fail_early "FLAT_DIRECTION must be one of $sides in func"
  }
  foreach side $sides {
    if {$side ne $direction} {
      # the timer does not resolve every select term of the word mux, so the other sides' words are cut by hand
      set_false_path -through [get_pins "u_tile_*/${side}_net*_rx_data* u_tile_*/${side}_net*_rx_valid"]
    }
  }
  foreach bit {0 1} {
    set value [expr {($code >> $bit) & 1}]
    set true [get_pins -quiet "u_tile_*/*u_switch.select\[$bit\]*/Q"]
    set inverted [get_pins -quiet "u_tile_*/*u_switch.select\[$bit\]*/QN"]
    if {[llength $true] + [llength $inverted] != 2 * [llength $tiles]} {
      fail_early "select bit $bit of the switches not found"
    }
    if {[llength $true]} {
      set_case_analysis $value $true
    }
    if {[llength $inverted]} {
      set_case_analysis [expr {!$value}] $inverted
    }
  }
}

# path reports
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 > $out/hold.rpt

# slack by clock
foreach side {max min} check {setup hold} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    regsub {^(west|east|north|south)[0-9]+_net[12]_} $name {*_} name
    set slack [get_property $end slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  dict for {name entry} $worst {
    row $check "clock $name" [lindex $entry 0] 0 min [lindex $entry 1]
  }
}

# slack by placement
set spine [concat [get_cells -quiet -filter "is_hierarchical == false" *] [all_outputs]]
foreach place [concat $tiles spine] {
  set ends [expr {$place eq "spine" ? $spine : [get_cells $place/*]}]
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -to $ends -group_path_count 1 -endpoint_path_count 1]
    set slack none
    set where ""
    foreach end $paths {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
        set where [get_full_name [get_property $end endpoint]]
      }
    }
    row $check "placement $place" $slack 0 min $where
  }
}

# arrivals from the rising edge of each clock at a pin: {clock {early late}}
proc arrivals {pin {transitions {r f}}} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+)( [v^])?\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge r_early r_late f_early f_late] || $edge eq " v"} continue
    set early {}
    set late {}
    foreach transition $transitions {
      set value [set ${transition}_early]
      if {[string is double -strict $value]} { lappend early $value }
      set value [set ${transition}_late]
      if {[string is double -strict $value]} { lappend late $value }
    }
    # a path without a hold check has late arrivals only
    if {[llength $early]} {
      set early [tcl::mathfunc::min {*}$early]
    }
    if {[llength $late]} {
      dict set found $clock [list $early [tcl::mathfunc::max {*}$late]]
    }
  }
  return $found
}

# the cell pins next to a tile pin: the loads inside the tile for an input, its driver for an output
proc inner_pins {tile port} {
  set pin [get_pins $tile/$port]
  set wanted [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  set net [get_nets -quiet $tile/$port]
  if {$net eq ""} {
    return {}
  }
  set found {}
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $wanted} {
      lappend found $leaf
    }
  }
  return $found
}

# arrivals at a tile pin, taken at the cells next to it
proc pin_arrivals {tile port {transitions {r f}}} {
  set merged {}
  foreach leaf [inner_pins $tile $port] {
    dict for {clock times} [arrivals $leaf $transitions] {
      if {[dict exists $merged $clock]} {
        lassign [dict get $merged $clock] early late
        set both [concat $early [lindex $times 0]]
        set times [list [expr {[llength $both] ? [tcl::mathfunc::min {*}$both] : {}}] [expr {max($late, [lindex $times 1])}]]
      }
      dict set merged $clock $times
    }
  }
  return $merged
}

# mean arrival of the tile clock at a copy's registers, the write sides aside, as the tile's port budgets count it
proc mean_register_arrival {tile} {
  set sums {0 0}
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![string match $tile/* $name] || [string match *u_rx.write_pointer* $name]} continue
    set times [arrivals $pin r]
    if {![dict exists $times clk_cluster]} continue
    lassign [dict get $times clk_cluster] early late
    if {$early eq ""} continue
    set sums [list [expr {[lindex $sums 0] + $early}] [expr {[lindex $sums 1] + $late}]]
    incr count
  }
  if {!$count} {
    return {}
  }
  dict create clk_cluster [list [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}]]
}

# start and end pins of the worst path through a pin
proc path_through {pin} {
  set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# late arrival at a register's clock pin from a startpoint on it; 0 for a port
proc launch_arrival {start} {
  if {[get_ports -quiet $start] ne ""} {
    return 0.0
  }
  regsub {/[^/]+$} $start /CLK clock_pin
  set times [arrivals $clock_pin r]
  if {![dict size $times]} {
    return {}
  }
  lindex [dict get $times [lindex [dict keys $times] 0]] 1
}

# latest arrival from any clock, or {}
proc latest {times} {
  set late {}
  dict for {clock pair} $times {
    if {$late eq "" || [lindex $pair 1] > $late} {
      set late [lindex $pair 1]
    }
  }
  return $late
}

if {$mode eq "func"} {

  # tile port budgets, read from the tile's constraints
  set reader [interp create]
  $reader eval {
    set budgets {}
    set periods {}
    proc unknown {name args} {
      if {![llength $args] && [regexp {^[0-9*:]+$} $name]} {
        return "\[$name\]"
      }
      return {}
    }
    proc source {args} {}
    proc get_ports {patterns} {
      list ports $patterns
    }
    proc at_mean_arrival {clock} {
      list -clock $clock -reference mean
    }
    proc options {words} {
      set found {}
      while {[llength $words]} {
        set words [lassign $words word]
        if {[string is double -strict $word] || ![string match -* $word]} {
          lappend found {} $word
        } elseif {$word ni {-max -min -ignore_clock_latency}} {
          set words [lassign $words value]
          dict set found $word $value
        } else {
          dict set found $word 1
        }
      }
      return $found
    }
    proc create_clock {args} {
      global periods
      set found [options $args]
      dict set periods [dict get $found -name] [dict get $found -period]
    }
    proc create_generated_clock {args} {
      global periods
      set found [options $args]
      set master [lindex [dict get $found -source] 1]
      dict set periods [dict get $found -name] [dict get $periods $master]
    }
    proc port_delay {kind args} {
      global budgets
      set words [lrange $args 0 end-1]
      set ports [lindex $args end]
      set found [options $words]
      set side [expr {[dict exists $found -max] ? "max" : "min"}]
      set reference [expr {[dict exists $found -reference] ? "mean" : "pin"}]
      lappend budgets [list $kind $side [dict get $found {}] [dict get $found -clock] $reference [lindex $ports 1]]
    }
    proc set_input_delay {args} {
      port_delay input {*}$args
    }
    proc set_output_delay {args} {
      port_delay output {*}$args
    }
    proc set_max_delay {value args} {
      global budgets
      set found [options $args]
      foreach way {-to -from} {
        if {[dict exists $found $way] && [lindex [dict get $found $way] 0] eq "ports"} {
          lappend budgets [list bound max $value {} [string range $way 1 end] [lindex [dict get $found $way] 1]]
        }
      }
    }
  }
  set stream [open $::env(TILE_BUDGETS)]
  $reader eval [read $stream]
  close $stream
  set budgets [$reader eval {set budgets}]
  set periods [$reader eval {set periods}]
  interp delete $reader
  if {![llength $budgets]} {
    fail_early "no port budgets read from $::env(TILE_BUDGETS)"
  }

  # the tile's ports by name
  set tile_ports [lmap pin [get_pins u_tile_w0/*] {string range [get_full_name $pin] [string length u_tile_w0/] end}]

  # a link port is measured in the session of the receiving side: its own side for rx ports, the facing side for tx ports
  proc in_session {port} {
    global direction sides
    if {![regexp "^([join $sides |])_net\\d_(rx|tx)_" $port -> side way]} {
      return [expr {$direction eq "north"}]
    }
    if {$way eq "tx"} {
      set side [dict get {north south south north spine spine outer outer} $side]
    }
    expr {$side eq $direction}
  }

  set means {}
  set untimed {}
  set port_rows {}
  foreach budget $budgets {
    lassign $budget kind side value clock reference patterns
    set label "[regsub "^([join $sides |])_" [string map {{[*]} {}} [lindex $patterns 0]] {*_}] $side"
    set patterns [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
    foreach tile $tiles {
      set worst {}
      foreach port $tile_ports {
        if {![in_session $port]} continue
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $port]} { set matched 1 }
        }
        if {!$matched} continue

        if {$kind eq "bound"} {
          # a max_delay budget runs from the launching clock pin to the tile pin, or from the tile pin to the register
          set limit $value
          set offset {}
          set path [path_through [get_pins $tile/$port]]
          if {[llength $path]} {
            lassign $path start end
            if {$reference eq "to"} {
              set launch [launch_arrival $start]
              set boundary [latest [pin_arrivals $tile $port]]
              if {$launch ne "" && $boundary ne ""} {
                set offset [expr {$boundary - $launch}]
              }
            } else {
              set boundary [latest [pin_arrivals $tile $port]]
              set arrival [latest [arrivals [get_pins $end]]]
              if {$boundary ne "" && $arrival ne ""} {
                set offset [expr {$arrival - $boundary}]
              }
            }
          }
        } else {
          # a port delay counts from the tile clock's mean arrival at the copy's registers, or from the link clock at its pin
          if {$reference eq "mean"} {
            if {![dict exists $means $tile]} {
              dict set means $tile [mean_register_arrival $tile]
            }
            set clock_times [dict get $means $tile]
          } else {
            set clock_times [pin_arrivals $tile $clock r]
          }
          # an output delay leaves the rest of the period for setup, and its negative for hold
          if {$kind eq "input"} {
            set limit $value
          } elseif {$side eq "max"} {
            set limit [expr {[dict get $periods $clock] - $value}]
          } else {
            set limit [expr {-$value}]
          }
          set offset {}
          dict for {source times} [pin_arrivals $tile $port] {
            if {![dict exists $clock_times $source]} continue
            lassign $times data_early data_late
            lassign [dict get $clock_times $source] clock_early clock_late
            if {$side eq "min" && ($data_early eq "" || $clock_early eq "")} continue
            set this [expr {$side eq "max" ? $data_late - $clock_late : $data_early - $clock_early}]
            if {$offset eq "" || ($side eq "max" ? $this > $offset : $this < $offset)} {
              set offset $this
            }
          }
        }

        if {$offset eq ""} {
          lappend untimed $tile/$port
          continue
        }
        lappend port_rows [list $tile/$port $kind $side $offset $limit]
        if {![llength $worst] || ($side eq "max" ? $offset > [lindex $worst 0] : $offset < [lindex $worst 0])} {
          set worst [list $offset $limit $port]
        }
      }
      if {[llength $worst]} {
        lassign $worst offset limit port
        row port $label $offset $limit $side $tile/$port
      }
    }
  }
  # a port that no clock reaches in this mode (held by case analysis, or an unclocked cluster input) has nothing to compare
  set untimed [lsort -unique $untimed]
  row port "untimed ($direction side)" [llength $untimed] - note [join [lrange $untimed 0 3] " "]

  # edge segments
  # A link at the cluster's edge has its other end in a neighbouring cluster, so its full loop is summed by the drop-in check from the parts of both clusters: at the receiving end the full path from the tile's full register to the rx_full port and the forwarded clock from the rx_clk port to the write side, at the sending end the full path from the tx_full port to the first synchronizer stage and the clock from the sending tile's clock gate to the tx_clk port. Each part is written here, in ps.
  set edge_rows {}

  # data arrivals at the first and last point of the worst path through a pin: start, end, delay
  proc path_delay {pin} {
    set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      return {}
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {[get_ports -quiet $start] ne ""} {
      # from a port, which no clock launches: along the path
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    } else {
      # from a register: its clock pin's arrival to the end's, clock latency included, as the full sums take them
      set launch [launch_arrival $start]
      set arrival [latest [arrivals $finish]]
      if {$launch eq "" || $arrival eq ""} {
        return {}
      }
      set delay [expr {$arrival - $launch}]
    }
    list $start $finish $delay
  }

  proc edge_receive_segments {start end} {
    global edge_rows
    if {![regexp {^(\w+)_rx_full$} $end -> link] || ![regexp {^(.*)\.full(\[\d+\])?\$} $start -> receiver]} {
      row edge "no receiver" "no receiver" 0 note "$start to $end"
      return
    }
    set path [path_delay [get_ports $end]]
    set write_side [get_pins -quiet [list $receiver.write_pointer*/CLK $receiver.g_flop_storage.storage*/CLK $receiver.g_regfile_storage.u_storage.u_macro/wclk]]
    set clock_in ""
    foreach sink $write_side {
      set times [arrivals $sink r]
      if {[dict exists $times ${link}_rx_clk]} {
        set late [lindex [dict get $times ${link}_rx_clk] 1]
        if {$clock_in eq "" || $late > $clock_in} {
          set clock_in $late
        }
      }
    }
    if {![llength $path] || $clock_in eq ""} {
      row edge "no segment" "no segment" 0 note "$link receive"
      return
    }
    lappend edge_rows [list $link receive full [format %.1f [lindex $path 2]] "[lindex $path 0] to $end"]
    lappend edge_rows [list $link receive clock [format %.1f $clock_in] "$link\_rx_clk to $receiver write side"]
  }

  foreach tile $tiles {
    foreach network {1 2} {
      set pin [get_pins -quiet $tile/${direction}_net${network}_tx_full]
      if {$pin eq ""} continue
      set path [path_delay $pin]
      if {![llength $path]} continue
      lassign $path start end full_in
      if {[get_ports -quiet $start] eq ""} continue
      if {![regexp {^(\w+)_tx_full$} $start -> link] || ![regexp {^(.*)\.u_full_sync\.stage_1(\[(\d+)\])?\$} $end -> sender - index]} {
        row edge "no sender" "no sender" 0 note "$start to $end"
        continue
      }
      if {$index eq ""} { set index 0 }
      set gate [get_pins -quiet "$sender.g_direction\[$index\].u_clock_gate.u_icg/CLK"]
      set port_times [arrivals ${link}_tx_clk r]
      set gate_times [expr {$gate eq "" ? {} : [arrivals $gate r]}]
      # the port carries the forwarded clock, generated from clk_cluster, whose arrival there counts from clk_cluster's source
      set clock_out ""
      if {[dict exists $port_times ${link}_tx_clk] && [dict exists $gate_times clk_cluster]} {
        set clock_out [expr {[lindex [dict get $port_times ${link}_tx_clk] 1] - [lindex [dict get $gate_times clk_cluster] 1]}]
      }
      if {$clock_out eq ""} {
        row edge "no clock" "no clock" 0 note "$link send"
        continue
      }
      lappend edge_rows [list $link send full [format %.1f $full_in] "$start to $end"]
      lappend edge_rows [list $link send clock [format %.1f $clock_out] "$sender clock gate to $link\_tx_clk"]
    }
  }

  # full sums
  # for each link whose receiver takes this session's side: the full path from the receiver's full register to the sender's first synchronizer stage, and the forwarded clock from the sender's clock gate to the receiver's write side
  set links {}
  foreach tile $tiles {
    foreach network {1 2} {
      lappend links $tile/${direction}_net${network}_rx_full
    }
    if {$direction eq "spine"} {
      lappend links $tile/spine_net2_tx_full
    }
  }
  foreach pin $links {
    set path [path_through [get_pins $pin]]
    if {![llength $path]} {
      row full "no path" "no path" 2500 max $pin
      continue
    }
    lassign $path start end
    if {[get_ports -quiet [list $start $end]] ne ""} {
      edge_receive_segments $start $end
      continue
    }
    set launch [launch_arrival $start]
    set arrival [latest [arrivals [get_pins $end]]]
    if {$launch eq "" || $arrival eq ""} {
      row full "no arrival" "no arrival" 2500 max "$start to $end"
      continue
    }
    set full_delay [expr {$arrival - $launch}]

    # receiver's write side and sender's clock gate, by name from the register pair
    if {![regexp {^(.*)\.full(\[\d+\])?\$} $start -> receiver]} {
      row full "no receiver" "no receiver" 2500 max $start
      continue
    }
    if {![regexp {^(.*)\.u_full_sync\.stage_1(\[(\d+)\])?\$} $end -> sender - index]} {
      row full "no sender" "no sender" 2500 max $end
      continue
    }
    if {$index eq ""} { set index 0 }
    set gate [get_pins -quiet "$sender.g_direction\[$index\].u_clock_gate.u_icg/CLK"]
    set write_side [get_pins -quiet [list $receiver.write_pointer*/CLK $receiver.g_flop_storage.storage*/CLK $receiver.g_regfile_storage.u_storage.u_macro/wclk]]
    set gate_times [expr {$gate eq "" ? {} : [arrivals $gate r]}]
    set clock_delay "no clock"
    foreach sink $write_side {
      dict for {source times} [arrivals $sink r] {
        if {![dict exists $gate_times $source]} continue
        set this [expr {[lindex $times 1] - [lindex [dict get $gate_times $source] 1]}]
        if {![string is double -strict $clock_delay] || $this > $clock_delay} {
          set clock_delay $this
        }
      }
    }
    if {![string is double -strict $clock_delay]} {
      row full "no clock" "no clock" 2500 max "$receiver <- $sender"
      continue
    }
    if {[string match u_gateway* $sender]} {
      set class "gateway to tile"
    } elseif {[string match u_gateway* $receiver]} {
      set class "tile to gateway"
    } elseif {$direction eq "spine"} {
      set class "tile to tile, across"
    } else {
      set class "tile to tile, column"
    }
    row full $class [expr {$full_delay + $clock_delay}] 2500 max [format "%s <- %s, full %.1f + clock %.1f ps" $receiver $sender $full_delay $clock_delay]
  }
}

# edge segments for the drop-in check
if {[info exists edge_rows]} {
  set stream [open $out/edge_segments.tsv w]
  puts $stream [join {link way segment delay_ps path} \t]
  foreach entry $edge_rows {
    puts $stream [join $entry \t]
  }
  close $stream
}

# results
set stream [open $out/rows.tsv w]
foreach entry $rows {
  puts $stream [join $entry \t]
}
close $stream
if {[info exists port_rows]} {
  set stream [open $out/ports.tsv w]
  puts $stream [join {port kind side offset limit} \t]
  foreach entry $port_rows {
    puts $stream [join $entry \t]
  }
  close $stream
}
print_table [worst_rows $rows]
set failures [count_failures $rows]
if {$failures} {
  puts "FLAT TIMING FAIL: $failures rows in $session"
  exit 1
}
puts "FLAT TIMING PASS: $session"
