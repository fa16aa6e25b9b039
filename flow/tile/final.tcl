# egc_tile final views

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/open_stage.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl

# Write the database and DEF first, because extraction drops the router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# Extract the DEF in OpenROAD, as sign-off does. The router's own extraction
# of the same DEF gave 10% more capacitance, and none of its options closed that.
# The kit's rules hold one RC model, so one extraction serves every corner.
set ::env(EXTRACT_DEF) $::env(OUT_DEF)
set ::env(EXTRACT_SPEF) $::env(OUT_SPEF)
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEFS)]
exec {*}$::env(SPEF_EXTRACT) >@ stdout 2>@ stderr

# time the routed tile on its extracted wires, which the timer sees only once read back
read_spef $::env(OUT_SPEF)
report_stage 6_final
report_design_area
report_clock_min_period -scale_port_delays
