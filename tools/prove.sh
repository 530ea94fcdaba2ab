#!/bin/bash
set -euo pipefail

# the checker refuses a path through a symbolic link and inputs in its own folder
folder=$(realpath "$1")
top=$2
netlist=$3
stages=$4
clocks=$5
shift 5

mkdir -p "$folder/in"
rm -rf "$folder/in/stages"
cp -r "$stages" "$folder/in/stages"

libraries=$(gatesyn -e 'source flow/common/kit.tcl; puts [join [concat [kit_libraries SS] [lmap macro $macro_names {string cat $lib_dir/ $macro .lib}]] "\n"]' 2>/dev/null | grep -v '^generated-by')

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libraries) --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1

# the netlist without its scan outputs, whose port buffers then drive an inner wire
sed -e '/^ *scan_out,$/d' -e 's/^\( *\)output \[1:0\] scan_out;$/\1wire [1:0] scan_out;/' -e '/^ *assign scan_out\[/d' "$netlist" > "$folder/in/net.v"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libraries | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml > prove.log 2>&1
