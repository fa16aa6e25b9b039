# Flow guard after global placement

set guard_faults 0

# constraints that match nothing
foreach query $::guard_unmatched {
  puts "guard: FAIL constraint matches nothing: $query"
  incr guard_faults
}

# unconstrained endpoints
set guard_report $::env(REPORTS)/guard_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $guard_report
if {[file size $guard_report] > 0} {
  puts "guard: FAIL unconstrained endpoints, see $guard_report"
  incr guard_faults
}

# macros inside the core, apart from each other
set guard_block [ord::get_db_block]
set guard_core [$guard_block getCoreArea]
set guard_macros {}
foreach inst [$guard_block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend guard_macros $inst }
}
foreach inst $guard_macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$guard_core xMin] || [$box yMin] < [$guard_core yMin] \
      || [$box xMax] > [$guard_core xMax] || [$box yMax] > [$guard_core yMax]} {
    puts "guard: FAIL macro [$inst getName] is not fixed inside the core"
    incr guard_faults
  }
}
for {set i 0} {$i < [llength $guard_macros]} {incr i} {
  set a [[lindex $guard_macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $guard_macros]} {incr j} {
    set b [[lindex $guard_macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "guard: FAIL macros [[lindex $guard_macros $i] getName] and [[lindex $guard_macros $j] getName] overlap"
      incr guard_faults
    }
  }
}

# every supply pin on its net, and the grid of each supply net in one piece;
# cells join the rails only once they are legalized, so the grid alone is checked here
foreach inst [$guard_block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "guard: FAIL supply pin [$inst getName]/[$mterm getName] is unconnected"
      incr guard_faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "guard: FAIL supply net $net: $message"
    incr guard_faults
  }
}

if {$guard_faults > 0} {
  error "guard: $guard_faults faults"
}
puts "guard: PASS constraints, endpoints, macros and supplies"
