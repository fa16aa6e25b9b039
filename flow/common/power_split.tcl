# Flop clock-pin power

# read the typical libraries, the layout and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# apply the port constraints and the workload activity of sign-off
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)

# collect the flops and latches
set flops {}
foreach inst [sta::network_leaf_instances] {
  if {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} [get_property $inst ref_name]]} {
    lappend flops $inst
  }
}
puts "power_split: [llength $flops] flops"

# record each flop's power as annotated
set full [dict create]
foreach inst $flops {
  dict set full [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
}

# read the duties first, because each change of activity makes the next
# read propagate the whole design again
set stills {}
foreach inst $flops {
  foreach port {D SI SE QN Q} {
    set pin [get_pins -quiet [get_full_name $inst]/$port]
    if {$pin ne ""} {
      lappend stills $pin [lindex [get_property $pin activity] 1]
    }
  }
}

# still the data and output pins, keeping each pin's duty
foreach {pin duty} $stills {
  set_power_activity -pins $pin -density 0 -duty $duty
}
puts "power_split: [expr {[llength $stills] / 2}] pins stilled"

# write both figures of every flop
set table [open $::env(REPORT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tclock_total_w"
set clock_sum 0.0
set full_sum 0.0
foreach inst $flops {
  set name [get_full_name $inst]
  set left [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
    {*}[dict get $full $name] {*}$left] \t]
  set clock_sum [expr {$clock_sum + [lindex $left 0] + [lindex $left 1]}]
  set full_sum [expr {$full_sum + [lindex [dict get $full $name] 3]}]
}
close $table
puts [format "power_split: flops %.4f mW, of which clock pins %.4f mW" \
  [expr {$full_sum * 1e3}] [expr {$clock_sum * 1e3}]]
