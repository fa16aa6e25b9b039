# Power estimate of a routed layout on the activity of an earlier sign-off run
#
# Sign-off's power check simulates the routed netlist on the workload, which
# takes a quarter of an hour a level. This session reads that run's activity
# file instead and sets it on every pin of the new layout that has the same
# name. Pins that the new layout added or renamed, such as the cells of a new
# clock tree or new repair buffers, take the activity that the timer
# propagates from their inputs: a tree buffer switches as the clock or clock
# gate that drives it. Run in OpenROAD.
#
# Environment: LIB_FILES (TT Liberty, the macros' views last), LEF_FILES,
# DEF, SPEF, PORTS_SDC (the run's port loads), ACTIVITY (the run's activity
# file), CLOCKS (name and period in ns, pairs), REPORT (instance table).

foreach name {LIB_FILES LEF_FILES DEF SPEF PORTS_SDC ACTIVITY CLOCKS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_estimate: $name is not set" }
}
foreach name {DEF SPEF PORTS_SDC ACTIVITY} {
    if {![file readable $::env($name)]} { error "power_estimate: $name names no readable file ($::env($name))" }
}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach {clock period} $::env(CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
source $::env(PORTS_SDC)

# The activity file gives transitions a second and the share of time high,
# for a pin as INSTANCE.PIN and for a port by its name.
namespace eval ::so {}
source $::env(ACTIVITY)
# Names are looked up in a table of the layout's own pins and ports, since a
# search for a name that is not there reads the whole design.
set pins [dict create]
foreach inst [get_cells *] {
    set inst_name [string map {\\ {}} [get_full_name $inst]]
    foreach pin [get_pins -quiet -of_objects $inst] {
        dict set pins "$inst_name.[get_property $pin lib_pin_name]" $pin
    }
}
set ports [dict create]
foreach port [get_ports *] { dict set ports [get_full_name $port] $port }
set found 0
set absent 0
foreach {name value} [array get ::so::activity] {
    lassign $value density duty
    set density [expr {$density * 1e-9}]
    set key [string map {\\ {}} $name]
    if {[dict exists $pins $key]} {
        set_power_activity -pins [dict get $pins $key] -density $density -duty $duty
        incr found
    } elseif {[dict exists $ports $key]} {
        if {![llength [get_clocks -quiet $key]]} {
            set_power_activity -input_ports [dict get $ports $key] -density $density -duty $duty
        }
        incr found
    } else {
        incr absent
    }
}
if {!$found} { error "power_estimate: no name of the activity file is in the layout" }
puts "power_estimate: activity of $found pins and ports set, $absent names not in this layout"

# One line an instance, and totals by group
set groups [dict create]
set table [open $::env(REPORT) w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {[string match clkbuf* $name] || [string match clkload* $name]} {
        set group clock_tree
    } elseif {[string match ICG* $cell]} {
        set group clock_gates
    } elseif {[string match *DF* $cell]} {
        set group registers
    } elseif {$cell eq "egc_tile" || [string match fakeram* $cell]} {
        set group $cell
    } else {
        set group logic
    }
    puts $table [join [list $name $cell $group {*}$power] \t]
    dict set groups $group count [expr {[dict exists $groups $group count] ? [dict get $groups $group count] + 1 : 1}]
    set sum [expr {[dict exists $groups $group mw] ? [dict get $groups $group mw] : 0.0}]
    dict set groups $group mw [expr {$sum + [lindex $power 3] * 1e3}]
}
close $table
set total 0.0
dict for {group data} $groups {
    puts [format "power_estimate: %-14s %6d cells %8.4f mW" $group [dict get $data count] [dict get $data mw]]
    set total [expr {$total + [dict get $data mw]}]
}
puts [format "power_estimate: total %.4f mW" $total]
