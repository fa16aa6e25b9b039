# egc_top clock tree

set flow_dir [file dirname [info script]]
set reports $::env(REPORTS_DIR)
source $flow_dir/report_paths.tcl
source $flow_dir/corners.tcl

# Read the placed layout from its DEF over the tile's current LEF. The
# placement needs only the tile's outline and pins, so new views of the
# same tile redo the top from here on.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/3_place.def
set block [ord::get_db_block]

# Keep the port buffers of the placement, which the DEF does not mark.
# Repair took out those of the reset inputs, whose paths have only a bound.
set_dont_touch [get_cells port_buffer*]
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(TIMING_TABLES)
source $::env(FLOW_DIR)/common/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the SRAMs' clock gates off clk_core. The tree builder puts them on
# one macro tree with the tiles, far earlier than the flops that they talk
# to. Each SRAM's clock comes from its own gate, whose input is hung on the
# register tree later.
set db [ord::get_db]
set sram_gate_cell ICGx4_ASAP7_75t_R
set sram_clock_pins {}
set sram_gate_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set gate_pin ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "GCLK"} {
            set gate_pin [[$iterm getInst] findITerm CLK]
        }
    }
    if {$gate_pin eq ""} { error "cts: no clock gate drives [$inst getName]/clk" }

    # The gate drives the macro's clock pin over some tens of um, which the
    # smallest gate does at 0.39 ns of slew at SS, over the pin's 0.32 ns.
    set gate [$gate_pin getInst]
    $gate swapMaster [$db findMaster $sram_gate_cell]
    set gate_pin [$gate findITerm CLK]
    $gate_pin disconnect
    lappend sram_clock_pins $pin
    dict set sram_gate_pins $pin $gate_pin
}
puts "cts: [llength $sram_clock_pins] SRAM clock gates taken off the tree"

# Build the trees of both clocks
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_max_skew 30
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_R -max_skew $clock_max_skew
estimate_parasitics -placement

# Buffer a clock of a few registers, which the tree builder may leave bare
foreach clock {clk_core clk_cfg} {
    set net [[$block findBTerm $clock] getNet]
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength [lsearch -all -glob $masters DFF*]]} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${clock}_root
        puts "cts: $clock had no tree, buffered at its port"
    }
}
estimate_parasitics -placement

# Hang each pair of SRAMs on the register tree, about 60 ps ahead of the
# flops' mean arrival. The SRAM inputs need 50 ps of hold, which the offset
# mostly covers, and the read path gains the same time.
set ::clock_tree_built 1
source $flow_dir/sram_clock.tcl

# Time the layout with the tree as built
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latencies cts_built

# Repair limits, then setup at the slow corner and hold at both. Hold keeps
# 10 ps in hand for what sign-off's own extraction may take away.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# Save the clock tree stage
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# Report timing at both corners, the tree and the limits
report_clock_latencies cts
report_corner_slacks cts
write_worst_paths $reports/4_cts_worst.tsv worst
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/4_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.txt
report_cts -out_file $reports/4_cts_tree.txt
report_design_area
