# Worst-path tables

proc cell_stages {path_end} {
    set stages 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] eq "output"} { incr stages }
    }
    return $stages
}

# Write one line for each of the worst setup paths, and print them
proc write_worst_paths {file label {count 30}} {
    set paths [find_timing_paths -path_delay max -group_path_count $count -unique_paths_to_endpoint -sort_by_slack]
    set table [open $file w]
    puts $table "slack_ps\tstages\tstartpoint\tendpoint"
    foreach path_end [lrange $paths 0 [expr {$count - 1}]] {
        set line [format "%.1f\t%d\t%s\t%s" [get_property $path_end slack] [cell_stages $path_end] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        puts $table $line
        puts "$label: $line"
    }
    close $table
}

# Print the worst setup and hold slack at each corner, and return the
# worst of both corners as a dict
proc report_corner_slacks {label} {
    set worst [dict create setup_ps 1e9 hold_ps 1e9]
    foreach corner {slow fast} {
        set figures {}
        foreach side {max min} check {setup hold} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} { error "$label: no $check path at the $corner corner" }
            set slack [get_property [lindex $paths 0] slack]
            dict set worst ${check}_ps [expr {min([dict get $worst ${check}_ps], $slack)}]
            lappend figures [format "%s %.1f ps" $check $slack]
        }
        puts "$label: $corner [join $figures {, }]"
    }
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "%s: setup TNS %.1f ps, hold TNS %.1f ps" $label $setup_tns $hold_tns]
    dict set worst setup_tns_ps $setup_tns
    return $worst
}

# Rising clock arrival at a pin, midway between early and late, as the
# port budgets count it
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_arrival: no rising clk_core arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Print the clock arrivals at the SRAMs and the tiles against the flops' mean
proc report_clock_latencies {label} {
    set flop_pins {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni {fakeram_256x64 egc_tile}} { lappend flop_pins $pin }
    }
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk_core $corner]
        set arrivals [lsort -real [lmap pin $flop_pins { clock_arrival $pin $corner }]]
        puts [format "%s: %s flops' clock %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $label $corner \
            [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        foreach {kind master pin_name} {SRAM fakeram_256x64 clk tile egc_tile clk_core} {
            set arrivals {}
            foreach cell [get_cells -filter "ref_name == $master" *] {
                foreach pin [get_pins -of_objects $cell] {
                    if {[get_property $pin lib_pin_name] eq $pin_name} { lappend arrivals [clock_arrival $pin $corner] }
                }
            }
            set arrivals [lsort -real $arrivals]
            puts [format "%s: %s flops' mean %.1f ps, %s pins %.1f to %.1f ps, offset %.1f to %.1f ps" \
                $label $corner $mean $kind [lindex $arrivals 0] [lindex $arrivals end] \
                [expr {[lindex $arrivals 0] - $mean}] [expr {[lindex $arrivals end] - $mean}]]
        }
        report_clock_latency -corner $corner -digits 1
    }
    report_clock_skew -digits 1
}
