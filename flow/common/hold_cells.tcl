# hold delay cells
# Left to itself, hold repair took fast SLVT and LVT buffers (an SLVT BUFx3 adds about 9 ps at the
# fast corner), so a FIFO's write data, which must trail its write clock by the memory's 50 ps hold
# time, took up to 20 of them. During hold repair the kit's RVT delay cells (HB1 to HB4, 18 to 34 ps)
# and RVT buffers are the only buffers on offer. Elsewhere the delay cells stay unused, with the rest
# of the kit's fractional-drive cells, which crowd the routing.
proc hold_repair_cells {} {
  set fast [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
  set_dont_use $fast
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
  return $fast
}

proc other_repair_cells {fast} {
  unset_dont_use $fast
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
}
