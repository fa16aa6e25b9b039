# Vt recovery by slack

# Every endpoint keeps at least this much setup slack, or all that it had if
# less, the margin that the ECO's sign-off configuration holds as a goal.
# Hold keeps the flow's hold margin, or its start if less.
set setup_margin 5.0
set hold_floor 10.0
set first_batch 256
set largest_batch 4096
set reports $::env(REPORTS)

# read both corners and the routed layout
define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
if {[info exists ::env(IN_DEF)]} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(IN_DEF)
} else {
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set db [ord::get_db]

# Read the wires before the constraints, so that the port budgets count
# from the clock arrival on the extracted wires, as sign-off does.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# Time the functional mode with scan_en free, so that hold covers the
# shift paths too. Setup from scan_en belongs to the shift mode's period.
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
set_false_path -setup -from [get_ports scan_en]
source $::env(TIMING_TABLES)
source $::env(FLOW_DIR)/common/wire_rc.tcl

# print the slack of each corner
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "vt_swap: %s %s setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps TNS %.2f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

report_slack start

# Setup is held against the margin on every endpoint, those of the bounded
# crossings too, which clock uncertainty does not reach.
proc setup_shortfall {} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + $::setup_margin - [get_property $path slack]}]
  }
  return $total
}

# timing figures that a batch must keep
proc timing_state {} {
  dict create setup_wns [worst_slack -max] setup_shortfall [setup_shortfall] \
    hold_wns [worst_slack -min] hold_tns [total_negative_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

set start [timing_state]
set floors [dict create \
  setup_wns [expr {min($setup_margin, [dict get $start setup_wns]) - 0.01}] \
  hold_wns [expr {min($hold_floor, [dict get $start hold_wns]) - 0.01}] \
  hold_tns [expr {[dict get $start hold_tns] - 0.01}]]
puts [format "vt_swap: setup held %.1f ps over the constraints, %.2f ps short at the start; floors %s" \
  $setup_margin [dict get $start setup_shortfall] $floors]

# the first figure that a batch cost, or "" if it cost none
proc timing_cost {} {
  set now [timing_state]
  foreach key {setup_wns hold_wns hold_tns} {
    if {[dict get $now $key] < [dict get $::floors $key]} { return [lindex [split $key _] 0] }
  }
  if {[dict get $now setup_shortfall] > [dict get $::start setup_shortfall] + 0.01} { return setup }
  foreach key {slew capacitance fanout} {
    if {[dict get $now $key] > [dict get $::start $key]} { return $key }
  }
  return ""
}

# worst setup slack through a cell's outputs
proc output_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
  }
  return $slack
}

# the twin one Vt up, or "" for RVT
proc twin {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} up] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} up]} {
    return [$::db findMaster $up]
  }
  return ""
}

# sort the cells: candidates, and those that stay for a reason of their own
set candidates {}
set start_master [dict create]
set reason [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(L|SL)$} $name]} continue
  dict set start_master $inst $name
  set sta_inst [sta::db_inst_to_sta $inst]
  if {[$inst isDoNotTouch]} {
    dict set reason $inst dont_touch
  } elseif {1 in [lmap pin [get_pins -of_objects $sta_inst] { sta::is_clock $pin }]} {
    dict set reason $inst clock
  } elseif {[twin $master] eq ""} {
    dict set reason $inst no_twin
  } else {
    lappend candidates $inst
  }
}
puts "vt_swap: [dict size $start_master] LVT and SLVT cells, [llength $candidates] candidates"

# Try a batch; undo it if it costs timing, and try each half on its own.
set evaluations 0
proc try_batch {cells} {
  incr ::evaluations
  set masters [lmap inst $cells { $inst getMaster }]
  foreach inst $cells { $inst swapMaster [twin [$inst getMaster]] }
  set cost [timing_cost]
  if {$cost eq ""} { return $cells }
  foreach inst $cells master $masters { $inst swapMaster $master }
  if {[llength $cells] == 1} {
    dict set ::reason [lindex $cells 0] $cost
    return {}
  }
  set middle [expr {[llength $cells] / 2}]
  concat [try_batch [lrange $cells 0 [expr {$middle - 1}]]] [try_batch [lrange $cells $middle end]]
}

