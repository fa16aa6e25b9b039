# egc_tile detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/open_stage.tcl
set reports $::env(REPORTS)

# start only from global routes that meet hold and nearly meet setup
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "5_2_route: global routes at setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -$route_setup_floor || $hold_slack < 0} {
  error "5_2_route: timing on the global routes is too far from met to route in detail"
}

# route on the guides of the stage before
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair setup and hold on extracted wires, routing each round again. This
# extraction is the router's own, which reads about 10% more wire capacitance
# than sign-off's and has no option to scale it down, so setup here stays
# pessimistic by that much. The final stage extracts as sign-off does.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
puts [format "5_2_route: extracted, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# The kit has no antenna rules and no diode, so a violation here stops the stage.
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "5_2_route: $antennas antenna violations"
if {$antennas > 0} {
  error "5_2_route: $antennas antenna violations, see $reports/antennas.rpt"
}

# fill the rows and join the fillers to the rails
filler_placement $filler_cells
global_connect
check_placement

# count what the router's checker finds on the filled layout
drt::check_drc -output_file $reports/route_check.rpt
puts "5_2_route: wiring faults [check_wiring]"

write_db $::env(OUT_DB)
