# Top scan chains by clock domain and location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# chains of each domain, from the first chain number of the top's own
set scan_chain_plan {clk_core {28 29 30 31 32 33 34} clk_cfg {35}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_strip_width 6.0
set sync_first_stage *stage1*
# The port drivers join the fence next to the pins, which stand above the
# first column of tiles, since global placement keeps no rows for a cell
# outside the fences.
set scan_out_region west_logic

# net on an instance pin or port, made where there is none
proc scan_net_of {object name} {
  set net [$object getNet]
  if {$net ne "NULL"} { return $net }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $object connect $net
  return $net
}

# clock port that reaches a pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} { set input $candidate; break }
    }
    if {$input eq ""} { return "" }
    set iterm $input
  }
  return ""
}

# sort the top's own scan flops into their domains by place
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chain_plan $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend domain_flops $root [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}

dict for {domain chains} $scan_chain_plan {
  if {![dict exists $domain_flops $domain]} { error "scan_stitch: no scan flops on $domain" }
  set flops [lsort -real -index 0 [dict get $domain_flops $domain]]
  set count [llength $flops]
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]

    # take an equal share, west to east, in strips run up and down
    set members [lrange $flops [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]
    set west [lindex $members 0 0]
    set east [lindex $members end 0]
    set strips [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $scan_strip_width))))}]
    set strips [expr {min($strips, max(1, [llength $members]))}]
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
    while {$last > 0 && [string match $sync_first_stage [[lindex $order $last] getName]]} { incr last -1 }
    if {$last != [llength $order] - 1} {
      set order [linsert [lreplace $order $last $last] end [lindex $order $last]]
    }

    # stitch QN to SI along the order
    set previous [scan_net_of [$block findBTerm "${scan_in_port}\[$chain\]"] "${scan_in_port}\[$chain\]"]
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
      $scan_input connect $previous
      set previous [scan_net_of [$flop findITerm QN] "[$flop getName]_scan_q"]
    }

    # replace the port's constant driver with a buffer from the last flop
    set port [$block findBTerm "${scan_out_port}\[$chain\]"]
    set port_net [scan_net_of $port "${scan_out_port}\[$chain\]"]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} { error "scan_stitch: [$port getName] has a load inside the top" }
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
    set region [$block findRegion $scan_out_region]
    if {$region eq "NULL"} { error "scan_stitch: no region $scan_out_region for the port drivers" }
    $region addInst $buffer
    set region_box [lindex [$region getBoundaries] 0]
    set pin_box [$port getBBox]
    $buffer setLocation [expr {min([$pin_box xMin], [$region_box xMax] - 2 * $dbu)}] \
        [expr {min([$pin_box yMin], [$region_box yMax]) - 2 * $dbu}]
    puts "scan_stitch: chain $chain on $domain holds [llength $order] flops in $strips strips, ends on [[lindex $order end] getName]"
  }
}
global_connect
