# egc_tile clock tree

source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/open_stage.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl

estimate_parasitics -placement

# build the tree from clk_core for power, with the gated branches balanced against the rest
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_tree_cells -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew
report_cts -out_file $::env(REPORTS)/cts.txt

# read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_cts_tree

# mend slew and load, then setup on RVT and LVT
repair_design
repair_timing -setup
report_corners 4_cts_setup

# free SLVT only if setup still misses, and hold it under its cap
if {[worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  set_dont_use $dont_use
  repair_timing -setup
  source $::env(FLOW_DIR)/common/vt_cap.tcl
  set_dont_use $slvt_cells
}

# repair hold at both corners, with the margin for flat timing
repair_timing -hold -hold_margin $hold_margin
report_corners 4_cts_hold

# legalize
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts
report_design_area

write_db $::env(OUT_DB)
