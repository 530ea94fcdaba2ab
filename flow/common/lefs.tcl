read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $lef_dir/$macro.lef
}
