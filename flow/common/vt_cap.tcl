# SLVT cap

# Cells on one path share its slack, so each SLVT cell is swapped to its LVT
# twin only if its slack, timed again after the swaps before it, still covers
# the guard. The first sweep takes back every SLVT cell that timing does not
# need; sweeps with lower guards follow only while SLVT is over the cap.
proc output_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
  }
  return $slack
}

set counted 0
set slvt {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $ref]} { lappend slvt $cell }
}
set allowed [expr {int(floor($slvt_cap * $counted))}]
puts [format "vt_cap: SLVT %d of %d cells (%.1f%%), at most %d, worst slack %.1f ps" \
  [llength $slvt] $counted [expr {100.0 * [llength $slvt] / $counted}] $allowed [worst_slack -max]]

set first 1
foreach guard $slvt_guards {
  if {!$first && [llength $slvt] <= $allowed} break
  set floor [expr {$first ? 0 : $allowed}]
  set first 0

  # the cells with the most slack first
  set ranked [lsort -real -decreasing -index 0 [lmap cell $slvt { list [output_slack $cell] $cell }]]
  set kept {}
  set swapped 0
  foreach entry $ranked {
    set cell [lindex $entry 1]
    if {[llength $slvt] - $swapped <= $floor || [output_slack $cell] < $guard} {
      lappend kept $cell
      continue
    }
    replace_cell $cell [get_lib_cells */[regsub {_SL$} [get_property $cell ref_name] {_L}]]
    incr swapped
  }
  set slvt $kept
  puts [format "vt_cap: guard %.0f ps, %d cells to LVT, SLVT now %d (%.1f%%), worst slack %.1f ps" \
    $guard $swapped [llength $slvt] [expr {100.0 * [llength $slvt] / $counted}] [worst_slack -max]]
}
