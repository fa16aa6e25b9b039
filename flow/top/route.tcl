# egc_top detailed routing

set flow_dir [file dirname [info script]]
set reports $::env(REPORTS_DIR)
source $flow_dir/corners.tcl

# Route in detail only from global routes without overflow, with setup
# missed by at most 2% of the period and hold by at most 5 ps, as the
# global routing stage left them in its summary
set summary [open $reports/5_1_grt_summary.txt]
foreach line [split [read $summary] \n] {
    if {[llength $line] == 2} { set grt([lindex $line 0]) [lindex $line 1] }
}
close $summary
set least_setup -18.0
set least_hold -5.0
puts "route: global routes with $grt(overflow) overflowing gcell edges, setup $grt(setup_ps) ps, hold $grt(hold_ps) ps"
if {$grt(overflow) > 0} { error "route: the global routes overflow, see $reports/5_1_congestion.rpt" }
if {$grt(setup_ps) < $least_setup || $grt(hold_ps) < $least_hold} {
    error "route: timing on the global routes is too far from met for detailed routing"
}

# Read the global routes
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(TIMING_TABLES)
source $::env(FLOW_DIR)/common/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Route, and keep the violations of the last pass
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# Fill the rows, which the kit's deck needs, with fillers of each
# threshold voltage
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Join the fillers' supplies. The saved database holds no connection rules,
# and without these every filler was left off VDD and VSS.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Save the routed layout
write_db $::env(RESULTS_DIR)/5_2_route.odb
