# Leakage by group

# read the libraries of one corner and the layout
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# write the power report with enough digits for a difference
report_power -digits 6 > $::env(REPORT)

# print the leakage of the cells and of the macros
set leakage [dict create]
set handle [open $::env(REPORT)]
foreach line [split [read $handle] \n] {
  set group [lindex $line 0]
  if {$group in {Sequential Combinational Clock Macro Pad Total} && [string is double -strict [lindex $line 3]]} {
    dict set leakage $group [expr {[lindex $line 3] * 1e6}]
  }
}
close $handle
foreach group {Macro Total} {
  if {![dict exists $leakage $group]} { error "leakage: no $group row in $::env(REPORT)" }
}
puts [format "leakage: total %.4f uW, cells %.4f uW, macros %.4f uW, %s" [dict get $leakage Total] \
  [expr {[dict get $leakage Total] - [dict get $leakage Macro]}] [dict get $leakage Macro] $::env(IN_DB)]
