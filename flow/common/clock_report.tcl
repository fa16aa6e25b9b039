# Clock tree report

set design $::env(DESIGN_NAME)
set corner [string tolower $::env(CORNER)]
set report_file $::env(REPORT)
file delete -force $report_file

# Keep each figure for the report, and print it
set figures [dict create design $design corner $corner]
proc figure {key value} {
    dict set ::figures $key $value
    puts "clock_report: $::design $::corner $key $value"
}

# Check the inputs
foreach name {IN_DB SPEF SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq "" || ![file readable $::env($name)]} {
        error "clock_report: $name names no readable file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    }
}
set libs [concat $::env(LIB_FILES) [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : {}}]]
if {![llength $::env(LIB_FILES)]} { error "clock_report: LIB_FILES is empty" }
foreach lib $libs {
    if {![file readable $lib]} { error "clock_report: no readable Liberty file $lib" }
}
set clock_names $::env(CLOCKS)
if {![llength $clock_names]} { error "clock_report: CLOCKS names no clock" }
set macro_pins [expr {[info exists ::env(CLOCK_MACROS)] ? $::env(CLOCK_MACROS) : {}}]
if {[llength $macro_pins] % 3} { error "clock_report: CLOCK_MACROS is not a list of clock, master and pin" }
set macro_masters [lmap {name master pin_name} $macro_pins { set master }]

# Read this corner's libraries and the routed layout
puts "clock_report: $design $corner reading [llength $libs] Liberty files and $::env(IN_DB)"
foreach lib $libs { read_liberty $lib }
read_db $::env(IN_DB)
figure database $::env(IN_DB)
if {[sta::time_sta_ui 1e-12] != 1.0} { error "clock_report: the time unit is not 1 ps" }

# Read the extracted wires, then the constraints with the trees built
puts "clock_report: $design $corner reading $::env(SPEF)"
source $::env(TIMING_TABLES)
source $::env(FLOW_DIR)/common/wire_rc.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
figure spef $::env(SPEF)

# Stop on a net without parasitics. A driver with no load, such as an unused
# output, may go without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "clock_report: no driver counts in the annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net] || $net eq "NULL"} continue
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} { lappend loaded $name }
}
if {[llength $loaded] || $partial} {
    error "clock_report: [llength $loaded] loaded drivers lack parasitics and $partial are partly annotated,\
        first [join [lrange $loaded 0 4] {, }]"
}
figure unannotated_drivers_without_load $unannotated

# Return the rising clock arrival at a pin, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
        error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Measure insertion delay and skew at the registers of each clock. Macros
# are no registers here, and their clock pins are reported on their own below.
set means [dict create]
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} { error "clock_report: the constraints define no clock $name" }
    if {![get_property $clock is_propagated]} { error "clock_report: clock $name is not propagated" }
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]
            || [get_property $cell ref_name] in $macro_masters} continue
        lappend times [list [arrival $pin] [get_full_name $pin]]
    }
    if {![llength $times]} { error "clock_report: clock $name reaches no register" }
    set times [lsort -real -index 0 $times]
    set values [lmap item $times { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $name $mean
    figure ${name}_registers [llength $values]
    figure ${name}_insertion_min_ps [format %.1f [lindex $values 0]]
    figure ${name}_insertion_mean_ps [format %.1f $mean]
    figure ${name}_insertion_max_ps [format %.1f [lindex $values end]]
    figure ${name}_skew_ps [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]
    figure ${name}_earliest [lindex $times 0 1]
    figure ${name}_latest [lindex $times end 1]
    puts [format "clock_report: %s %s %s at %d registers, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
        $design $corner $name [llength $values] [lindex $values 0] $mean [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Measure the macros' clock pins against the mean arrival at their clock's registers
foreach {name master pin_name} $macro_pins {
    if {![dict exists $means $name]} { error "clock_report: $master/$pin_name is on $name, which CLOCKS does not name" }
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $cells]} { error "clock_report: $design holds no $master" }
    set values {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
        if {![llength $pin]} { error "clock_report: [get_full_name $cell] has no pin $pin_name" }
        lappend values [arrival $pin]
    }
    set values [lsort -real $values]
    set mean [dict get $means $name]
    figure ${master}_${pin_name}_pins [llength $values]
    figure ${master}_${pin_name}_min_ps [format %.1f [lindex $values 0]]
    figure ${master}_${pin_name}_max_ps [format %.1f [lindex $values end]]
    figure ${master}_${pin_name}_spread_ps [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]
    figure ${master}_${pin_name}_offset_min_ps [format %.1f [expr {[lindex $values 0] - $mean}]]
    figure ${master}_${pin_name}_offset_max_ps [format %.1f [expr {[lindex $values end] - $mean}]]
    puts [format "clock_report: %s %s %s at %d %s/%s pins, %.1f to %.1f ps, %+.1f to %+.1f ps against the registers' mean" \
        $design $corner $name [llength $values] $master $pin_name [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values 0] - $mean}] [expr {[lindex $values end] - $mean}]]
}

# Write the report, one figure a line
set channel [open $report_file.new w]
dict for {key value} $figures { puts $channel "$key $value" }
close $channel
file rename -force $report_file.new $report_file
puts "clock_report: $design $corner report in $report_file"
