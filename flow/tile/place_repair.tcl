# egc_tile placement repair

source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/open_stage.tcl

# buffer the ports, then mend slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Repair setup on RVT and LVT first, then free SLVT for the paths that still
# miss, and hold SLVT under its cap by swapping back where slack allows.
repair_timing -setup
report_worst_slack -max -digits 1
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup
report_worst_slack -max -digits 1
source $::env(FLOW_DIR)/common/vt_cap.tcl
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_DB)
