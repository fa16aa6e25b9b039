# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Each plain flop becomes the scan flop of its size and Vt, under its own name,
# with SE on scan_en. The masters differ in their pins, so the instance is made anew.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan_swap: no scan twin of $master_name" }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect

# Synthesis gives the clock gates that it infers a test enable tied low.
# Put each on scan_en, as the instantiated gates are, so that the shift
# clocks every flop behind a gate.
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set joined 0
set tie_nets {}
foreach gate $gates {
  set test_pin [$gate findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable_net} continue
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]} {
    error "scan_swap: [$gate getName]/SE is on [$net getName], which no tie-low cell alone drives"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable_net
  lappend tie_nets $net
  incr joined
}

# drop the tie cells that now drive nothing
set dropped 0
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "scan_swap: $joined inferred clock gates put on $scan_enable_port, $dropped tie cells dropped"

# check that every gate's test enable is on scan_en
foreach gate $gates {
  if {[[$gate findITerm SE] getNet] ne $scan_enable_net} {
    error "scan_swap: [$gate getName]/SE is not on $scan_enable_port"
  }
}

# check that no plain flop is left
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} { error "scan_swap: [$inst getName] is a $master_name, which has no scan twin" }
}
puts "scan_swap: $swapped flops now scan flops"
