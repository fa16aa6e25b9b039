# gatesyn synthesis of one level

# take a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
set_thread_count [setting SYNTH_THREADS 4]

# read the libraries, macros last because the first sets the units
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS none] {
  if {$lib ne "none"} { read_liberty $lib }
}
foreach lef [setting SYNTH_LEFS none] {
  if {$lef ne "none"} { read_lef $lef }
}
set_dont_use [setting SYNTH_DONT_USE none]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# read the sources
set options [list -top $top]
foreach dir [setting SYNTH_INCLUDE none] {
  if {$dir ne "none"} { lappend options -include $dir }
}
foreach module [setting SYNTH_BLACKBOXES none] {
  if {$module ne "none"} { lappend options -blackbox $module }
}
read_rtl {*}$options {*}[setting SYNTH_RTL]

# Keep every register of the RTL with its own polarity, so that the
# sign-off rtl check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn register enables into clock gates where SYNTH_CLOCK_GATE names the
# cell; registers behind an instantiated gate keep it alone.
set gate_cell [setting SYNTH_CLOCK_GATE none]
if {$gate_cell ne "none"} {
  unset_dont_use $gate_cell
  set_clock_gating -cells $gate_cell -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 4] \
    -max_bits [setting SYNTH_CLOCK_GATE_MAX_BITS 32] -not_behind_gates
}

# set the variables of SYNTH_VARS and read the constraints
foreach word [setting SYNTH_VARS none] {
  if {$word ne "none"} { set ::[lindex [split $word =] 0] [lindex [split $word =] 1] }
}
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep every instantiated clock gate, also one that is always enabled.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# synthesize
set stages [setting SYNTH_STAGES none]
if {$stages ne "none"} {
  file delete -force $stages
  synthesize -stages $stages
} else {
  synthesize
}

# write the reports and the netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist [setting SYNTH_OUT]
