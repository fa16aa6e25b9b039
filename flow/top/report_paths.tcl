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
