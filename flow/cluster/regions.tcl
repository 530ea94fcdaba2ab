# repair buffers join no region, and legalisation would push those that land inside a fence out of it, some by 100 um. Each one joins the region that it stands in before every legalisation.
proc join_regions {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend fences $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach {group box} $fences {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined new cells joined their regions"
}
