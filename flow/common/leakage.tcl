# Leakage at the typical corner

# read the typical libraries and the database
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# report power and pick the leakage of the total row
report_power > $::env(REPORT)
set leakage ""
set handle [open $::env(REPORT)]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "Total" && [llength $line] >= 5} {
    set leakage [lindex $line 3]
  }
}
close $handle
if {$leakage eq "" || ![string is double -strict $leakage]} {
  error "leakage: no total row in $::env(REPORT)"
}
puts [format "leakage: %.2f uW at TT, %s" [expr {$leakage * 1e6}] $::env(IN_DB)]
