# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# net on an instance pin or port, made where there is none
proc net_of {object name} {
  set net [$object getNet]
  if {$net ne "NULL"} { return $net }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $object connect $net
  return $net
}

# collect the scan flops by the centre of their place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
set flops [lsort -real -index 0 $flops]
set count [llength $flops]
if {$count < 2 * $scan_chains} { error "scan_stitch: only $count scan flops" }

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # The chain takes an equal share of the flops, west to east, and runs up and
  # down an even number of strips, so that it ends at the south edge where it began.
  set members [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set west [lindex $members 0 0]
  set east [lindex $members end 0]
  set strips [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $scan_strip_width))))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $members [expr {$strip * [llength $members] / $strips}] [expr {($strip + 1) * [llength $members] / $strips - 1}]]
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -real -index 1 $part]
    } else {
      lappend order {*}[lsort -real -decreasing -index 1 $part]
    }
  }
  set order [lmap flop $order { lindex $flop 2 }]

  # Move a synchronizer's first stage off the end, because a chain must not end on one.
  set last [expr {[llength $order] - 1}]
  while {[string match $sync_first_stage [[lindex $order $last] getName]]} { incr last -1 }
  if {$last != [llength $order] - 1} {
    set order [linsert [lreplace $order $last $last] end [lindex $order $last]]
  }

  # stitch QN to SI along the order
  set previous [net_of [$block findBTerm "${scan_in_port}\[$chain\]"] "${scan_in_port}\[$chain\]"]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan_q"]
  }

  # replace the port's tie cell with a buffer from the last flop
  set port [$block findBTerm "${scan_out_port}\[$chain\]"]
  set port_net [net_of $port "${scan_out_port}\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} { error "scan_stitch: [$port getName] has a load inside the tile" }
    set driver [$iterm getInst]
    $iterm disconnect
    set still_used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set still_used 1 }
    }
    if {!$still_used} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  global_connect
  puts "scan_stitch: chain $chain holds [llength $order] flops in $strips strips, ends on [[lindex $order end] getName]"
}
