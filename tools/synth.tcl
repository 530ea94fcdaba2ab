source flow/common/kit.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(THREADS)

# libraries, slow corner, macros last
foreach file [kit_libraries SS] {
  read_liberty $file
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(SYNTH_LIBERTY)]} {
  foreach file $::env(SYNTH_LIBERTY) {
    read_liberty $file
  }
}
read_lef $tech_lef
read_lef {*}$cell_lefs
foreach macro $macro_names {
  read_lef $lef_dir/$macro.lef
}
if {[info exists ::env(SYNTH_LEF)]} {
  foreach file $::env(SYNTH_LEF) {
    read_lef $file
  }
}
set_dont_use $dont_use_cells

# registers as the source writes them, for the register-by-register proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDES) {
  lappend options -include $folder
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
  }
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat $out/synth.v
