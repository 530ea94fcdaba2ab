# receive FIFO data held back to their write clocks
# Each gateway receive FIFO is written on its tile's forwarded clock, which reaches the storage through
# the write clock mux and a tree of its own, 20 to 30 ps later than the words at the fast corner. Hold
# repair padded every one of the 16 words' flops apart, behind its enable mux (7,762 buffers in run
# signoff_2). A chain on each data and valid wire ahead of its fanout delays the word once for all 16.
# The chain aims at 10 ps over the repair's margin, so that the later wires leave the flops alone.
set receive_target 20.0
set receive_cells 0
set receive_buffers {}

proc load_pins {net} {
  get_pins -of_objects $net -filter "direction == input"
}

proc least_hold_slack {pins} {
  set least ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

proc load_centre {pins} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set units [[$block getTech] getDbUnitsPerMicron]
  set count [llength $pins]
  list [expr {$x / $count / $units}] [expr {$y / $count / $units}]
}

set chains {}
foreach tile [get_cells -filter "ref_name == dspc_tile"] {
  foreach pin [get_pins "[get_full_name $tile]/spine_net2_tx_data* [get_full_name $tile]/spine_net2_tx_valid"] {
    set loads [load_pins [get_nets -of_objects $pin]]
    lappend chains [list $loads [load_centre $loads] $loads]
  }
}

# one cell more on each chain that still misses, round after round
# Every chain is timed before any cell of the round goes in, so the timer updates once a round.
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set missing [lmap chain $chains {expr {[least_hold_slack [lindex $chain 0]] < $receive_target ? $chain : [continue]}}]
  set chains {}
  foreach chain $missing {
    lassign $chain loads centre front
    set cell [expr {$front eq $loads ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set buffer [insert_buffer -load_pins $front -buffer_cell $cell -location $centre \
      -buffer_name receive_delay_$receive_cells -net_name receive_delay_$receive_cells]
    lappend receive_buffers $buffer
    incr receive_cells
    lappend chains [list $loads $centre [get_pins [get_full_name $buffer]/A]]
  }
  puts "receive delay round $round: [llength $missing] cells"
  if {![llength $missing]} {
    break
  }
}

# kept from setup repair's buffer removal and sizing, and legal in the receivers' regions before it
foreach buffer $receive_buffers {
  set_dont_touch $buffer
}
join_regions
detailed_placement
estimate_parasitics -placement
puts "receive delay cells: $receive_cells"
