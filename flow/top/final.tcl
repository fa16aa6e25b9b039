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
source $::env(TIMING_TABLES)
source $::env(FLOW_DIR)/common/wire_rc.tcl

# Write the database, DEF and netlist first, because extraction drops the
# router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Extract the DEF in OpenROAD, as sign-off does, because the router's own
# extraction reads about 10% more capacitance. The kit's rules hold one RC
# model, so the SPEF of each corner is a copy of the same extraction.
set ::env(EXTRACT_DEF) $results/6_final.def
set ::env(EXTRACT_SPEF) $results/6_final_slow.spef
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec {*}$::env(SPEF_EXTRACT) >@ stdout 2>@ stderr
file copy -force $results/6_final_slow.spef $results/6_final_fast.spef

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

# Estimate the static drop from the bump sources. The analysis stops on a
# layer without resistance. The fitted wire models cover the routing
# layers only, so M1, V7 and V8 take the kit's values here, and M8 and M9,
# which the platform leaves at zero, the extraction rules' values.
set_layer_rc -layer M1 -resistance 7.04175e-2
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(POWER_SOURCES_DIR)/$net.vsrc -corner slow
}
