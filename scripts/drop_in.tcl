read_liberty $::env(DROP_IN_LIBERTY)
read_verilog $::env(DROP_IN_NETLIST)
link_design $::env(DROP_IN_TOP)

# the channel's wires between two copies above each other
if {$::env(DROP_IN_SPEF) ne ""} {
  read_spef $::env(DROP_IN_SPEF)
}

# each cluster on its own clock, one fabric clock for both
set groups {}
foreach port [get_ports clk_cluster_*] {
  set name [get_name $port]
  create_clock -name $name -period $::env(DROP_IN_CLUSTER_PERIOD) $port
  set_clock_uncertainty -setup $::env(DROP_IN_CLUSTER_SETUP) [get_clocks $name]
  set_clock_uncertainty -hold $::env(DROP_IN_CLUSTER_HOLD) [get_clocks $name]
  lappend groups -group $name
}
create_clock -name clk_fabric -period $::env(DROP_IN_FABRIC_PERIOD) [get_ports clk_fabric]
set_clock_uncertainty -setup $::env(DROP_IN_FABRIC_SETUP) [get_clocks clk_fabric]
set_clock_uncertainty -hold $::env(DROP_IN_FABRIC_HOLD) [get_clocks clk_fabric]

# The clusters' clocks are asynchronous, so a link is timed only against the forwarded clock that
# reaches its receiver through the sender's view.
set_clock_groups -asynchronous {*}$groups -group clk_fabric
set_propagated_clock [all_clocks]

# every receiving pin against the clock pin that the interface pairs it with
set pairs [open $::env(DROP_IN_PAIRS)]
set results [open $::env(DROP_IN_RESULTS) w]
foreach line [split [read $pairs] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line group to clock_pin
  foreach delay {max min} {
    set slack ""
    foreach path [find_timing_paths -to [get_pins $to] -path_delay $delay -group_path_count 20 -endpoint_path_count 20] {
      if {[get_full_name [get_property $path endpoint_clock_pin]] ne $clock_pin} continue
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    puts $results [list $group $to $delay [expr {$slack eq "" ? "untimed" : $slack}]]
  }
}
close $pairs
close $results