# Each pass moves every candidate one Vt up, from the most slack down.
# A cell that reached LVT from SLVT comes back in the next pass.
set pass 0
while {[llength $candidates]} {
  incr pass
  set ranked [lsort -real -decreasing -index 0 [lmap inst $candidates { list [output_slack $inst] $inst }]]
  set queue [lmap entry $ranked { lindex $entry 1 }]
  set next {}
  set size $first_batch
  set swapped 0
  while {[llength $queue]} {
    set batch {}
    foreach inst [lrange $queue 0 [expr {$size - 1}]] {
      if {[output_slack $inst] < $setup_margin} {
        dict set reason $inst slack
      } else {
        lappend batch $inst
      }
    }
    set queue [lrange $queue $size end]
    if {![llength $batch]} continue
    set kept [try_batch $batch]
    incr swapped [llength $kept]
    foreach inst $kept {
      if {[twin [$inst getMaster]] ne ""} { lappend next $inst }
    }
    set size [expr {[llength $kept] == [llength $batch] ? min(2 * $size, $largest_batch) : max($size / 2, 8)}]
    puts [format "vt_swap: pass %d, %d of %d kept, %d left, setup WNS %.2f ps" \
      $pass [llength $kept] [llength $batch] [llength $queue] [worst_slack -max]]
  }
  puts "vt_swap: pass $pass moved $swapped cells one Vt up"
  set candidates $next
}
puts "vt_swap: $evaluations timing updates"

report_slack after

# count the moves
set moves [dict create]
dict for {inst from} $start_master {
  set to [[$inst getMaster] getName]
  set key "[regsub {.*_ASAP7_75t_} $from {}] to [regsub {.*_ASAP7_75t_} $to {}]"
  dict incr moves $key
}
dict for {key count} $moves { puts "vt_swap: $key: $count cells" }

# Write every cell still LVT or SLVT, with why it stays, its slack and the
# endpoint of its worst setup path.
set table [open $reports/vt_kept.tsv w]
puts $table "cell\tmaster\treason\tslack_ps\tendpoint"
set kept_count 0
dict for {inst from} $start_master {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
  incr kept_count
  set slack [output_slack $inst]
  set endpoint ""
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {[llength $path]} { set endpoint [get_full_name [get_property [lindex $path 0] endpoint]] }
  }
  if {![dict exists $reason $inst]} { error "vt_swap: [$inst getName] stays $master with no reason" }
  puts $table [format "%s\t%s\t%s\t%.2f\t%s" [$inst getName] $master [dict get $reason $inst] $slack $endpoint]
}
close $table
puts "vt_swap: $kept_count cells stay LVT or SLVT, listed in $reports/vt_kept.tsv"

# Write the database and DEF first, because extraction drops the router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# Extract the DEF in OpenROAD, as the final stages do. One extraction
# serves every corner, so the other SPEFs are copies of the first.
set ::env(EXTRACT_DEF) $::env(OUT_DEF)
set ::env(EXTRACT_SPEF) [lindex $::env(OUT_SPEFS) 0]
if {[info exists ::env(LEF_FILES)]} {
  set ::env(EXTRACT_LEFS) $::env(LEF_FILES)
} else {
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEFS)]
}
exec {*}$::env(SPEF_EXTRACT) >@ stdout 2>@ stderr
foreach spef [lrange $::env(OUT_SPEFS) 1 end] { file copy -force $::env(EXTRACT_SPEF) $spef }

# time again on the new extraction
read_spef -corner slow [lindex $::env(OUT_SPEFS) 0]
read_spef -corner fast [lindex $::env(OUT_SPEFS) end]
report_slack extracted
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -digits 2 > $reports/vt_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 2 > $reports/vt_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/vt_drv.txt
