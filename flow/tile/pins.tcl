# egc_tile pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# track offset and pitch of a layer in its preferred direction, in um
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# bands of a layer taken by the supply straps, widened by the pin clearance
proc strap_bands {layer_name clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set horizontal [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$horizontal} {
          lappend bands [list [expr {double([$box yMin]) / $dbu - $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
        } else {
          lappend bands [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
        }
      }
    }
  }
  return $bands
}

proc in_bands {value bands} {
  foreach band $bands {
    if {$value >= [lindex $band 0] && $value <= [lindex $band 1]} { return 1 }
  }
  return 0
}

# free track of a layer nearest to a target, at least two pitches from the pins already there
proc nearest_track {layer target bands low high} {
  upvar #0 track_used($layer) used
  if {![info exists used]} { set used {} }
  lassign [track_grid $layer] offset pitch
  set index [expr {round(($target - $offset) / $pitch)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      set position [expr {$offset + $candidate * $pitch}]
      if {$position < $low || $position > $high} continue
      if {[in_bands $position $bands]} continue
      set crowded 0
      foreach other $used {
        if {abs($other - $candidate) < 2} { set crowded 1; break }
      }
      if {$crowded} continue
      lappend used $candidate
      return $position
    }
  }
  error "pins.tcl: no free $layer track near $target"
}

# stream of a chain port: its name without direction words and bit index
proc stream_of {name} {
  regsub {\[\d+\]$} $name {} bus
  set words {}
  foreach word [split $bus _] {
    if {$word ni {in out i o west east}} { lappend words $word }
  }
  return [join $words _]
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

# Silence the note that each pin, given at the edge, is moved inward by half its length.
suppress_message PPL 70

# sort the chain ports into west inputs and east outputs by stream
set south_ports [list $clock_port $scan_enable_port]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[\d+\]$} $name {} bus
  if {$name in $south_ports || $bus in [list $scan_in_port $scan_out_port]} continue
  set stream [stream_of $name]
  set side [expr {[$bterm getIoType] eq "INPUT" ? "west" : "east"}]
  dict lappend ports $stream $side [bit_of $name] $name
}

# order the streams north to south as chain_order names them, then the rest by name
set streams {}
foreach prefix $chain_order {
  foreach stream [lsort [dict keys $ports]] {
    if {[string match ${prefix}* $stream] && $stream ni $streams} { lappend streams $stream }
  }
}
foreach stream [lsort [dict keys $ports]] {
  if {$stream ni $streams} { lappend streams $stream }
}

# give each bit one slot, shared by its west input and east output
set slots {}
foreach stream $streams {
  set bits [dict create]
  foreach {side bit name} [dict get $ports $stream] {
    dict set bits $bit $side $name
  }
  foreach bit [lsort -integer [dict keys $bits]] {
    set pair [dict get $bits $bit]
    lappend slots [list [expr {[dict exists $pair west] ? [dict get $pair west] : ""}] \
                        [expr {[dict exists $pair east] ? [dict get $pair east] : ""}]]
  }
}

# spread the slots evenly, layers alternating, each on a free track
set low $edge_clearance
set high [expr {$die_height - $edge_clearance}]
set spacing [expr {($high - $low) / [llength $slots]}]
foreach layer $chain_layers {
  set bands($layer) [strap_bands $layer 0.1]
}
set slot_index 0
foreach slot $slots {
  set layer [lindex $chain_layers [expr {$slot_index % [llength $chain_layers]}]]
  set target [expr {$high - ($slot_index + 0.5) * $spacing}]
  set y [nearest_track $layer $target $bands($layer) $low $high]
  lassign $slot west east
  if {$west ne ""} { place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary }
  if {$east ne ""} { place_pin -pin_name $east -layer $layer -location [list $die_width $y] -force_to_die_boundary }
  incr slot_index
}
puts "pins: [llength $slots] chain slots on [join $chain_layers { and }], [format %.3f $spacing] um apart"

# place the clock at the middle of the south edge, scan_en beside it
set south_bands [strap_bands $south_layer 0.1]
set south_high [expr {$die_width - $edge_clearance}]
set middle [expr {$die_width / 2}]
set x [nearest_track $south_layer $middle $south_bands $edge_clearance $south_high]
place_pin -pin_name $clock_port -layer $south_layer -location [list $x 0] -force_to_die_boundary
set x [nearest_track $south_layer [expr {$middle + 2}] $south_bands $edge_clearance $south_high]
place_pin -pin_name $scan_enable_port -layer $south_layer -location [list $x 0] -force_to_die_boundary

# place each chain's scan_in and scan_out at the middle of its part of the south edge
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {$die_width * (2 * $chain + 1) / (2.0 * $scan_chains)}]
  set x [nearest_track $south_layer [expr {$centre - 1}] $south_bands $edge_clearance $south_high]
  place_pin -pin_name "${scan_in_port}\[$chain\]" -layer $south_layer -location [list $x 0] -force_to_die_boundary
  set x [nearest_track $south_layer [expr {$centre + 1}] $south_bands $edge_clearance $south_high]
  place_pin -pin_name "${scan_out_port}\[$chain\]" -layer $south_layer -location [list $x 0] -force_to_die_boundary
}
