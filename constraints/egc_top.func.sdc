# egc_top functional mode

# Clocks
create_clock -name clk_core -period 892.85 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is low in functional mode. A layout step can set ::scan_en_free to
# leave it free, so that the shift paths get their hold repair there too.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Setup from scan_en is not a functional path: this mode holds scan_en
    # at 0, and the shift mode times the same paths at the shift period.
    # The layout steps that free scan_en time only its hold, which the
    # shift mode shares. Sign-off never takes this branch.
    set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a single typical view, so its arcs get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# Cell stream, west
set cell_inputs [get_ports {cell_valid[*] cell_data[*] cell_first cell_last}]
set_input_delay {*}$core_edge -max 360 $cell_inputs
set_input_delay {*}$core_edge -min 0 $cell_inputs

# Cluster stream, east
set cluster_outputs [get_ports {clus_valid clus_data[*] clus_last}]
set_output_delay {*}$core_edge -max 450 $cluster_outputs
set_output_delay {*}$core_edge -min 0 $cluster_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 4000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 4000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# scan_en is held above, and its delay serves a run that frees it
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Scan inputs carry no data in this mode, which gives them no budget, so
# they are bounded like asynchronous inputs, to one clk_core period, the
# shorter of the chains' two clocks.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 892.85
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Unused scan inputs need no hold check in this mode.
    set_false_path -hold -from [get_ports {scan_in[*]}]
} else {
    # The layout steps give each scan input the shift mode's hold budget,
    # 0 ps from its chain's clock, so that hold repair reaches the first
    # flop of every chain. The last chain runs on clk_cfg.
    set cfg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
    for {set chain 0} {$chain < $cfg_chain} {incr chain} {
        set_input_delay {*}$core_edge -min 0 [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}$cfg_edge -min 0 [get_ports "scan_in\[$cfg_chain\]"]
}

# scan_out shows the last register of its chain once the chains are
# stitched, but has no use in this mode and no budget in it. The outputs are
# bounded to one clk_core period, so that no path is left open.
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 892.85
# The outputs carry nothing in this mode, so no hold check either.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# rst_core_n is asynchronous and reaches only the first stage of its
# synchronizer, so its path is bounded to one clk_core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 892.85
# The synchronizer's first stage has no hold requirement against the pin.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n likewise, against one clk_cfg period.
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] 10000
# No hold check on rst_cfg_n either.
set_false_path -hold -from [get_ports rst_cfg_n]

# Register port crossing
# The request level passes egc_sync, and address and data are held from the
# request until the acknowledge, so these paths only need to settle well
# inside the two synchronizer cycles: one clk_core period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] 892.85
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The acknowledge level is synchronized back and the read data is held until
# the request falls, so the same bound serves the way back.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] 892.85
# No hold relation on the way back either.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
