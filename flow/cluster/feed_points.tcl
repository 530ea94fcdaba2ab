# bump pads, each rail on a 50 um grid, the two grids offset by half a pitch
set bump_pitch 50.0
set pad 16.0
set bump_origin {VDD {25.0 25.0} VSS {50.0 50.0}}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# a feed point is a crossing of an M9 strap and an M8 strap of the same rail under a pad
set lines {}
foreach {rail origin} $bump_origin {
  set net [$block findNet $rail]
  set straps {M8 {} M9 {}}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend straps $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set points {}
  lassign $origin x_start y_start
  for {set x $x_start} {$x + $pad / 2 <= [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y_start} {$y + $pad / 2 <= [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
      set left [expr {round(($x - $pad / 2) * $dbu)}]
      set right [expr {round(($x + $pad / 2) * $dbu)}]
      set bottom [expr {round(($y - $pad / 2) * $dbu)}]
      set top [expr {round(($y + $pad / 2) * $dbu)}]
      foreach vertical [dict get $straps M9] {
        lassign $vertical vx0 vy0 vx1 vy1
        if {$vx0 < $left || $vx1 > $right || $vy0 > $bottom || $vy1 < $top} continue
        foreach horizontal [dict get $straps M8] {
          lassign $horizontal hx0 hy0 hx1 hy1
          if {$hy0 < $bottom || $hy1 > $top || $hx0 > $vx0 || $hx1 < $vx1} continue
          lappend points [format {["M9", %.3f, %.3f]} [expr {($vx0 + $vx1) / 2.0 / $dbu}] [expr {($hy0 + $hy1) / 2.0 / $dbu}]]
        }
      }
    }
  }
  puts "$rail: [llength $points] feed points"
  lappend lines "sources.$rail = \[[join $points {, }]\]"
}

set file [open $::env(BUILD)/feed_points.toml w]
puts $file {[power]}
puts $file [join $lines \n]
close $file
