# egc_top final views

set flow_dir [file dirname [info script]]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
source $flow_dir/report_paths.tcl
source $flow_dir/corners.tcl

# Read the routed layout
read_db $results/5_2_route.odb
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the database, DEF and netlist first, because extraction drops the
# router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Extract the wires. The kit's rules hold one RC model, so the SPEF of each
# corner comes from the same extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $results/6_final_$corner.spef
}

# Time each corner on its own SPEF
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final_$corner.spef
}
report_corner_slacks final
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_latencies final
write_worst_paths $reports/6_final_worst.tsv worst
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/6_final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.txt
report_design_area

# Estimate the static drop from the bump sources. The platform gives M8
# and M9 no resistance, which stops the analysis, so they get the
# extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(POWER_SOURCES_DIR)/$net.vsrc -corner slow
}
