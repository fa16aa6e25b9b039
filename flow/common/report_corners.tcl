# Timing by corner

# print the setup and hold slack of each corner on one line each
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# write the worst paths of each corner and the clock tree figures
proc report_stage {stage} {
  set reports $::env(REPORTS)
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  foreach corner {slow fast} {
    puts "$stage: clock tree at the $corner corner"
    report_clock_skew -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
  }
  report_corners $stage
  report_vt $stage
}

# print the share of each threshold voltage, fillers, taps and decaps left out
proc report_vt {stage} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  puts [format "%s: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $stage $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}
