# egc_tile detailed placement

source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/open_stage.tcl

# legalize, then shorten wires
detailed_placement
improve_placement
check_placement

# report the placed tile's timing
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
