# egc_tile functional constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# clk_core
set period 892.85
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional mode. The layout flow sets ::scan_en_free to
# leave it free, so that the shift paths get their hold repair there too.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# ports
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set chain_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend chain_inputs $port }
}
set chain_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend chain_outputs $port }
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# chain buses, west in and east out
# The path inside the tile on each edge gets 40% of the period, and the
# neighbour's register and the channel the other 60%.
set outside [at_mean_arrival clk_core]
set edge_budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $edge_budget $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $edge_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# scan ports on the south edge, with the chain budget
set_input_delay {*}$outside -max $edge_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $edge_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
