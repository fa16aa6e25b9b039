# egc_top global routing

set flow_dir [file dirname [info script]]
set reports $::env(REPORTS_DIR)
source $flow_dir/report_paths.tcl
source $flow_dir/corners.tcl

# Read the clock tree stage
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(TIMING_TABLES)
source $::env(FLOW_DIR)/common/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep the buffers that the flow placed by hand at the ports and the SRAM clocks
set_dont_touch [get_cells {port_buffer* sram_clock_buffer*}]

# Route on the gcell grid, keeping the result even where it overflows, so
# that the congestion report can be read before detailed routing
global_route -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slacks grt_first

# Repair on the global routes, then place and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
set congestion_report $reports/5_1_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# Save the global routes
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# Count the overflowing gcell edges, of which the router writes a report
# only where there are some, and leave the summary for detailed routing
set overflow 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow [regexp -all {violation type} [read $handle]]
    close $handle
}
estimate_parasitics -global_routing
set slacks [report_corner_slacks grt]
set summary [open $reports/5_1_grt_summary.txt w]
puts $summary "overflow $overflow"
puts $summary [format "setup_ps %.1f" [dict get $slacks setup_ps]]
puts $summary [format "hold_ps %.1f" [dict get $slacks hold_ps]]
close $summary
puts "grt: $overflow overflowing gcell edges"

# Report timing and limits
write_worst_paths $reports/5_1_grt_worst.tsv worst
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/5_1_grt_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.txt
report_design_area
